Sign-off of the partition
=========================

The routed partition was taken through the whole sign-off (``signoff run signoff/mud_solver.toml``) twice. The first run found two faults of the layout, and the second, on the layout with both mended, passed every check of the layout, the netlist and the timing. What still fails lies outside the layout, as listed at the end.

First run
---------

Two checks failed on their own items, the others only on rows of the pending list that no longer had a fault under them::

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 302 ports meet logic with no buffer or pad between: gram_data[0], gram_data[100], ...
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 73.23 ps (at most 60), u_recip.scale_p_mantissa[5]$_SDFFE_PP0P_/CLK; 104 of 4856 pins over

The input ports drove logic directly. Only the outputs had been given buffers, for the top's long wires. Every input now gets a BUFx2 in ``flow/mud_solver/place.tcl``, and the top's ports get buffers in the same way.

The clock slew came from the memory clock pins. The register ``u_recip.scale_p_mantissa[5]`` sat on the leaf net ``clknet_leaf_13_clk``, which drove 18 registers and, 32.6 um away, the clock pin of ``u_context.u_ctx_p``. The memory's pin and wire slowed the leaf's edge. Each memory now gets its own short chain of buffers fed from a net higher in the tree, as ``runs/clock_tree.rst`` describes, so no leaf carries a memory.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - ports without a buffer
     - 302
     - 0
   * - clock pins over 60 ps slew at TT
     - 104 (worst 73.2 ps)
     - 0 (worst 31.0 ps)
   * - setup slack, SS (ps)
     - 
     - +39.9
   * - hold slack, FF (ps)
     - 
     - +13.5
   * - clock latency, SS (ps)
     - 
     - 232.1
   * - clock skew (ps)
     - 
     - 34.2
   * - port register skew, SS (ps)
     - 
     - 7.8 (at most 50.9)
   * - utilisation
     - 
     - 53.3%
   * - static IR drop
     - 
     - 0.43% (at most 1%)
   * - power, workload (mW)
     - 
     - 51.9, of it 41.0 in the memories
   * - DRC markers beyond a stock block's
     - 0
     - 0
   * - router violations, opens, shorts
     - 0
     - 0

The first run's timing figures are not listed, because the layout changed between the runs with the RTL as well.

Open items
----------

- ``gatesim``: the bench fails on both netlists from a random start and from all ones, on the assertion ``reserved_bound`` of ``mud_top_sinr_fifo`` at line 106. The partition is tested inside the top's bench, so this is the top's logic before its reset has acted, not the partition's netlist.
- ``record``: ``runs/signoff.csv`` has no row for the partition yet. A run with ``--record`` on the final layout writes it.
- The pending list still holds rows for checks that now pass (antenna, placement, grid, structure, lvs, crossings, equiv, macros, routing, parasitics, electrical, corners, slack, power, ir, exceptions, clocks, constrained, sdc, rtl, drc), and sign-off fails each such row until it is removed.

The figures of paths through the memories are estimates, since the memories have a typical view only.

Core grown after the third run
------------------------------

The third run read 53.7% utilisation, over the 53% target: the core had been sized for 15% of cell growth from synthesis, and the port buffers, the clock tree and hold repair added about 19%. The floorplan now allows 20%. The flow's own reports of the new layout (run 13)::

   utilization  52.7% (cells 5574, taps 77, macros 7477 um2), 45 to 53% allowed
   outline      height 1.90 times the width, 1.8 to 2.0 allowed

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13 (flow's extraction)
   * - die area (um2)
     - 25,148
     - 25,635 (116.6 x 219.8 um)
   * - utilisation
     - 53.7%
     - 52.7%
   * - setup slack, SS (ps)
     - +27.3
     - +23.0
   * - hold slack, FF (ps)
     - +14.0
     - +11.6

Fourth run
----------

The whole sign-off of the new layout (run 14, with ``--record``, so ``runs/signoff.csv`` holds its figures) passed every check::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mud_solver: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
   * - setup slack, SS (ps)
     - +30.9
   * - hold slack, FF (ps)
     - +11.6
   * - clock latency / skew (ps)
     - 227.1 / 30.3
   * - port register skew (ps)
     - 21.7
   * - clock slew at TT (ps)
     - 38.9
   * - utilisation
     - 52.7%
   * - static IR drop
     - 0.43% (at most 1%)
   * - power, workload (mW)
     - 52.0
   * - router violations, DRC beyond a stock block's
     - 0, 0

Paths through the memories, power and IR drop rest on the memories' typical views and are estimates.

Rebuilt layout (run 17)
-----------------------

The GDS writer now leaves out timestamps, so that a layout always gives the same file, and the partition was rebuilt from its placement with the changed scan script, whose partition branch is unchanged. The placed database and every later stage came out identical to run 13's. The whole sign-off was run again on it (``signoff run signoff/mud_solver.toml``)::

   SIGNOFF PASS mud_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 14's within the record check's bounds (``record``: 18 of 18 items passed). The top is built on exactly these files, whose digests (SHA-256, first 12 digits) the top's run names as its ``[[macro]]`` views:

.. list-table::
   :header-rows: 1

   * - file
     - digest
   * - ``build/mud_solver/final.gds``
     - 525308d2e416
   * - ``build/mud_solver/mud_solver.lef``
     - 0c6b385fb9d8
   * - ``build/mud_solver/mud_solver_slow.lib``
     - 5e613ed308ed
   * - ``build/mud_solver/mud_solver_typical.lib``
     - 23788f2fdcbc
   * - ``build/mud_solver/mud_solver_fast.lib``
     - 2a74cbac602e
