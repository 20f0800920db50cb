Runs
====

One row per run that reached a stage worth keeping. Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% derates, 30 ps setup and 10 ps hold uncertainty, scan flops and clock gates in place. Up to run 5 clocks are ideal and parasitics are placement estimates, and hold is shown for completeness only. From run 6 on clocks are propagated through the built tree and parasitics are extracted from the routed layout, by the flow or, where the record is a sign-off run, by sign-off. Overflow is that of the global route. Area is that of all instances, macros and taps included, and utilisation is that area over the core, as sign-off counts it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2), utilisation
     - record
   * - 1
     - ``mud_top``
     - pin access of the reorder macros at R90
     - not timed
     - not timed
     - not timed
     - not run
     - 1046 pins without access
     - 
     - 
     - :doc:`top_reorder_pin_access`
   * - 2
     - ``mud_solver``
     - synthesis at ``LANES`` = 2, 3, 4
     - 2, 1, 2 (estimate)
     - 
     - 
     - 
     - 
     - 30,017, 36,321, 35,664
     - 
     - :doc:`partition_lanes`
   * - 3
     - ``mud_solver``
     - checks of the placed partition and equivalence, on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`placement_checks`
   * - 4
     - ``mud_solver``
     - detailed placement
     - +46.2
     - 0
     - -2.5
     - 0
     - not run
     - 32,621
     - 12,535, 53%
     - :doc:`first_placement`
   * - 5
     - ``mud_top``
     - detailed placement, reorder macros upright, then a trial route
     - +76.7
     - 0
     - +16.1
     - 0
     - 0 (trial route)
     - 34,665
     - 109,266, 70% (partitions as macros)
     - :doc:`first_placement`
   * - 6
     - ``mud_solver``
     - clock tree, global and detailed route, ECO round, GDS
     - +27.1
     - 0
     - +13.7
     - 0
     - 0 (router)
     - 
     - 12,769, 54%
     - :doc:`routing`
   * - 7
     - ``mud_top``
     - clock tree, global and detailed route, ECO round, GDS, on run 6's views
     - +59.6
     - 0
     - +7.0
     - 0
     - 0 (router)
     - 
     - 
     - :doc:`routing`
   * - 8
     - ``mud_solver``
     - first whole sign-off
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
     - :doc:`partition_signoff`
   * - 9
     - both
     - memory clock pins on their own buffer chains, flat timing of both levels
     - +28.9 (flat)
     - 0
     - +13.2 (flat)
     - 0
     - 0 (router)
     - 
     - 
     - :doc:`clock_tree`
   * - 10
     - ``mud_solver``
     - second whole sign-off
     - +39.9
     - 0
     - +13.5
     - 0
     - 0
     - 37,743
     - 13,026, 53.3%
     - :doc:`partition_signoff`
   * - 11
     - ``mud_top``
     - first whole sign-off
     - +107.2
     - 0
     - +6.3
     - 0
     - 3,380 (M7.W.2, V6.S)
     - 57,498
     - 114,252, 71.4% (partitions as macros)
     - :doc:`top_signoff`
   * - 12
     - ``mud_solver``
     - third whole sign-off, on the layout under the top of run 11, recorded
     - +27.3
     - 0
     - +14.0
     - 0
     - 0
     - 
     - 53.7%
     - :doc:`partition_signoff`
   * - 13
     - ``mud_solver``
     - GDS and views, core grown for 20% cell growth (flow only)
     - +23.0
     - 0
     - +11.6
     - 0
     - 
     - 
     - 52.7% (51.2% placed)
     - :doc:`partition_signoff`
   * - 14
     - ``mud_solver``
     - whole sign-off of run 13's layout, recorded: SIGNOFF PASS
     - +30.9
     - 0
     - +11.6
     - 0
     - 0
     - 
     - 52.7%
     - :doc:`partition_signoff`
   * - 15
     - ``mud_top``
     - sign-off without DRC and mutants, new grid, partition of run 13
     - +42.5
     - 0
     - +8.4
     - 0
     - not run
     - 
     - 
     - :doc:`top_signoff`
   * - 16
     - ``mud_top``
     - sign-off of ``ir``, ``grid``, ``slack``, ``clocks`` and ``electrical`` on the grid with M7 every 10 um and M8 every 6 um
     - +85.8
     - 0
     - +8.6
     - 0
     - not run
     - 
     - 
     - :doc:`top_grid`
   * - 17
     - ``mud_solver``
     - whole sign-off of the rebuilt partition (layout as in run 13, GDS without timestamps): SIGNOFF PASS
     - +30.9
     - 0
     - +11.6
     - 0
     - 0
     - 31,834
     - 52.7%
     - :doc:`partition_signoff`
   * - 18
     - ``mud_top``
     - whole sign-off of the final top on the partition of run 17, recorded: every check passes, ``drc`` and ``record`` fail only on their pending rows, since removed
     - +70.6
     - 0
     - +6.1
     - 0
     - 0 (341 of 1,705 windows)
     - 27,084
     - 116,353, 76.0% (partitions as macros, core without the reorder column)
     - :doc:`final_signoff`
   * - 19
     - flat, both levels
     - own checks on the layouts of runs 17 and 18: flat timing, clock insertion and skew, hold buffers, SLVT share, IR split, scan shift, four-state reset, floorplan, all PASS
     - +30.5
     - 0
     - +9.7 (FF), +17.4 (SS)
     - 
     - 
     - 210,834 placed
     - 52.7% and 71.3% (floorplan check)
     - :doc:`final_signoff`
   * - 20
     - both
     - ``make signoff`` from a clean checkout of commit 58f7046: SIGNOFF PASS at both levels, every own check passed
     - +30.9, +70.6, flat +30.5
     - 0
     - +11.6, +6.1, flat +9.7
     - 0
     - 0
     - 31,834 and 27,084
     - 52.7%
     - :doc:`release`
   * - 21
     - ``mud_solver``
     - ``signoff run --release`` on the layout of run 20: SIGNOFF PASS
     - +30.9
     - 0
     - +11.6
     - 0
     - 0
     - 31,834
     - 52.7%
     - :doc:`release`
   * - 22
     - ``mud_top``
     - ``signoff run --release`` on the layout of run 20: SIGNOFF PASS
     - +70.6
     - 0
     - +6.1
     - 0
     - 0
     - 27,084
     - 76.0% (partitions as macros)
     - :doc:`release`
   * - 23
     - flat, both levels
     - timing correlation of release 1.0: each level's worst end points of run 20, timed again in a level session and flat
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`correlation`
   * - 24
     - both
     - trial: chains by clock leaf after the tree, to the ECO round
     - +26.0, +77.5 (flow)
     - 0
     - +13.7, +11.7 (flow)
     - 0
     - 0
     - 10,560 hold buffers flat
     - 2.30% hold
     - :doc:`hold_recovery`
   * - 25
     - both
     - trial: hold margins from the measured stage distances, 99th percentile after the tree
     - +28.3, +73.2 (flow)
     - 0
     - +13.5, +12.4 (flow)
     - 0
     - 0
     - 10,468 hold buffers flat
     - 2.31% hold
     - :doc:`hold_recovery`
   * - 26
     - both
     - trial: 90th percentile after the tree
     - +25.3, +83.1 (flow)
     - 0
     - +15.2, +10.2 (flow)
     - 0
     - 0
     - 10,147 hold buffers flat
     - 2.23% hold
     - :doc:`hold_recovery`
   * - 27
     - both
     - trial: memories clocked 40 ps ahead at both levels
     - +31.4, +78.9 (flow)
     - 0
     - +6.9, +14.4 (flow)
     - 0
     - 0
     - 9,428 hold buffers flat
     - 2.00% hold
     - :doc:`hold_recovery`
   * - 28
     - both
     - partition views on sign-off's extraction, top memories on the mean: the top's ECO round inserts 970 delay cells
     - +31.4, +51.2 (flow)
     - 0
     - +6.9, +17.7 (flow)
     - 0
     - 0
     - 11,409 hold buffers flat, over the goal
     - 2.37% hold
     - :doc:`hold_recovery`
   * - 29
     - both
     - delay cells barred from setup repair, ECO to its floor
     - +24.4, +44.3 (flow)
     - 0
     - +17.4, +14.1 (flow)
     - 0
     - 0
     - 9,720 hold buffers flat
     - 2.07% hold
     - :doc:`hold_recovery`
   * - 30
     - ``mud_solver``
     - trial: the router's hold repair of misses only
     - +21.8 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 0
     - 1,048 hold buffers
     - 1.22% hold
     - :doc:`hold_recovery`
   * - 31
     - both
     - flow of release 1.1's partition and a first top, to GDS
     - +26.3, +94.7 (flow)
     - 0
     - +5.1, +9.1 (flow)
     - 0
     - 0
     - 3,705 hold buffers flat
     - 0.82% hold
     - :doc:`hold_recovery`
   * - 32
     - ``mud_solver``
     - whole sign-off of the partition of run 31: SIGNOFF PASS
     - +36.4
     - 0
     - +3.8
     - 0
     - 0
     - 31,834
     - 52.7%
     - :doc:`hold_recovery`
   * - 33
     - ``mud_top``
     - whole sign-off of the top of run 31: SIGNOFF FAIL on ``levels``, as a partition run with ``--only`` under ``build/signoff`` was taken as the partition's own, and on ``record`` for the changed figures; every other check passed
     - +121.7
     - 0
     - +4.1
     - 0
     - 0
     - 27,084
     - 
     - :doc:`hold_recovery`
   * - 34
     - flat, both levels
     - own checks on runs 32 and 33: all PASS but the correlation, with seven differences without a cause (then traced to the router's joint-input correction); flat skew 98.6 ps at SS
     - +31.8
     - 0
     - +3.8 (FF), +29.1 (SS)
     - 
     - 
     - 3,705 hold buffers flat
     - 0.82% hold
     - :doc:`correlation`
   * - 35
     - ``mud_top``
     - flow of release 1.1's top, memory clock chains within reach, to GDS
     - +99.2 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - 0
     - 3,661 hold buffers flat
     - 0.81% hold
     - :doc:`hold_recovery`
   * - 36
     - ``mud_solver``
     - whole sign-off of the partition of run 31 with ``--record``: SIGNOFF PASS, figures written to ``runs/signoff.csv``
     - +36.4
     - 0
     - +3.8
     - 0
     - 0
     - 31,834
     - 5,468.5 cell area, 52.7%
     - :doc:`hold_recovery`
   * - 37
     - ``mud_top``
     - whole sign-off of the top of run 35 with ``--record``: SIGNOFF PASS, figures written to ``runs/signoff.csv``
     - +111.9
     - 0
     - +4.8
     - 0
     - 0
     - 27,084
     - 7,336.0 cell area, partitions as macros
     - :doc:`hold_recovery`
   * - 38
     - flat, both levels
     - own checks on runs 36 and 37, all PASS once the correlation causes named four more joint-input end points
     - +31.8
     - 0
     - +4.4 (FF), +27.4 (SS)
     - 
     - 
     - 3,661 hold buffers flat
     - 0.81% hold
     - :doc:`correlation`
   * - 39
     - both
     - ``make signoff`` from a clean checkout of commit 74e825c: SIGNOFF PASS at both levels, every own check passed, GDS identical to runs 31 and 35
     - +36.4, +111.9, flat +31.8
     - 0
     - +3.8, +4.8, flat +4.4
     - 0
     - 0
     - 31,834 and 27,084
     - 52.3%
     - :doc:`release`
   * - 40
     - ``mud_solver``
     - ``signoff run --release`` on the layout of run 39: SIGNOFF PASS
     - +36.4
     - 0
     - +3.8
     - 0
     - 0
     - 31,834
     - 52.3%
     - :doc:`release`
   * - 41
     - ``mud_top``
     - ``signoff run --release`` on the layout of run 39: SIGNOFF PASS
     - +111.9
     - 0
     - +4.8
     - 0
     - 0
     - 27,084
     - 75.6% (partitions as macros)
     - :doc:`release`
   * - 42
     - ``mud_solver``
     - first whole flow and sign-off at the 1:1.80 outline: SIGNOFF PASS
     - +27.4
     - 0
     - +9.3
     - 0
     - 0
     - 31,834
     - 5,460.8 cell area, 52.2%
     - :doc:`derivative_outline`
   * - 43
     - ``mud_top``
     - placement, tree and global route at the 1.2 outline, flow estimates, judged against release 1.1 rebuilt: 1,899 delay cells
     - +65.8 (global route)
     - 0
     - +9.2 (global route)
     - 0
     - not routed for the judgement
     - 27,084
     - 71% (partitions as macros)
     - :doc:`derivative_outline`
   * - 44
     - ``mud_solver``
     - sign-off after the constraints are read again on each stage's parasitics: SIGNOFF FAIL, record only (wire length 2.1% under the recorded one)
     - +29.4
     - 0
     - +9.8
     - 0
     - 0
     - 31,834
     - 5,458.2 cell area
     - :doc:`derivative_outline`
   * - 45
     - ``mud_top``
     - sign-off of the same: SIGNOFF FAIL on the transition at every partition's ``res_tag`` pins (365 ps), the record and the partition's verdict; power 237.76 mW
     - +63.2
     - 0
     - +6.4
     - 0
     - 0
     - 27,084
     - 6,459.3 cell area
     - :doc:`derivative_outline`
   * - 46
     - ``mud_solver``
     - whole sign-off with output transitions bounded, with ``--record``: SIGNOFF PASS
     - +41.2
     - 0
     - +8.3
     - 0
     - 0
     - 31,834
     - 5,481.5 cell area, 52.3%
     - :doc:`derivative_outline`
   * - 47
     - ``mud_top``
     - whole sign-off on the partition of run 46, with ``--record``: SIGNOFF PASS, power 237.41 mW
     - +73.9
     - 0
     - +6.8
     - 0
     - 0
     - 27,084
     - 6,416.6 cell area
     - :doc:`derivative_outline`
   * - 48
     - both
     - own checks on runs 46 and 47: all pass once the joint-input cause names three more partition end points; flat setup +39.6, hold +27.0 (SS) and +1.2 (FF)
     - +39.6 (flat)
     - 0
     - +1.2 (flat, FF)
     - 
     - 
     - 
     - 5,075 hold buffers, 1.22%
     - :doc:`derivative_outline`
   * - 49
     - both
     - ``make signoff`` from a clean checkout of b09222c: SIGNOFF PASS at ``mud_solver`` (GDS equal to run 46), SIGNOFF FAIL at ``mud_top`` on its record alone (another GDS: the placement stamp lacked the partition's views), every own check passed
     - +101.7 (top)
     - 0
     - +6.7 (top)
     - 0
     - 0
     - 27,084 (top)
     - 6,483.1 cell area (top)
     - :doc:`derivative_outline`
   * - 50
     - ``mud_top``
     - sign-off with ``--record`` of the working top rebuilt with the mended stamp, the same GDS as run 49: SIGNOFF PASS, power 237.43 mW
     - +101.7
     - 0
     - +6.7
     - 0
     - 0
     - 27,084
     - 6,483.1 cell area
     - :doc:`derivative_outline`
   * - 51
     - both
     - ``make signoff`` from a clean checkout of release 1.2 (c26c782): SIGNOFF PASS at both levels, every own check passed, GDS equal to the working build's
     - +41.2 / +101.7
     - 0
     - +8.3 / +6.7
     - 0
     - 0
     - 31,834 / 27,084
     - 52.3% / 6,483.1 cell area
     - :doc:`release`
   * - 52
     - ``mud_solver``
     - ``signoff run --release`` on the layout of run 51: SIGNOFF PASS
     - +41.2
     - 0
     - +8.3
     - 0
     - 0
     - 31,834
     - 52.3%
     - :doc:`release`
   * - 53
     - ``mud_top``
     - ``signoff run --release`` on the layout of run 51: SIGNOFF PASS
     - +101.7
     - 0
     - +6.7
     - 0
     - 0
     - 27,084
     - 6,483.1 cell area
     - :doc:`release`
   * - 54, 55
     - ``mud_solver``
     - DRC of the layout of run 51 at ``--seed 1`` and ``--seed 2``: PASS
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 56, 57
     - ``mud_top``
     - DRC of the layout of run 51 at ``--seed 1`` and ``--seed 2``: PASS
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 58
     - ``mud_solver``
     - placed with a spare DFFHQNx1 in each group, ``signoff run --early``: FAIL, constrained (39 registers clocked in no mode)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`spare_cells`
   * - 59
     - ``mud_solver``
     - base layout with 39 spare groups, sign-off: every check passed but frozen, whose start equalled the final layout
     - +30.4
     - 0
     - +7.3
     - 0
     - 0
     - 31,834
     - 52.6%
     - :doc:`spare_cells`
   * - 60
     - ``mud_top``
     - base layout with 100 spare groups, sign-off: FAIL on frozen, levels and record (setup +75.0 against +101.7 recorded); flat check +7.7 ps hold at FF
     - +75.0
     - 0
     - +6.6
     - 0
     - 0
     - 27,084
     - 6,582.9 cell area
     - :doc:`spare_cells`
   * - 61
     - both
     - metal-only stage on copies of the bases, three attempts at the ten worst hold end points: every edit took setup by more than 5 ps; frozen check and base-layer check pass on attempt 1
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`spare_cells`
   * - 62
     - ``mud_top``
     - attempt 1 (ten HB1 spares) signed off with the ECO configuration: SIGNOFF PASS, 31 checks with frozen; 15 setup end points fell 34 to 104 ps; flat hold at FF +5.8 ps
     - +75.0
     - 0
     - +5.7
     - 0
     - 0
     - 27,084
     - 
     - :doc:`spare_cells`
   * - 63
     - both
     - ``make signoff`` with ``--record`` on the working build: SIGNOFF PASS at both levels; correlation failed on four end points without a cause, then passed with the joint-input row extended
     - +30.4 / +75.0
     - 0
     - +7.3 / +6.6
     - 0
     - 0
     - 31,834 / 27,084
     - 52.6% / 6,582.9 cell area
     - :doc:`spare_cells`
   * - 64
     - both
     - ``make signoff`` from a clean checkout of af3cb78: SIGNOFF PASS at both levels, every own check passed, GDS equal to the working build's (mud_solver 2efcfd9a1c01, mud_top 23c391c08082)
     - +30.4 / +75.0
     - 0
     - +7.3 / +6.6
     - 0
     - 0
     - 31,834 / 27,084
     - 52.6% / 6,582.9 cell area
     - :doc:`spare_cells`
   * - 65
     - both
     - timing sign-off of the base layouts in a clean checkout of 4b97241, whose edit lists are empty (``--only timing``): 36 of 36 items at each level, the base of the metal-only bounds
     - +30.4 / +75.0
     - 0
     - +7.3 / +6.6
     - 0
     - 
     - 31,834 / 27,084
     - 
     - :doc:`metal_edits`
   * - 66
     - both
     - ``make signoff`` on the working build with ten loads in the partition and eleven delay cells at the top on spares: SIGNOFF PASS at both levels with the ECO configurations (frozen 7 of 7), every own check passed, the flat bounds check with the base's port budget reference among them
     - +30.4 / +74.7
     - 0
     - +11.2 / +7.7
     - 0
     - 0
     - 31,834 / 27,084
     - 52.6% / 6,582.9 cell area
     - :doc:`metal_edits`
   * - 67
     - both
     - release 1.3, first cut, withdrawn because its flat check read +7.5 ps of hold at FF against the base's +7.7 ps: ``make signoff`` from a clean checkout of 7fe5e13: the base layouts, the committed edit lists, SIGNOFF PASS at both levels with the ECO configurations, every own check passed; GDS equal to run 66's (mud_solver 2f32f7d31203, mud_top 4456f65cc9c3)
     - +30.4 / +74.7
     - 0
     - +11.2 / +7.7
     - 0
     - 0
     - 31,834 / 27,084
     - 52.6% / 6,582.9 cell area
     - :doc:`release`
   * - 68
     - ``mud_solver``
     - release 1.3: ``signoff run signoff/mud_solver.eco.toml --release``: SIGNOFF PASS, 30 checks
     - +30.4
     - 0
     - +11.2
     - 0
     - 0
     - 31,834
     - 52.6%
     - :doc:`release`
   * - 69
     - ``mud_top``
     - release 1.3: ``signoff run signoff/mud_top.eco.toml --release``: SIGNOFF PASS, 31 checks; ``levels`` took run 67's partition run
     - +74.7
     - 0
     - +7.7
     - 0
     - 0
     - 27,084
     - 6,582.9 cell area
     - :doc:`release`
   * - 70 to 73
     - both
     - release 1.3: DRC at ``--seed 1`` and ``--seed 2`` at each level: every draw PASS (partition runs 70 and 71, top runs 72 and 73), 53 of 264 and 341 of 1,705 windows a draw
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 74
     - both
     - release 1.3: ``make signoff`` from a clean checkout of e5c3d51, the first cut with three more edits at the top: SIGNOFF PASS at both levels with the ECO configurations, every own check passed, flat hold +7.9 ps at FF (base +7.7); GDS equal to the working build's (mud_solver 2f32f7d31203, mud_top e548354786e6)
     - +30.4 / +74.7
     - 0
     - +11.2 / +7.8
     - 0
     - 0
     - 31,834 / 27,084
     - 52.6% / 6,582.9 cell area
     - :doc:`release`, :doc:`metal_edits`
   * - 75
     - ``mud_solver``
     - release 1.3: ``signoff run signoff/mud_solver.eco.toml --release``: SIGNOFF PASS, 30 checks
     - +30.4
     - 0
     - +11.2
     - 0
     - 0
     - 31,834
     - 52.6%
     - :doc:`release`
   * - 76, 77
     - ``mud_solver``
     - release 1.3: DRC at ``--seed 1`` and ``--seed 2``: both PASS, 53 of 264 windows a draw
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 78
     - ``mud_top``
     - release 1.3: ``signoff run signoff/mud_top.eco.toml --release``: SIGNOFF PASS, 31 checks; ``levels`` took run 74's partition run
     - +74.7
     - 0
     - +7.8
     - 0
     - 0
     - 27,084
     - 6,582.9 cell area
     - :doc:`release`
   * - 79, 80
     - ``mud_top``
     - release 1.3: DRC at ``--seed 1`` and ``--seed 2``: both PASS, 341 of 1,705 windows a draw
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 81
     - ``mud_top``
     - layout with the monitor corridor on the working build, through the metal-only stage with release 1.3's 14 edits; ``signoff run signoff/mud_top.eco.toml --only timing``: 8 checks passed, SIGNOFF PARTIAL
     - +91.1
     - 0
     - +5.9
     - 0
     - 0 (33 shorts of supply straps at blockages not counted by the router)
     - 27,084
     - 6,616.0 cell area
     - :doc:`monitor_corridor`
   * - 82
     - both
     - flat check and flat bounds check on run 81 with the partition's run of the working build: FLAT TIMING PASS in both modes at SS and FF, ECO BOUNDS PASS
     - +30.3
     - 0
     - +5.9
     - 
     - 
     - 
     - 
     - :doc:`monitor_corridor`
   * - 83
     - both
     - shift-budget trial on release 1.3's layouts: the flat check's scan budget items fail on the 4000/4000 ps budgets and pass on 5000/6000 ps; the partition's timing sign-off with the new budgets, 8 checks passed
     - +30.4
     - 0
     - +11.2
     - 
     - 
     - 
     - 
     - :doc:`correlation`
   * - 84
     - ``mud_top``
     - hand-off SDC trial on release 1.3's views: one file for each mode differs from sign-off by up to 2.321 ps (TT hold), one file for each mode and corner by 0.000 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff_sdc`
   * - 85
     - both
     - ``make signoff`` on the working build with the corridor, the shift budgets and the hand-off check: SIGNOFF PASS at both levels, every own check passed
     - +30.4 / +91.1
     - 0
     - +11.2 / +5.9
     - 0
     - 0
     - 31,834 / 27,084
     - 52.6% / 6,616.0 cell area
     - :doc:`monitor_corridor`
   * - 86
     - both
     - release 1.4: ``make signoff`` from a clean checkout of 324e85f: SIGNOFF PASS at both levels with the ECO configurations, every own check passed, the scan budget items and the hand-off check among them; GDS equal to the working build's (mud_solver 2f32f7d31203, as in release 1.3, mud_top c527b443db3d)
     - +30.4 / +91.1
     - 0
     - +11.2 / +5.9
     - 0
     - 0
     - 31,834 / 27,084
     - 52.6% / 6,616.0 cell area
     - :doc:`release`, :doc:`monitor_corridor`
   * - 87
     - ``mud_solver``
     - release 1.4: ``signoff run signoff/mud_solver.eco.toml --release``: SIGNOFF PASS, 30 checks
     - +30.4
     - 0
     - +11.2
     - 0
     - 0
     - 31,834
     - 52.6%
     - :doc:`release`
   * - 88, 89
     - ``mud_solver``
     - release 1.4: DRC at ``--seed 1`` and ``--seed 2``: both PASS, 53 of 264 windows a draw
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 90
     - ``mud_top``
     - release 1.4: ``signoff run signoff/mud_top.eco.toml --release``: SIGNOFF PASS, 31 checks; ``levels`` took run 86's partition run
     - +91.1
     - 0
     - +5.9
     - 0
     - 0
     - 27,084
     - 6,616.0 cell area
     - :doc:`release`
   * - 91, 92
     - ``mud_top``
     - release 1.4: DRC at ``--seed 1`` and ``--seed 2``: both PASS, 341 of 1,705 windows a draw
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 93
     - ``mud_top``
     - ``signoff run signoff/mud_top.eco.toml --only slack,placement,routing,power --record`` on the working build's final layout, whose GDS equals run 86's: 4 checks passed, 8 figures written to ``runs/signoff.csv``
     - +91.1
     - 0
     - +5.9
     - 
     - 
     - 27,084
     - 6,616.0 cell area
     - :doc:`release`
   * - 94
     - both
     - hand-off check of both levels on release 1.4's views (run 86): every port of the partition and of the top within 0.000 ps of its own constraints in both modes at SS, TT and FF; a partition budget raised by 5 ps fails
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff_partition_sdc`
   * - 95
     - ``mud_top``
     - trial route of 16 monitor nets through the top's abstract: release 1.4's (run 86) routed, ``MONITOR ROUTE PASS``; release 1.3's (run 74) stopped at global routing, ``MONITOR ROUTE FAIL``
     - not timed
     - not timed
     - not timed
     - 0 (release 1.4), 896 edges (release 1.3)
     - 0 (release 1.4)
     - 
     - 
     - :doc:`monitor_route`
   * - 96
     - ``mud_top``
     - the router's 33 uncounted reports in run 86's final layout listed and compared with its DEF and GDS: every one a strap under the monitor's obstructions, none an overlap of metal, ``SUPPLY MARKERS PASS``
     - 
     - 
     - 
     - 
     - 33 uncounted, 0 of metal
     - 
     - 
     - :doc:`monitor_route`
   * - 97
     - both
     - memory clock check on the sign-off runs of releases 1.3 (run 74) and 1.4 (run 86): the top fails at both (misses -12.1 and +57.6 ps at worst against a lead of 30 ps), with the ingress entries after the mean; the partition passes (-6.1 to +4.7 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`memory_clock`, :doc:`clock_trace`
   * - 98
     - ``mud_top``
     - trial: memory chains timed on placement parasitics with a lead of 30 ps, empty edit list; ``--only timing`` and the flat check; 1,102 hold buffers, flat skew 86.8 ps
     - +75.3
     - 0
     - +8.7
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 99
     - ``mud_top``
     - trial: and the ingress gates moved one by one; 812 hold buffers, flat skew 87.0 ps
     - +91.2
     - 0
     - +6.7
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 100
     - ``mud_top``
     - trial: and the partition pins balanced; 1,044 hold buffers, flat skew 84.5 ps
     - +78.1
     - 0
     - +7.5
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 101
     - ``mud_top``
     - trial: and the chains trimmed on the routed layout, ingress gates moved by unit (28 ps); 992 hold buffers, flat skew 80.2 ps
     - +79.9
     - 0
     - +6.6
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 102
     - ``mud_top``
     - trial: ingress lead 24 ps; 911 hold buffers, flat skew 85.3 ps
     - +76.5
     - 0
     - +6.2
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 103
     - ``mud_top``
     - trial: ingress lead 32 ps; 1,048 hold buffers, flat skew 82.9 ps
     - +97.5
     - 0
     - +7.4
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 104
     - ``mud_top``
     - trial: run 101 with no hold repair behind the tree; 860 hold buffers, flat skew 79.4 ps
     - +78.8
     - 0
     - +7.9
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 105
     - ``mud_top``
     - trial: run 101 with a hold margin of 5 ps behind the tree; 947 hold buffers, flat skew 80.5 ps
     - +71.8
     - 0
     - +8.3
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 106
     - ``mud_top``
     - trial: run 104 with an ingress lead of 13 ps; 839 hold buffers (3,595 flat), flat skew 81.4 ps, flat hold at FF +8.3 ps; release 1.4's 14 edits refused on its base by the metal-only stage's setup bound
     - +88.7
     - 0
     - +7.9
     - 0
     - 0
     - 
     - 
     - :doc:`memory_clock`
   * - 107
     - both
     - release 1.5, first attempt: ``make signoff`` from a clean checkout of 879c673: SIGNOFF PASS at both levels, but the hand-off check found no rule for the partition's constraints files and the correlation check met ``u_distributor.out_payload[151]`` without a cause; not a release
     - +30.4 / +88.7
     - 0
     - +11.2 / +7.9
     - 0
     - 0
     - 31,834 / 27,084
     - 
     - :doc:`release`
   * - 108
     - both
     - release 1.5: ``make signoff`` from a clean checkout of d1f11b5: SIGNOFF PASS at ``mud_solver`` (ECO configuration) and ``mud_top``, every own check passed, the memory clock check and the hand-off check of both levels among them; GDS equal to run 106's (mud_solver 2f32f7d31203, mud_top c521cf7051fa)
     - +30.4 / +88.7
     - 0
     - +11.2 / +7.9
     - 0
     - 0
     - 31,834 / 27,084
     - 52.6% / 6,525.2 cell area
     - :doc:`release`, :doc:`memory_clock`
   * - 109
     - ``mud_solver``
     - release 1.5: ``signoff run signoff/mud_solver.eco.toml --release``: SIGNOFF PASS, 30 checks
     - +30.4
     - 0
     - +11.2
     - 0
     - 0
     - 
     - 
     - :doc:`release`
   * - 110, 111
     - ``mud_solver``
     - release 1.5: DRC at ``--seed 1`` and ``--seed 2``: PASS, 27,060 and 29,673 markers in rules that stock blocks break too
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 112, 113
     - ``mud_top``
     - release 1.5: DRC at ``--seed 1`` and ``--seed 2``: PASS, 308,428 and 314,483 markers in rules that stock blocks break too
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release`
   * - 114
     - ``mud_top``
     - release 1.5: ``signoff run signoff/mud_top.toml --release``: SIGNOFF PASS, 30 checks
     - +88.7
     - 0
     - +7.9
     - 0
     - 0
     - 
     - 
     - :doc:`release`
   * - 115
     - ``mud_top``
     - ``signoff run signoff/mud_top.toml --only slack,placement,routing,power --record`` on the working build, whose GDS equals run 108's: 4 checks passed, figures written to ``runs/signoff.csv``
     - +88.7
     - 0
     - +7.9
     - 
     - 
     - 27,084
     - 6,525.2 cell area
     - :doc:`release`
   * - 116
     - ``mud_top``
     - sign-off of the first layout of the mended recovery (RTL 041487f), every check but the simulations, power, DRC and the frozen table: all passed but the level check, since the partition had no run of its own in that build; hold at FF under the top's 5 ps goal
     - +22.1
     - 0
     - +3.9
     - 0
     - 
     - 27,276
     - 6,577.4 cell area
     - :doc:`recovery`
   * - 117
     - ``mud_top``
     - ``signoff run signoff/mud_top.toml --only slack,electrical`` on the layout of RTL ac05da1 with the ingress hold margin and the partition pin stop: both passed
     - +100.4
     - 0
     - +7.8
     - 0
     - 
     - 
     - 
     - :doc:`recovery`
   * - 118
     - both
     - release 1.6: ``make signoff`` on a clean clone of f7424d2: SIGNOFF PASS at ``mud_solver`` and ``mud_top``, 30 checks each; flat timing check failed the hold goal at FF (4.1 ps); memory clock, correlation and hand-off checks stopped unfinished
     - +30.4, +100.4
     - 0
     - +11.2, +7.8, flat +4.1
     - 0
     - 0
     - 31,834 and 27,142
     - 
     - :doc:`release`
   * - 119
     - ``mud_top``
     - flat timing check at FF (mode ``func``, flow's extraction) on the first layout of RTL f663a57: failed the hold goal at the SINR merge
     - 
     - 
     - flat +4.1
     - 0
     - 
     - 
     - 
     - :doc:`gap_order`
   * - 120
     - ``mud_top``
     - ``signoff run signoff/mud_top.toml --only slack,electrical`` on the layout of RTL f663a57 with the merge's hold margin: both passed; flat timing check at FF (flow's extraction) passed
     - +86.4
     - 0
     - +7.3, flat +9.1
     - 0
     - 
     - 
     - 114,917 instance area, 71%
     - :doc:`gap_order`
   * - 121
     - both
     - ``make signoff`` on a clean clone of 87687c8: SIGNOFF PASS at ``mud_solver`` (30 checks); SIGNOFF FAIL at ``mud_top`` on the record check (cell area 6,667 against 6,525.2 um2); correlation failed on 14 end points without a cause (joint inputs, then listed); every other own check passed
     - +30.4, +86.4
     - 0
     - +11.2, +7.3, flat +7.3
     - 0
     - 0
     - 31,834 and 27,181
     - 
     - :doc:`gap_order`
   * - 122
     - ``mud_top``
     - ``signoff run signoff/mud_top.toml --only slack,placement,routing,power --record`` on run 121's top: 4 checks passed, ``runs/signoff.csv`` renewed
     - +86.4
     - 0
     - +7.3
     - 0
     - 
     - 
     - 6,667 cell area
     - :doc:`gap_order`
   * - 123
     - both
     - release 1.7: ``make -j2 signoff THREADS=8`` on a clean clone of 2c3efe8: SIGNOFF PASS at ``mud_solver`` and ``mud_top``, 30 checks each; every own check ran to its end and passed; ``make handoff`` wrote 30 views, monitor checks passed
     - +30.4, +86.4
     - 0
     - +11.2, +7.3, flat +7.3
     - 0
     - 0
     - 31,834 and 27,181
     - 
     - :doc:`release`
   * - 124
     - ``mud_top``
     - ``signoff run signoff/mud_top.toml --only slack,placement,routing,power`` on the layout of RTL e5cbce1 (Gram stream no longer held): 4 checks passed; superseded by the full-FIFO bound of commit 2099fe9
     - +33.4
     - 0
     - +8.0
     - 0
     - 
     - 
     - 6,827.5 cell area
     - :doc:`gram_hold`
   * - 125
     - both
     - ``make -j2 signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on the working build of RTL 2099fe9: SIGNOFF PASS at ``mud_solver`` and ``mud_top``, 29 checks each and the record written; flat timing, cell mix, IR split, floorplan and base layer checks passed
     - +30.4, +69.9
     - 0
     - +11.2, +8.6, flat +8.6
     - 0
     - 0
     - 31,834 and 27,501
     - 6,660.7 cell area
     - :doc:`gram_hold`
   * - 126
     - both
     - release 1.8: ``make -j2 signoff THREADS=8`` on a clean clone of d0cbb2e, moved to 3a86e67 (correlation causes only) during the partition's sign-off: SIGNOFF PASS at ``mud_solver`` and ``mud_top``, 30 checks each; every own check ran to its end and passed; GDS equal to run 125's
     - +30.4, +69.9
     - 0
     - +11.2, +8.6, flat +8.6
     - 0
     - 0
     - 31,834 and 27,501
     - 6,660.7 cell area
     - :doc:`release`
   * - 127
     - ``mud_top``
     - layout of RTL 16c9507 (markers in step in normal operation) with release 1.8's flow, to GDS; the flow's own timing on its extraction; superseded by the later RTL
     - +72.5
     - 0
     - +9.1
     - 
     - 
     - 
     - 
     - :doc:`marker_step`
   * - 128
     - ``mud_top``
     - layout of RTL 5fcd7d4: stopped in the clock stage, ``u_solver2``'s clock pin 6.1 ps from the four partition pins' mean after the moves, beyond twice the 3 ps tolerance
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`marker_step`
   * - 129
     - ``mud_top``
     - the same with the partition pins chosen together, one pass, spread held to 3 ps: every pin 21 ps later (mean 168.5 ps against the tree's 147.4 ps), to GDS; the flow's own timing
     - +49.3
     - 0
     - +9.4
     - 
     - 
     - 
     - 
     - :doc:`marker_step`
   * - 130
     - ``mud_top``
     - one pass with the final scoring: pins within -5.5 and +5.2 ps of 149.1 ps, to GDS; the flow's own timing
     - +60.9
     - 0
     - +9.2
     - 
     - 
     - 
     - 
     - :doc:`marker_step`
   * - 131
     - ``mud_top``
     - up to three passes (commit a416a46): pins within -2.3 and +3.6 ps of 154.6 ps, to GDS; the flow's own timing
     - +59.7
     - 0
     - +9.1
     - 
     - 
     - 
     - 
     - :doc:`marker_step`
   * - 132
     - both
     - ``make -j2 signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on the working build of run 131's layout: SIGNOFF PASS at ``mud_solver`` and ``mud_top``, 29 checks each and the record written; the correlation check failed on ``u_sinr.low_sum[15]`` (joint inputs, row extended), every other own check passed
     - +30.4, +64.6
     - 0
     - +11.2, +7.3, flat +7.2
     - 0
     - 0
     - 31,834 and 27,439
     - 6,663.3 cell area
     - :doc:`marker_step`
   * - 133
     - both
     - release 1.9: ``make -j2 signoff THREADS=8`` on a clean clone of 4997ac7: SIGNOFF PASS at ``mud_solver`` and ``mud_top``, 30 checks each; every own check ran to its end and passed; GDS equal to run 131's
     - +30.4, +64.6
     - 0
     - +11.2, +7.3, flat +7.2
     - 0
     - 0
     - 31,834 and 27,439
     - 6,663.3 cell area
     - :doc:`release`
   * - 134
     - ``mud_top``
     - trial from run 131's placement, spread beyond 3 ps weighed at half the mean's shift: two passes, pins within -5.5 and +5.2 ps of 149.1 ps, 1,137 hold buffers at the top, to GDS; the flow's own timing; not signed off
     - +60.9
     - 0
     - +9.2
     - 
     - 
     - 
     - 
     - :doc:`marker_step`
