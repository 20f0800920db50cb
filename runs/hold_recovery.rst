Hold recovery
=============

Release 1.0 held 22,218 hold buffers flat, 4.59% of the standard-cell area: 11,302 at the top for 11,677 flops, and 2,729 in each partition for 5,266 flops (run 19). Most of them sat on scan connections, where a flop's QN drives the next flop's SI through no logic. At FF the clock-to-QN of SDFHx1 is 35 ps or more and its SI hold time 4 to 8 ps, so such a connection meets hold with 10 ps of uncertainty and about 17 ps to spare at zero skew. The chains were ordered by location after the first global placement, before the clock tree existed, and only 3,849 of the top's 11,669 scan connections joined two flops of the same leaf net (2,962 of 5,258 in the partition). Hold repair after the tree worked to a 15 ps margin, so any connection whose capturing flop was clocked a few ps after its launching flop got a delay cell.

Counted by the kind of pin that each delay cell leads to, through other delay cells and buffers, on the final DEFs (a cell that leads to two kinds counts in both):

.. list-table::
   :header-rows: 1

   * - level, layout
     - SI pins
     - D pins
     - memory pins
     - other
   * - ``mud_top``, release 1.0
     - 8,827
     - 2,377
     - 
     - 247
   * - ``mud_solver``, release 1.0
     - 1,077
     - 458
     - 539
     - 659
   * - ``mud_top``, run 35
     - 69
     - 362
     - 
     - 
   * - ``mud_solver``, run 31
     - 197
     - 123
     - 216
     - 251

Changes
-------

Chains by clock leaf. ``flow/scan_chains.tcl`` stitches the chains again once the tree is built, before any hold repair. It keeps each leaf net whole, sorts the leaves by centroid from west to east, and cuts the sorted flops into eight strips of equal count; within a strip it crosses the leaves in the direction that the placement-time chains used. Of the top's 11,669 scan connections 11,185 now join flops of one leaf and 11,248 flops under one clock gate; in the partition 5,051 and 5,109 of 5,258. The chain lengths stay equal to within one flop.

Margins from measurement. ``scripts/hold_margins.tcl`` timed every end of release 1.0's final databases at FF on each stage's parasitics, and ``scripts/hold_margins.py`` compared them with sign-off's hold slack. Over the ends under 40 ps at sign-off (6,176 in the partition, 16,298 at the top), the stage read more slack than sign-off by:

.. list-table:: Stage slack less sign-off slack at FF (ps), 90th and 99th percentile and worst
   :header-rows: 1

   * - stage
     - partition, scan
     - partition, other
     - top, scan
     - top, other
   * - after the tree, placement estimates
     - 2.1 / 6.4 / 15.6
     - 11.2 / 17.8 / 36.7
     - 1.7 / 4.3 / 13.6
     - 9.4 / 18.2 / 26.6
   * - global routes
     - 2.7 / 7.0 / 14.6
     - 8.2 / 15.7 / 29.5
     - 3.1 / 9.0 / 28.2
     - 2.0 / 9.0 / 33.0
   * - the router's extraction
     - 1.1 / 2.0 / 4.2
     - 2.5 / 3.8 / 4.9
     - 1.5 / 2.7 / 5.2
     - 4.6 / 6.1 / 9.0

A miss left after the tree is repaired on the global routes with better estimates, while a cell added for nothing stays. The repair after the tree therefore works to the 90th percentile (12 ps in the partition, 10 ps at the top), the repair on the global routes to the 99th (16 and 9 ps), and the ECO round to the worst case on the router's extraction (5 and 9 ps), since nothing repairs after it. The optimistic tail after the tree lies mostly on paths from input ports, whose budgets the placement counts from another reference register than sign-off.

Delay cells kept to hold repair. The delay cells had been freed once per stage, so setup repair and rebuffering took them too: 779 rebuffers at the top and 432 in the partition were HB cells. ``bar_hold_cells`` now bars them again before every setup repair.

Repair of misses only. The router's hold repair pads ends that meet the margin already. In one ECO round two ends under the 5 ps floor drew 210 delay cells and 122 resized cells, and in another 56 ends under 9 ps drew 970. The repair is now one call, ``repair_hold`` in ``flow/corners.tcl``, to which the router's hook in ``tools/`` adds its option for misses only. The ECO round repairs up to its floor, not 3 ps past it.

Memory clocks ahead. The partition's memories need 50 ps of hold at every input, while their inputs have 84 ps or more of setup slack at SS. Their clock chains now aim 40 ps ahead of the registers' mean, which with the chains' 30 ps steps put them 16 to 23 ps ahead. At the top the same lead saved no delay cells and took 43 ps of setup after the tree, so the reorder memories stay on the mean.

Memory clock chains within reach. With the views on sign-off's extraction the top's tree left no ungated net within 80 um of the upper reorder macro other than nets of the smallest tree buffer, which the chains passed by. Its chain tapped a net 180 um away, and the macro's clock arrived 77 ps after the top's mean (461.7 ps against 384.9 ps after the tree). The flat check of runs 32 and 33 then read 98.6 ps of skew over both levels at SS, against the limit of 100 ps (estimate, from a Gram macro of ``u_solver1`` at 354.9 ps to that reorder macro at 453.5 ps). A chain now takes a net of the smallest buffer when no other lies within reach (417.8 ps after the tree, run 35). The partition's memories all find other nets within reach, and its rebuilt GDS is identical.

Runs
----

Each trial started from the placed databases of the release 1.0 flow and ran the tree, the routes and the ECO round of both levels. The top of runs 24 to 28 used release 1.0's partition views. Hold buffers are counted as the cell mix check counts them (HB cells and ``hold`` buffers), on the final netlists.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - delay cell area after the tree (um2), partition / top
     - at global route
     - hold buffers flat
     - share of the area flat
   * - 20
     - release 1.0
     - 108.2 / 394.7
     - 172.9 / 689.9
     - 22,218
     - 4.59%
   * - 24
     - chains by leaf, margins 15, 10 and 5 + 3 ps
     - 70.8 / 35.1
     - 121.0 / 187.8
     - 10,560
     - 2.30%
   * - 25
     - and margins at the 99th percentile after the tree (18, 19 ps)
     - 83.5 / 57.2
     - 121.1 / 191.0
     - 10,468
     - 2.31%
   * - 26
     - and margins at the 90th percentile after the tree (12, 10 ps)
     - 59.5 / 28.3
     - 108.9 / 167.0
     - 10,147
     - 2.23%
   * - 27
     - run 25 with the memories 40 ps ahead at both levels
     - 67.3 / 58.5
     - 96.7 / 200.5
     - 9,428
     - 2.00%
   * - 28
     - top memories on the mean, views on sign-off's extraction
     - 67.3 / 67.4
     - 96.7 / 250.3
     - 11,409
     - 2.37%
   * - 29
     - delay cells barred from setup repair, ECO to its floor
     - 67.3 / 105.4
     - 70.9 / 239.1
     - 9,720
     - 2.07%
   * - 30
     - the router's repair of misses only, partition alone
     - 66.3 / 
     - 66.5 / 
     - (1,048 per partition)
     - 
   * - 31
     - all of the above, 90th percentile after the tree
     - 38.0 / 28.8
     - 47.1 / 30.3
     - 3,705
     - 0.82%
   * - 35
     - top's memory clock chains within reach
     - 38.0 / 23.9
     - 47.1 / 30.3
     - 3,661
     - 0.81%

The flow's worst hold slack at FF after each repair, on its own estimates, which the repairs reach by design:

.. list-table:: Worst hold at FF in the flow (ps), after the tree and at global route, partition / top
   :header-rows: 1

   * - run
     - after the tree
     - at global route
   * - 24
     - 15.0 / 15.0
     - 13.4 / 14.6
   * - 25
     - 18.0 / 19.0
     - 16.9 / 16.5
   * - 26
     - 12.0 / 10.2
     - 16.0 / 12.5
   * - 27
     - 18.0 / 19.0
     - 17.2 / 14.5
   * - 28
     - 18.0 / 19.0
     - 17.2 / 14.0
   * - 29
     - 18.0 / 19.0
     - 17.2 / 16.3
   * - 30
     - 18.0 /
     - 17.5 /
   * - 31
     - 12.0 / 10.1
     - 16.0 / 9.1
   * - 35
     - 12.0 / 10.2
     - 16.0 / 9.1

Run 28 missed the goal of 11,109 buffers. Its top's ECO round found 56 ends under the 9 ps floor, all ingress entries, and inserted 970 delay cells, because it repaired to 12 ps and padded ends that met that too. The partition of run 31 and the top of run 35 are the layouts of release 1.1: 793 hold buffers in each partition and 489 at the top, against 2,729 and 11,302.

The flow's own figures at FF: the partition's ECO round (run 31) started at -0.9 ps and ended at +5.1 ps with 13 new delay cells, and the top's (run 35) at +5.5 ps and ended at +9.4 ps with 3.

Power
-----

Workload power at TT, from sign-off's power check of each level and split by ``scripts/power_breakdown.py``, which meets sign-off's totals to 0.000%. The top's run counts each partition with the partition run's power. Every figure rests on the abstract memory models and is an estimate.

.. list-table:: Flat workload power at TT (mW)
   :header-rows: 1

   * - group
     - release 1.0 (run 20)
     - release 1.1 (runs 36 and 37)
   * - clock network (tree buffers and clock gates)
     - 8.883
     - 8.779
   * - registers
     - 20.563
     - 20.845
   * - combinational logic
     - 18.561
     - 18.571
   * - hold cells
     - 0.501
     - 0.142
   * - memories
     - 189.592
     - 189.593
   * - total
     - 238.10
     - 237.93

The hold cells' share fell from 0.501 mW to 0.142 mW and the clock network's by 0.1 mW, while the registers took 0.28 mW more, a rise whose cause was not traced. The memories take 79.7% of the total, and 128 mW of their 189.6 mW is the fixed power that the limits state for each macro. Further savings therefore lie with the memories (fewer accesses, fewer or smaller macros, or macros that draw less when idle), not with the logic or the clock tree.

