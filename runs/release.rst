Releases
========

Release 1.4
-----------

Release 1.4 is commit 324e85f. It was cloned into an empty folder with an empty build folder, and ``make signoff`` was run once (run 86). The partition and the top were then each run through ``signoff run --release`` on their ECO configurations in the same checkout (runs 87 and 90), DRC was drawn at two further seeds at each level (runs 88, 89, 91 and 92), and ``make handoff`` and ``make pictures`` were run. It adds the monitor corridor and a new base layout of the top (*The monitor corridor*), the partition's shift budgets of *Timing constraints*, section Scan hops, with the flat check's scan items (run 83), and one hand-off constraints file for each mode and corner with the check that compares them with sign-off (run 84). The partition's layout and both edit lists are release 1.3's.

``make signoff`` took 90.5 minutes, while the partition's release run and its DRC draws ran beside it from the 22nd minute on and the top's DRC draws from the 61st, and exited 0::

   SIGNOFF PASS mud_solver: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 31 passed; not applicable: antenna, rebuilt, faults
   summary  mud_solver  PASS  SIGNOFF PASS, exit 0
   summary  mud_top     PASS  SIGNOFF PASS, exit 0
   summary  checks      PASS  every check passed
   summary  signed off

The partition's GDS is release 1.3's, SHA-256 2efcfd9a1c01 for its base and 2f32f7d31203 for its final layout: its layout stages read only the constraints of mode ``func``, and the budgets of mode ``shift`` change its sign-off and its hand-off constraints alone. The top's GDS is c527b443db3d and its ``base.def`` f245a3dcca8d, both equal to the working build's of run 85. The frozen comparison passed its seven items at both levels, with 16 nets rerouted in the partition and 37 at the top. The own checks' lines::

   func.SS: PASS  setup/func/SS  30.3 ps, u_solver3/u_recip.product_first$_SDFFE_PP0P_/QN to u_solver3/u_recip.dot[28]$_SDFFE_PP0P_/D
   func.SS: PASS  hold/func/SS  27.3 ps, in_gram_data[0] to u_gram_ingress.g_entry[0].value[0]$_DFF_P_/D
   func.FF: PASS  hold/func/FF  5.9 ps, u_result_chain.stage_payload[808]$_DFF_P_/QN to u_reorder.u_rob_bank0.u_macro/wd_in[13] (estimate: the memory's typical view); clear of memories 6.7 ps, in_mf_data[139] to u_mf_ingress.g_entry[0].value[139]$_DFF_P_/D
   func.SS: PASS  insertion/func/SS  433.1 ps at u_reorder.u_rob_bank1.u_macro/clk, at most 600, over 32763 clock pins
   func.SS: PASS  skew/func/SS  85.3 ps, from 347.8 at u_solver1/u_context.u_ctx_x.u_macro/clk to 433.1 at u_reorder.u_rob_bank1.u_macro/clk, at most 100
   func.FF: PASS  skew/func/FF  58.0 ps, from 211.0 at u_solver1/u_context.u_ctx_x.u_macro/clk to 269.0 at u_solver3/u_update.p_new[148]$_SDFF_PP0_/CLK, at most 100
   shift.SS: PASS  scan_budget_setup/shift/SS/u_solver0/scan_in  4225.8 ps after u_solver0's mean arrival (369.0 ps) at u_solver0/scan_in[3], at most 5000.0, data from scan_in
   shift.SS: PASS  scan_hop_setup/shift/SS/u_solver2-u_solver3  output 6000 and input 5000 ps outside, 11000.0 in all, at least 10258.2: period 10000, wire 263.4, skew -5.2 (chain 4)
   cells: PASS  hold_area  0.94% flat (at most 10%), 3910 hold buffers of 267.7 um2 in 28565.6 um2 of standard cells
   cells: PASS  slvt  0.59% flat (at most 28%), 1089 of 186082 cells
   ir: PASS  total/VDD  1.276% partition and top together (at most 3%)
   ir: PASS  total/VSS  1.332% partition and top together (at most 3%)
   scan: SCAN PASS
   reset_rtl: RESET-X PASS    reset_synth: RESET-X PASS    reset_gates: RESET-X PASS
   floorplan.mud_solver: FLOORPLAN PASS    floorplan.mud_top: FLOORPLAN PASS
   table: CORRELATE PASS
   base_layers.mud_solver: BASE LAYERS PASS    base_layers.mud_top: BASE LAYERS PASS
   eco_bounds: PASS  setup_endpoints/func  fallen by more than 5 ps: 75 (the least left 212.459 ps), of them below 200 ps: 0
   eco_bounds: PASS  hold/func/FF  worst 5.880 ps in the base, 5.880 ps final, 0 end points below the base's worst
   eco_bounds: ECO BOUNDS PASS
   compare: HANDOFF SDC PASS

Every scan budget item passed at SS and FF, and every port's setup and hold slack with the hand-off constraints equals sign-off's within 0.001 ps in both modes at SS, TT and FF. Skew at SS and every figure of a path or clock pin at an SRAM rest on the abstract memory models and are estimates, as are power and IR drop.

In the same checkout, after run 86, each level was run with the release bars on the configuration that signs it off (``signoff run signoff/mud_solver.eco.toml --release``, run 87, and ``signoff run signoff/mud_top.eco.toml --release``, run 90). The partition's release run wrote its report outside ``build/signoff``, so that the top's ``levels`` check took run 86's partition run::

   SIGNOFF PASS mud_solver: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 31 passed; not applicable: antenna, rebuilt, faults

Both noted that nothing fails under their 'tool:' rows, which were tried again on these runs. Sign-off is still version 1.6d, and run 86's report of the partition (``shift/SS/setup.rpt``) still times ``res_tag[8]`` against the reference register's late clock arrival with no reconvergence credit, now against the 6000 ps output budget::

   0.0396    0.0025   10.2499 ^ u_update.x_new[63]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                      0.0000   10.2199   clock reconvergence pessimism
                     -6.0000    4.2199   output external delay

The top's reports of run 86 print no output path among their worst, so its row now quotes its end point table. The fault is not mended, and both rows stay listed.

Besides the default draw of runs 86, 87 and 90, each level was drawn at ``--seed 1`` and ``--seed 2`` on its ECO configuration (``signoff run ... --only drc --seed N``), and every draw passed. The top's two seeded draws ran side by side, in 26 and 27 minutes:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - draw
     - windows
     - verdict
   * - 86
     - ``mud_solver``
     - default
     - 53 of 264
     - PASS, 26,135 markers in 12 rules that stock blocks break too
   * - 88
     - ``mud_solver``
     - seed 1
     - 53 of 264
     - PASS, 27,060 markers in 12 such rules
   * - 89
     - ``mud_solver``
     - seed 2
     - 53 of 264
     - PASS, 29,673 markers in 12 such rules
   * - 86
     - ``mud_top``
     - default
     - 341 of 1,705
     - PASS, 318,899 markers in 14 such rules
   * - 91
     - ``mud_top``
     - seed 1
     - 341 of 1,705
     - PASS, 309,248 markers in 14 such rules
   * - 92
     - ``mud_top``
     - seed 2
     - 341 of 1,705
     - PASS, 315,396 markers in 14 such rules

The partition's draws gave release 1.3's marker counts, as its GDS is the same. The top's draws differ from release 1.3's by under 0.5% each, as its wiring does. The draws overlap, so together they cover less than three fifths of each die, and not every window has been checked.

``make handoff`` in the same checkout then wrote all 30 views in 5.3 minutes, from the edited layouts, and the check of the written abstract passed: the keep-out open on M1 to M7, 65 M5, 49 M7 and 448 M6 free tracks in the corridor, 353 M6 tracks across the keep-out, every other area blocked, and six M5 pins of each of ``VDD`` and ``VSS`` in the keep-out. The GDS in the hand-off equals each level's final GDS. The twelve constraints files name sign-off's register of each level, mode and corner, and log the mean arrival it stands for: 377.68, 279.02 and 224.22 ps at the top and 229.35, 170.74 and 138.22 ps at the partition, at SS, TT and FF. ``make pictures`` drew the pictures in ``doc/images`` pixel for pixel as the working build had: the partition's as in release 1.3, and the top's with the new layout, the keep-out and the corridor marked.

``.ci/run`` passed on a clean clone of e7e3e5e, which adds only records, documents, ``signoff/pending`` and ``runs/signoff.csv`` to the release commit, with an empty home folder in 528 s; its floorplan check of the placed top passed the corridor item.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the partition's own sign-off equals release 1.3's, but for the setup of its ports in mode ``shift``, which moved with the budgets by exactly their change (outputs by 2000 ps, inputs by 1000 ps; run 83). The figures of the top and of the flat design that moved by more than 2% or 5 ps, and their causes:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 74)
     - release 1.4 (run 86)
     - cause
   * - top sign-off, setup at SS
     - +74.7 ps
     - +91.1 ps
     - the top was placed and routed again; its worst path is still in the SINR merge (``merge_sum[1]`` to ``low_sum[15]``, before ``high_sum[0]`` to ``product[30]``)
   * - top sign-off, hold at FF
     - +7.8 ps
     - +5.9 ps (estimate)
     - the new clock tree clocks both reorder macros 83 ps later at SS, after the result chain that writes them, and the worst hold is now at their write data (*The monitor corridor*, section Hold buffers and the new clock tree)
   * - top sign-off, hold at SS; flat hold at SS
     - +16.9 ps; +16.1 ps
     - +26.1 ps; +27.3 ps
     - the Gram ingress registers, which hold the worst hold at SS in both, were placed again; not traced further
   * - flat hold at FF
     - +7.9 ps
     - +5.9 ps (estimate), +6.7 ps clear of the memories
     - as the top's hold at FF
   * - flat insertion at SS and FF
     - 425.1 and 262.2 ps
     - 433.1 (estimate) and 269.0 ps
     - at SS the latest pin is now a reorder macro's; at FF the same flop of ``u_solver3``, which the top's new tree reaches 6.8 ps later
   * - flat skew at SS and FF
     - 87.3 and 60.1 ps
     - 85.3 and 58.0 ps (estimates)
     - the latest pin moved as above, and the earliest is now ``u_solver1``'s context macro rather than ``u_solver2``'s
   * - hold buffers at the top and flat
     - 843 and 3,599 (0.84%)
     - 1,154 and 3,910 (0.94%)
     - 152 more at the reorder macros' write data and 230 more at the ingress registers, whose clock now arrives at the top's mean or later (*The monitor corridor*)
   * - hold cells' workload power at the top
     - 0.028 mW
     - 0.051 mW (estimate)
     - the added hold buffers; the detector's total stays at 237.72 mW
   * - DRC markers of the top's default draw
     - 317,625
     - 318,899
     - the new wiring, in the rules that stock blocks break too

The top's wire length rose by 1.1% (612,675 to 619,260 um) and its cell area by 0.5%, within the record's 2%; ``runs/signoff.csv`` was renewed from the working build's final layout, whose GDS equals the release's, with ``signoff run signoff/mud_top.eco.toml --only slack,placement,routing,power --record`` (run 93).

Release 1.3
-----------

Release 1.3 is commit e5c3d51. It was cloned into an empty folder with an empty build folder, and ``make signoff`` was run once (run 74). The partition and the top were then each run through ``signoff run --release`` on their ECO configurations in the same checkout (runs 75 and 78), DRC was drawn at two further seeds at each level (runs 76, 77, 79 and 80), and ``make handoff`` and ``make pictures`` were run.

It replaces a first cut at commit 7fe5e13 (runs 67 to 73, below), which was withdrawn. That cut passed sign-off and every own check, but its flat check read +7.5 ps of hold at FF against the base's +7.7 ps, and the bound on hold allows no fall in the flat check. The cause was the register that the port budgets count from, which the edits had moved to one whose clock arrives 1.3 ps earlier. Release 1.3 adds three edits at the top, on the three end points that read below the base's worst; the partition's edit list and every script are the first cut's (*The metal-only stage's first edits*, section The flat check's own reading).

``make signoff`` took 52.7 minutes, while the partition's release run and its DRC draws ran beside it from the 19th minute on, and exited 0::

   SIGNOFF PASS mud_solver: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 31 passed; not applicable: antenna, rebuilt, faults
   summary  mud_solver  PASS  SIGNOFF PASS, exit 0
   summary  mud_top     PASS  SIGNOFF PASS, exit 0
   summary  checks      PASS  every check passed
   summary  signed off

The GDS of both levels came out identical to the working build's (SHA-256 2f32f7d31203 for ``mud_solver``, as in the first cut, and e548354786e6 for ``mud_top``), and ``base.def`` of the top is again 35a7768c5dee. The frozen comparison passed its seven items at both levels, with no cell added, removed, resized or moved, and 16 nets rerouted in the partition and 37 at the top. The own checks' lines::

   func.SS: PASS  setup/func/SS  30.3 ps, u_solver3/u_recip.product_first$_SDFFE_PP0P_/QN to u_solver3/u_recip.dot[28]$_SDFFE_PP0P_/D
   func.SS: PASS  hold/func/SS  16.1 ps, in_gram_data[21] to u_gram_ingress.g_entry[2].value[21]$_DFF_P_/D
   func.FF: PASS  hold/func/FF  7.9 ps, in_mf_data[200] to u_mf_ingress.g_entry[2].value[200]$_DFF_P_/D
   shift.FF: PASS  hold/shift/FF  7.9 ps, in_mf_data[200] to u_mf_ingress.g_entry[2].value[200]$_DFF_P_/D
   func.SS: PASS  insertion/func/SS  425.1 ps at u_solver0/u_ports.res_tag[7]$_SDFF_PP0_/CLK, at most 600, over 32763 clock pins
   func.SS: PASS  skew/func/SS  87.3 ps, from 337.8 at u_solver2/u_context.u_ctx_x.u_macro/clk to 425.1 at u_solver0/u_ports.res_tag[7]$_SDFF_PP0_/CLK, at most 100
   func.FF: PASS  skew/func/FF  60.1 ps, from 202.1 at u_solver2/u_context.u_ctx_x.u_macro/clk to 262.2 at u_solver3/u_update.p_new[148]$_SDFF_PP0_/CLK, at most 100
   cells: PASS  hold_area  0.84% flat (at most 10%), 3599 hold buffers of 239.5 um2 in 28532.5 um2 of standard cells
   cells: PASS  slvt  0.58% flat (at most 28%), 1080 of 185337 cells
   cells: PASS  hold_cells_goal  3599 hold buffers flat (at most 11109)
   ir: PASS  total/VDD  1.276% partition and top together (at most 3%)
   ir: PASS  total/VSS  1.332% partition and top together (at most 3%)
   scan: SCAN PASS
   reset_rtl: RESET-X PASS    reset_synth: RESET-X PASS    reset_gates: RESET-X PASS
   floorplan.mud_solver: FLOORPLAN PASS    floorplan.mud_top: FLOORPLAN PASS
   table: CORRELATE PASS
   base_layers.mud_solver: BASE LAYERS PASS    base_layers.mud_top: BASE LAYERS PASS
   eco_bounds: PASS  setup_worst/func  fell 0.000 ps, from 30.332 to 30.332 ps, at most 2
   eco_bounds: PASS  setup_endpoints/func  fallen by more than 5 ps: 74 (the least left 256.867 ps), of them below 200 ps: 0
   eco_bounds: PASS  hold/func/SS  worst 13.110 ps in the base, 16.233 ps final, 0 end points below the base's worst
   eco_bounds: PASS  hold/func/FF  worst 7.747 ps in the base, 8.990 ps final, 0 end points below the base's worst
   eco_bounds: ECO BOUNDS PASS

Skew at SS and every figure of a path or clock pin at an SRAM rest on the abstract memory models and are estimates, as are power and IR drop. Every hold figure of the flat check, at SS and FF in both modes, now lies at or above the base's: +16.1 against +13.1 ps at SS, +7.9 against +7.7 ps at FF.

In the same checkout, after run 74, each level was run with the release bars, under which no item may be open, on the configuration that signs it off (``signoff run signoff/mud_solver.eco.toml --release``, run 75, and ``signoff run signoff/mud_top.eco.toml --release``, run 78). The partition's release run wrote its report outside ``build/signoff``, so that the top's ``levels`` check took run 74's partition run. ``lock`` compared the locked limits, bench and cases in both, and ``frozen`` held each level to its base again::

   SIGNOFF PASS mud_solver: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 31 passed; not applicable: antenna, rebuilt, faults

Both noted that nothing fails under their 'tool:' rows. The rows were tried again on these runs. Sign-off is still version 1.6d, and run 74's report of the partition (``shift/SS/setup.rpt``) still times ``res_tag[8]`` against the reference register's late clock arrival with no reconvergence credit::

   0.0396    0.0025   10.2499 ^ u_update.x_new[63]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                      0.0000   10.2199   clock reconvergence pessimism
                     -4.0000    6.2199   output external delay

The fault is therefore not mended, and both rows stay listed.

Besides the default draw of runs 74, 75 and 78, each level was drawn at ``--seed 1`` and ``--seed 2`` on its ECO configuration (``signoff run ... --only drc --seed N``), and every draw passed. The top's three release draws ran side by side, in 42, 38 and 38 minutes:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - draw
     - windows
     - verdict
   * - 74
     - ``mud_solver``
     - default
     - 53 of 264
     - PASS, 26,135 markers in 12 rules that stock blocks break too
   * - 76
     - ``mud_solver``
     - seed 1
     - 53 of 264
     - PASS, 27,060 markers in 12 such rules
   * - 77
     - ``mud_solver``
     - seed 2
     - 53 of 264
     - PASS, 29,673 markers in 12 such rules
   * - 74
     - ``mud_top``
     - default
     - 341 of 1,705
     - PASS, 317,625 markers in 14 such rules
   * - 79
     - ``mud_top``
     - seed 1
     - 341 of 1,705
     - PASS, 308,440 markers in 14 such rules
   * - 80
     - ``mud_top``
     - seed 2
     - 341 of 1,705
     - PASS, 313,651 markers in 14 such rules

The partition's draws gave the first cut's marker counts, as its GDS is the same. The draws overlap, so together they cover less than three fifths of each die, and not every window has been checked.

``.ci/run`` passed on a clean clone of 0d8704a, which adds only records, documents and two pictures to the release commit, with an empty home folder in 605 s.

``make handoff`` in the same checkout then wrote all 22 views in 1.2 minutes, from the edited layouts: the GDS in the hand-off equals each level's final GDS, and the top's netlist holds the used spares on their new nets, ``eco_net_1`` to ``eco_net_14``. ``make pictures`` drew the pictures in ``doc/images``; against the first cut's, only the top's routed picture, which marks the 14 edits, and its reorder picture differ, and the others are the same pixel for pixel. The reorder picture differs by scattered pixels over its whole window (18,312 of 419,328), though of the 22 nets whose wiring differs from the first cut's only ``eco_net_3`` lies in that window; the cause was not traced.

The base of the record
~~~~~~~~~~~~~~~~~~~~~~

Figures against the base are those of run 65, which signed off the timing of the base layouts in a clean checkout of commit 4b97241, and of run 64 for the rest. Every move of more than 2% or 5 ps against the base is explained in *The metal-only stage's first edits*, section Other figures against the base; moves against release 1.2 are explained in *Spare cells and the metal-only stage*.

Release 1.3, first cut at 7fe5e13 (withdrawn)
---------------------------------------------

The first cut of release 1.3 is commit 7fe5e13. It was cloned into an empty folder with an empty build folder, and ``make signoff`` was run once (run 67). The partition and the top were then each run through ``signoff run --release`` on their ECO configurations in the same checkout (runs 68 and 69), DRC was drawn at two further seeds at each level (runs 70 to 73), and ``make handoff`` and ``make pictures`` were run.

Its base layouts are those of the main branch after release 1.2, with spares, rebuilt by the same scripts (``base.def`` of the top has SHA-256 35a7768c5dee, as in the working build). The metal-only stage then applied the committed edit lists ``eco/mud_solver.eco`` (ten loads) and ``eco/mud_top.eco`` (eleven delay cells), and both levels were signed off by their ECO configurations, with the frozen comparison against the base (*The metal-only stage's first edits* gives each edit with its figures).

``make signoff`` took 57.7 minutes, while the partition's release run and its DRC draws ran beside it from the 17th minute on, and exited 0::

   SIGNOFF PASS mud_solver: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 31 passed; not applicable: antenna, rebuilt, faults
   summary  mud_solver  PASS  SIGNOFF PASS, exit 0
   summary  mud_top     PASS  SIGNOFF PASS, exit 0
   summary  checks      PASS  every check passed
   summary  signed off

The GDS of both levels came out identical to the working build's of run 66 (SHA-256 2f32f7d31203 for ``mud_solver``, 4456f65cc9c3 for ``mud_top``), and so did every figure that sign-off reported for either level. The frozen comparison passed its seven items at both levels, with no cell added, removed, resized or moved, and 16 nets rerouted in the partition and 29 at the top. The own checks' lines::

   func.SS: PASS  setup/func/SS  30.3 ps, u_solver3/u_recip.product_first$_SDFFE_PP0P_/QN to u_solver3/u_recip.dot[28]$_SDFFE_PP0P_/D
   func.SS: PASS  hold/func/SS  16.8 ps, in_gram_data[21] to u_gram_ingress.g_entry[2].value[21]$_DFF_P_/D
   func.FF: PASS  hold/func/FF  7.5 ps, in_mf_data[144] to u_mf_ingress.g_entry[0].value[144]$_DFF_P_/D
   func.SS: PASS  insertion/func/SS  425.1 ps at u_solver0/u_ports.res_tag[7]$_SDFF_PP0_/CLK, at most 600, over 32763 clock pins
   func.SS: PASS  skew/func/SS  87.3 ps, from 337.8 at u_solver2/u_context.u_ctx_x.u_macro/clk to 425.1 at u_solver0/u_ports.res_tag[7]$_SDFF_PP0_/CLK, at most 100
   func.FF: PASS  skew/func/FF  60.1 ps, from 202.1 at u_solver2/u_context.u_ctx_x.u_macro/clk to 262.2 at u_solver3/u_update.p_new[148]$_SDFF_PP0_/CLK, at most 100
   cells: PASS  hold_area  0.84% flat (at most 10%), 3596 hold buffers of 239.3 um2 in 28532.3 um2 of standard cells
   cells: PASS  slvt  0.58% flat (at most 28%), 1080 of 185334 cells
   cells: PASS  hold_cells_goal  3596 hold buffers flat (at most 11109)
   cells: PASS  hold_area_goal  0.84% of the standard-cell area flat (at most 2.5%)
   ir: PASS  total/VDD  1.276% partition and top together (at most 3%)
   ir: PASS  total/VSS  1.332% partition and top together (at most 3%)
   scan: SCAN PASS
   reset_rtl: RESET-X PASS    reset_synth: RESET-X PASS    reset_gates: RESET-X PASS
   floorplan.mud_solver: FLOORPLAN PASS    floorplan.mud_top: FLOORPLAN PASS
   table: CORRELATE PASS
   base_layers.mud_solver: BASE LAYERS PASS    base_layers.mud_top: BASE LAYERS PASS
   eco_bounds: PASS  setup_worst/func  fell 0.000 ps, from 30.332 to 30.332 ps, at most 2
   eco_bounds: PASS  setup_endpoints/func  fallen by more than 5 ps: 67 (the least left 257.262 ps), of them below 200 ps: 0
   eco_bounds: PASS  hold/func/SS  worst 13.110 ps in the base, 16.233 ps final, 0 end points below the base's worst
   eco_bounds: PASS  hold/func/FF  worst 7.747 ps in the base, 8.849 ps final, 0 end points below the base's worst
   eco_bounds: ECO BOUNDS PASS

Skew at SS and every figure of a path or clock pin at an SRAM rest on the abstract memory models and are estimates, as are power and IR drop. The flat check reads 0.2 ps less hold at FF than on the base (+7.7 ps) because its port budget reference register moved, while the bounds check, which counts both layouts from the base's reference register, finds no end point below the base's worst (*The metal-only stage's first edits*, section The flat check).

In the same checkout, after run 67, each level was run with the release bars, under which no item may be open, on the configuration that signs it off (``signoff run signoff/mud_solver.eco.toml --release``, run 68, and ``signoff run signoff/mud_top.eco.toml --release``, run 69). The partition's release run wrote its report outside ``build/signoff``, so that the top's ``levels`` check took run 67's partition run. ``lock`` compared the locked limits, bench and cases in both, and ``frozen`` held each level to its base again::

   SIGNOFF PASS mud_solver: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 31 passed; not applicable: antenna, rebuilt, faults

Both noted that nothing fails under their 'tool:' rows. The rows were tried again on these runs. Sign-off is still version 1.6d, and run 67's report of the partition (``shift/SS/setup.rpt``) still times ``res_tag[8]`` against the reference register's late clock arrival with no reconvergence credit::

   0.0396    0.0025   10.2499 ^ u_update.x_new[63]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                      0.0000   10.2199   clock reconvergence pessimism
                     -4.0000    6.2199   output external delay

The fault is therefore not mended, and both rows stay listed.

Sign-off's DRC runs the deck on a sample of 10 um windows, a fifth of each die. Besides the default draw of runs 67 to 69, each level was drawn at ``--seed 1`` and ``--seed 2`` on its ECO configuration (``signoff run ... --only drc --seed N``), and every draw passed:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - draw
     - windows
     - verdict
   * - 67
     - ``mud_solver``
     - default
     - 53 of 264
     - PASS, 26,135 markers in 12 rules that stock blocks break too
   * - 70
     - ``mud_solver``
     - seed 1
     - 53 of 264
     - PASS, 27,060 markers in 12 such rules
   * - 71
     - ``mud_solver``
     - seed 2
     - 53 of 264
     - PASS, 29,673 markers in 12 such rules
   * - 67
     - ``mud_top``
     - default
     - 341 of 1,705
     - PASS, 317,619 markers in 14 such rules
   * - 72
     - ``mud_top``
     - seed 1
     - 341 of 1,705
     - PASS, 308,434 markers in 14 such rules
   * - 73
     - ``mud_top``
     - seed 2
     - 341 of 1,705
     - PASS, 313,645 markers in 14 such rules

The draws overlap, so together they cover less than three fifths of each die, and not every window has been checked.

``.ci/run`` passed on a clean clone of c7ada95, which adds only documents and records to the release commit, with an empty home folder in 533 s.

``make handoff`` in the same checkout then wrote all 22 views in 1.5 minutes, from the edited layouts: the GDS in the hand-off equals each level's final GDS, and the netlists hold the used spares on their new nets (``spare_25_hb11`` on ``_10611_`` in the partition, ``eco_net_1`` to ``eco_net_11`` at the top). ``make pictures`` drew the pictures in ``doc/images`` pixel for pixel as the working build had; the routed picture of each level marks the spare groups and joins each used spare to the pins of its nets.

Main branch after release 1.2, not released
--------------------------------------------

The main branch adds spare cells at both levels and the metal-only stage (``runs/spare_cells.rst``). It was meant to become release 1.3 once the stage had made the release's last edits at both levels. The base layouts already hold +5 ps of hold at SS and FF in both modes, at each level and flat, so the stage was to take the flat check's ten worst hold end points at FF up by 3 ps each with no setup end point falling by more than 5 ps. Each attempt raised hold at nine or all ten of them, by 2.5 to 41 ps, and took 11.5 to 110 ps of setup at the same end points, which are each fed by one path but for the SINR merge. No edit met both bounds, so the edit lists are empty and release 1.2 stays the current release.

Commit af3cb78 was cloned into an empty folder with an empty build folder, and ``make signoff`` was run once (run 64). It took 28.3 minutes on 8 threads and exited 0::

   SIGNOFF PASS mud_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   summary  checks      PASS  every check passed
   summary  signed off

Its GDS equals the working build's (``mud_solver`` 2efcfd9a1c01, ``mud_top`` 23c391c08082), which ``make handoff`` wrote into all 22 views with the spares in the netlists and the GDS. No ``--release`` run and no further DRC seeds were made, since the branch is not released. ``.ci/run`` passed on a clean clone of a7eefe0 with an empty home folder in 384 s.

Release 1.2
-----------

Release 1.2 is commit c26c782. It was cloned into an empty folder with an empty build folder, and ``make signoff`` was run once (run 51). The partition and the top were then each run through ``signoff run --release`` in the same checkout (runs 52 and 53), and DRC was drawn at two further seeds at each level (runs 54 to 57).

``make signoff`` synthesized both levels, took them through the flow to GDS, ran sign-off on ``mud_solver`` and then on ``mud_top``, and then every own check. It took 26.5 minutes on 8 threads for the flow and exited 0::

   SIGNOFF PASS mud_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   summary  mud_solver  PASS  SIGNOFF PASS, exit 0
   summary  mud_top     PASS  SIGNOFF PASS, exit 0
   summary  checks      PASS  every check passed
   summary  signed off

The GDS of both levels came out identical to the working build's (SHA-256 b8b5da4468ab for ``mud_solver``, b8ba14330632 for ``mud_top``), and so did every figure of runs 46, 49 and 50. The first clean build, of commit b09222c (run 49), had given the top another GDS and failed its record, because the placement stage's stamp lacked the partition's timing views (see :doc:`derivative_outline`). The own checks' lines::

   func.SS: PASS  setup/func/SS  39.6 ps, u_solver1/u_update.u_scale_q.result[48]$_SDFF_PP0_/QN to u_solver1/u_update.square[3][18]$_SDFFE_PP0P_/D
   func.SS: PASS  hold/func/SS  25.4 ps, in_gram_data[127] to u_gram_ingress.g_entry[1].value[127]$_DFF_P_/D
   func.FF: PASS  hold/func/FF  2.9 ps, u_sinr.partial[1][30]$_DFF_P_/QN to u_sinr.merge_sum[30]$_DFF_P_/D
   func.SS: PASS  insertion/func/SS  434.5 ps at u_solver1/u_update.u_scale_p.product_shift[2][4]$_SDFF_PP0_/CLK, at most 600, over 32763 clock pins
   func.SS: PASS  skew/func/SS  59.3 ps, from 375.1 at u_solver2/u_loader.u_gram_bank0.u_macro/clk to 434.5 at u_solver1/u_update.u_scale_p.product_shift[2][4]$_SDFF_PP0_/CLK, at most 100
   func.FF: PASS  skew/func/FF  39.7 ps, from 227.1 at u_reorder.word_codes[47]$_DFF_P_/CLK to 266.8 at u_solver3/u_update.u_scale_p.product_shift[2][4]$_SDFF_PP0_/CLK, at most 100
   cells: PASS  hold_area  1.24% flat (at most 10%), 5150 hold buffers of 352.0 um2 in 28409.1 um2 of standard cells
   cells: PASS  slvt  0.39% flat (at most 28%), 724 of 184648 cells
   cells: PASS  hold_cells_goal  5150 hold buffers flat (at most 11109)
   cells: PASS  hold_area_goal  1.24% of the standard-cell area flat (at most 2.5%)
   ir: PASS  total/VDD  1.275% partition and top together (at most 3%)
   ir: PASS  total/VSS  1.331% partition and top together (at most 3%)
   scan: SCAN PASS
   reset_rtl: RESET-X PASS    reset_synth: RESET-X PASS    reset_gates: RESET-X PASS
   floorplan.mud_solver: FLOORPLAN PASS    floorplan.mud_top: FLOORPLAN PASS
   table: CORRELATE PASS

Skew at SS and every figure of a path or clock pin at an SRAM rest on the abstract memory models and are estimates, as are power and IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_solver``
     - ``mud_top``
   * - setup slack, SS (ps)
     - +41.2
     - +101.7
   * - hold slack, FF (ps)
     - +8.3
     - +6.7
   * - static IR drop, worst rail
     - 0.43%
     - 0.90%
   * - power at the workload (mW)
     - 51.84
     - 237.43, four partitions included
   * - utilization
     - 52.3%
     - 262.9% (partitions and macros over the band's rows, as sign-off counts it)
   * - DRC beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 100%, 99.3%
     - 100%, 99.6%
   * - mutants caught, all and control
     - 90%, 95%
     - 93%, 95%

In the same checkout, after run 51, each level was run with the release bars, under which no item may be open (``signoff run signoff/mud_solver.toml --release``, run 52, and ``signoff run signoff/mud_top.toml --release``, run 53). The partition's release run wrote its report outside ``build/signoff``, so that the top's ``levels`` check took run 51's partition run. ``lock`` compared the locked limits, bench and cases in both::

   SIGNOFF PASS mud_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both noted that nothing fails under their 'tool:' rows. The rows were tried again on these runs. Sign-off is still version 1.6d, and run 51's report of the partition (``shift/SS/setup.rpt``) still times an output against the reference register's late clock arrival with no reconvergence credit::

   0.0408    0.0022   10.2510 ^ u_lanes.window[62]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                      0.0000   10.2210   clock reconvergence pessimism
                     -4.0000    6.2210   output external delay

The fault is therefore not mended, and both rows stay listed.

Sign-off's DRC runs the deck on a sample of 10 um windows, a fifth of each die. Besides the default draw of runs 51 to 53, each level was drawn at ``--seed 1`` and ``--seed 2`` (``signoff run ... --only drc --seed N``), and every draw passed:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - draw
     - windows
     - verdict
   * - 51
     - ``mud_solver``
     - default
     - 53 of 264
     - PASS, 26,135 markers in 11 rules that stock blocks break too
   * - 54
     - ``mud_solver``
     - seed 1
     - 53 of 264
     - PASS, 27,059 markers in 11 such rules
   * - 55
     - ``mud_solver``
     - seed 2
     - 53 of 264
     - PASS, 28,653 markers in 11 such rules
   * - 51
     - ``mud_top``
     - default
     - 341 of 1,705
     - PASS, 320,575 markers in 14 such rules
   * - 56
     - ``mud_top``
     - seed 1
     - 341 of 1,705
     - PASS, 309,391 markers in 13 such rules
   * - 57
     - ``mud_top``
     - seed 2
     - 341 of 1,705
     - PASS, 317,127 markers in 14 such rules

The draws overlap, so together they cover less than three fifths of each die, and not every window has been checked.

``make handoff`` in the same checkout then wrote all 22 views in one minute.

Release 1.1
-----------

Release 1.1 is commit 74e825c. It was cloned into an empty folder with an empty build folder, and ``make signoff`` was run once (run 39). The partition and the top were then each run through ``signoff run --release`` in the same checkout (runs 40 and 41).

``make signoff`` synthesized both levels, took them through the flow to GDS, ran sign-off on ``mud_solver`` and then on ``mud_top``, and then every own check, the timing correlation included. It took 41 minutes on 8 threads for the flow and exited 0::

   SIGNOFF PASS mud_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   summary  mud_solver  PASS  SIGNOFF PASS, exit 0
   summary  mud_top     PASS  SIGNOFF PASS, exit 0
   summary  checks      PASS  every check passed
   summary  signed off

Both levels noted that nothing fails under their pending rows for the output budgets, which start with 'tool:' (see :doc:`correlation`). The GDS of both levels came out identical to the working build's of runs 31 and 35 (SHA-256 1f8222e286ab for ``mud_solver``, 3877d6b823ac for ``mud_top``), and so did every figure of runs 36 to 38. The own checks' lines::

   func.SS: PASS  setup/func/SS  31.8 ps, u_solver1/u_update.p_word[2] to u_solver1/u_update.u_scale_p.product[0][26]
   func.SS: PASS  hold/func/SS  27.4 ps, in_gram_data[89] to u_gram_ingress.g_entry[2].value[89]
   func.FF: PASS  hold/func/FF  4.4 ps, in_mf_data[242] to u_mf_ingress.g_entry[2].value[242]
   func.SS: PASS  insertion/func/SS  431.1 ps at u_reorder.u_rob_bank0.u_macro/clk, at most 600, over 32763 clock pins
   func.SS: PASS  skew/func/SS  73.7 ps, from 357.4 at u_solver1/u_loader.u_gram_bank0.u_macro/clk to 431.1, at most 100
   func.FF: PASS  skew/func/FF  52.8 ps, from 217.3 at u_solver1/u_loader.u_gram_bank0.u_macro/clk to 270.0, at most 100
   cells: PASS  hold_area  0.81% flat (at most 10%), 3661 hold buffers of 235.3 um2 in 29209.8 um2 of standard cells
   cells: PASS  slvt  0.67% flat (at most 28%), 1296 of 193363 cells
   cells: PASS  hold_cells_goal  3661 hold buffers flat (at most 11109)
   cells: PASS  hold_area_goal  0.81% of the standard-cell area flat (at most 2.5%)
   ir: PASS  total/VDD  1.462% partition and top together (at most 3%)
   ir: PASS  total/VSS  1.128% partition and top together (at most 3%)
   scan: SCAN PASS
   reset_rtl: RESET-X PASS    reset_synth: RESET-X PASS    reset_gates: RESET-X PASS
   floorplan.mud_solver: FLOORPLAN PASS    floorplan.mud_top: FLOORPLAN PASS
   table: CORRELATE PASS

Skew at SS, insertion at SS and every figure of a path or clock pin at an SRAM rest on the abstract memory models and are estimates, as are power and IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_solver``
     - ``mud_top``
   * - setup slack, SS (ps)
     - +36.4
     - +111.9
   * - hold slack, FF (ps)
     - +3.8
     - +4.8
   * - static IR drop, VDD
     - 0.43%
     - 1.03%
   * - power at the workload (mW)
     - 51.95
     - 237.93, four partitions included
   * - utilization
     - 52.3%
     - 75.6% (partitions as macros)
   * - DRC beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 100%, 99.3%
     - 100%, 99.6%
   * - mutants caught, all and control
     - 90%, 95%
     - 93%, 95%

In the same checkout, after run 39, each level was run with the release bars, under which no item may be open (``signoff run signoff/mud_solver.toml --release``, and ``signoff run signoff/mud_top.toml --release`` a minute later). The partition's release run wrote its report outside ``build/signoff``, so that the top's ``levels`` check took run 39's partition run. ``lock`` compared the locked limits, bench and cases in both::

   SIGNOFF PASS mud_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both noted that nothing fails under their 'tool:' rows, which stay listed, since the fault lies with sign-off's timing of output budgets. The top's ``record`` check held all 18 figures within the bounds of ``runs/signoff.csv``.

``make handoff`` in the same checkout then wrote 18 views in 45 seconds. The rule that copies the SPEF views named the three corners as targets of one pattern rule, which make reads as one recipe writing all three, so only the slow SPEF of each level was written. Commit 6860a97 gives each corner a rule of its own. With that Makefile, and nothing else changed, ``make handoff`` in the release checkout wrote all 22 views, and the SPEF of each corner is the one extraction that sign-off also makes. The CI command (``.ci/run``) passed on a clean clone of commit c369cab, whose flow and checks the release commit keeps, in 14 minutes.


Release 1.0
-----------

Release 1.0 is commit 58f7046. It was cloned into an empty folder with an empty build folder, and ``make signoff`` was run once (run 20). The partition and the top were then each run through ``signoff run --release`` in the same checkout (runs 21 and 22).

make signoff (run 20)
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same checkout, after run 20, each level was run with the release bars, under which no item may be open (``signoff run signoff/mud_solver.toml --release`` and then ``signoff run signoff/mud_top.toml --release``). ``lock`` compared the locked limits in both::

   SIGNOFF PASS mud_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check found the partition's passing run on the same GDS and RTL, and its ``record`` check held all 18 of its figures within the bounds of ``runs/signoff.csv``. ``signoff/pending`` is empty, so no item of either level is open.

``make handoff`` in the same checkout then wrote the 22 hand-off views of both levels in about a minute, and the CI command (``.ci/run``) passed on a clean clone of the release commit in 608 seconds.

Commits after 58f7046 and before the work of release 1.1 change only documents and run records.
