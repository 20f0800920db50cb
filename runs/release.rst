Release 1.0
===========

Release 1.0 is commit 58f7046. It was cloned into an empty folder with an empty build folder, and ``make signoff`` was run once (run 20). The partition and the top were then each run through ``signoff run --release`` in the same checkout (runs 21 and 22).

make signoff (run 20)
---------------------

``make signoff`` synthesized both levels, took them through the flow to GDS, ran sign-off on ``mud_solver`` and then on ``mud_top``, and then every own check. It took 46 minutes on 8 threads for the flow, and exited 0::

   SIGNOFF PASS mud_solver: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   summary  mud_solver  PASS  SIGNOFF PASS, exit 0
   summary  mud_top     PASS  SIGNOFF PASS, exit 0
   summary  checks      PASS  every check passed
   summary  signed off

``lock`` had nothing to compare in the clean checkout and was not applicable there. The locked limits are included by each level's configuration, and ``lock`` passed in runs 17 and 18.

The GDS of both levels came out identical to the working build's (SHA-256 525308d2e416 for ``mud_solver``, 45c6f2034e13 for ``mud_top``), and every timing, clock, power and IR figure equals runs 17 to 19. The own checks' lines:

::

   func.SS: PASS  setup/func/SS  30.5 ps, u_solver2/u_recip.scale_q_mantissa[50] to u_solver2/u_update.u_scale_q.product[3][32]
   func.FF: PASS  hold/func/FF  9.7 ps, u_result_chain.capture[83] to u_result_chain.stage_payload[112] (scan input)
   func.SS: PASS  insertion/func/SS  437.3 ps at u_reorder.word_codes[17], at most 600, over 32763 clock pins
   func.SS: PASS  skew/func/SS  84.2 ps, from 353.1 at u_solver1/u_loader.u_gram_bank0.u_macro/clk to 437.3, at most 100
   func.FF: PASS  skew/func/FF  65.8 ps, from 214.8 at u_solver1/u_loader.u_gram_bank0.u_macro/clk to 280.6, at most 100
   cells: PASS  hold_area  4.59% flat (at most 10%), 22218 hold buffers of 1387.4 um2 in 30219.2 um2 of standard cells
   cells: PASS  slvt  0.58% flat (at most 28%), 1214 of 210834 cells
   ir: PASS  total/VDD  1.463% partition and top together (at most 3%)
   ir: PASS  total/VSS  1.128% partition and top together (at most 3%)
   scan: SCAN PASS
   reset_rtl: RESET-X PASS    reset_synth: RESET-X PASS    reset_gates: RESET-X PASS
   floorplan.mud_solver: FLOORPLAN PASS    floorplan.mud_top: FLOORPLAN PASS

Skew and every figure of a path or clock pin at an SRAM rest on the abstract memory models and are estimates, as are power and IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_solver``
     - ``mud_top``
   * - setup slack, SS (ps)
     - +30.9
     - +70.6
   * - hold slack, FF (ps)
     - +11.6
     - +6.1
   * - static IR drop, VDD
     - 0.43%
     - 1.03%
   * - power at the workload (mW)
     - 52.0
     - 238.1, four partitions included
   * - DRC beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 100%, 99.3%
     - 100%, 99.6%
   * - mutants caught, all and control
     - 90%, 95%
     - 93%, 95%

Release runs (runs 21 and 22)
-----------------------------

In the same checkout, after run 20, each level was run with the release bars, under which no item may be open (``signoff run signoff/mud_solver.toml --release`` and then ``signoff run signoff/mud_top.toml --release``). ``lock`` compared the locked limits in both::

   SIGNOFF PASS mud_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check found the partition's passing run on the same GDS and RTL, and its ``record`` check held all 18 of its figures within the bounds of ``runs/signoff.csv``. ``signoff/pending`` is empty, so no item of either level is open.

``make handoff`` in the same checkout then wrote the 22 hand-off views of both levels in about a minute, and the CI command (``.ci/run``) passed on a clean clone of the release commit in 608 seconds.

Commits after 58f7046 change only documents and run records.
