Derivative outline
==================

Release 1.2 changes the floorplan alone. The partition is 1:1.80 at release 1.1's die area, which makes the top's band 86.4 um high, and both reorder macros stand upright in it at its east end, facing each other across one 20.52 um channel (*Architecture and floorplan*, section Floorplan). The RTL, the bench and the cases are those of release 1.1. Release 1.1's layouts were rebuilt from commit 461c44d in a separate checkout as the reference for placement and global route. That rebuild reproduced release 1.1's figures exactly (top global route: setup +84.35 ps, hold +9.06 ps).

Outline and floorplan check
---------------------------

The partition's floorplan searches the aspect from 1:2 downwards and stops at a core of 117.72 x 211.68 um. A core one row pair taller needs a partition die of 25,700 um\ :sup:`2`, over its 25,640 um\ :sup:`2` goal. With the partition's growth set to 1.25 instead of 1.22, the search found no outline above 1:1.79 and stopped with its error::

   Error: fp_bad.tcl, 39 no partition outline of about 1:2 meets the die goals

The floorplan check was brought to the new outline and run on release 1.1's placed top, which it fails on the three new items::

   FAIL  band  81.30 um above the partitions, at least 86.16
   FAIL  macros/fakeram7_256x256  u_reorder.u_rob_bank0.u_macro reaches 4.86 um below the band's strip; u_reorder.u_rob_bank1.u_macro reaches 91.02 um below the band's strip; the macros do not stand side by side; pins on the west side of the west macro and the west side of the east macro, not facing each other
   FAIL  band_cells  9221 cells below the band: PHY_EDGE_ROW_0_2_Left_337 PHY_EDGE_ROW_0_2_Right_1159 PHY_EDGE_ROW_0_3_Left_1982 PHY_EDGE_ROW_0_3_Right_2804 PHY_EDGE_ROW_0_4_Left_3626
   FLOORPLAN FAIL (3)

On the placed 1.2 top the same items read::

   PASS  band  86.40 um above the partitions, at least 86.16
   PASS  macros/fakeram7_256x256  2 upright in the band, pins facing a channel of 20.52 um
   PASS  band_cells  every standard cell lies in the band

Placement and global route (runs 42 and 43)
-------------------------------------------

The first partition at 1:1.80 (run 42) gave SIGNOFF PASS with setup +27.4 ps, hold +9.3 ps at FF and 52.2% utilization. The top was judged at placement and global route against the rebuilt release 1.1, with the flow's own estimates.

.. list-table:: Top, flow estimates, run 43 against release 1.1 rebuilt
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2 outline
   * - placement: setup / hold (ps)
     - +128.6 / +39.3
     - +100.8 / +41.1
   * - after the tree: setup / hold (ps)
     - +54.7 / +10.2
     - +73.3 / +10.1
   * - global route: setup / hold (ps)
     - +84.4 / +9.1
     - +65.8 / +9.2
   * - global route overflow
     - 0
     - 0
   * - global route usage, M2 to M7
     - 8.18%
     - 7.81%
   * - tightest 2.3 um tile, die share above 100%
     - 118% at (422.9, 221.2), 2.3%
     - 119% at (456.0, 224.6), 1.8%
   * - wire length, global route / detailed route (um)
     - 740,268 / 651,473
     - 701,276 / 613,201
   * - delay cells in the top after global route
     - 476
     - 1,899

The tightest tile of the new top lies at the south-west corner of ``u_rob_bank0``, where the band's wires turn to the channel and to the pins under the macro. No layer overflows there or anywhere else. The worst setup paths at placement lie in the reorder state (``u_reorder.row0`` to ``u_reorder.look_next``), 100.8 ps, and after routing in the SINR merge, as in release 1.1.

The top's delay cells rose from 476 to 1,899, 1,287 of them from the hold repair on the global routes, 512 of those on ``in_mf_data`` into ``u_mf_ingress``. The input budgets count from the register nearest the mean clock arrival, and the routing stage chose that register when it read the constraints, before the global routes' parasitics were in. It chose ``u_egress.out_data[105]`` in the channel between the reorder macros. On the global routes the egress and reorder registers' clocks arrive 11 ps before the mean, and the west end's 7 to 12 ps after it (mean 272.9 ps at FF, egress 262.3, ``u_mf_ingress`` 280.1), so every west input looked that much later against its reference::

   226.3 ^ u_egress.out_data[105]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  226.3 v input external delay
   279.6 ^ u_mf_ingress.g_entry[0].value[139]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The routing stage and the ECO now read the constraints again once their own parasitics are in, as sign-off reads them on its extraction. The top then took 466 delay cells on the global routes and 1,219 in all before the ECO (run 44).

Sign-off at the new outline (runs 44 to 50)
-------------------------------------------

Run 44 of the partition failed only its record, since the layout had changed. Run 45 of the top failed the transition at the partitions' ``res_tag`` pins in every instance, besides its record and the partition's verdict::

   fail slew/func/SS: 32 pins over; worst u_solver3/res_tag[2] 0.365 ns (at most 0.32), wire8865/A 0.365 ns (at most 0.32)

The partition's placement had kept the port buffers of ``res_tag`` beside their drivers, 155 um from the pins (``output261`` at y = 58.3 um against the pin at 213.6 um). The partition's own sign-off does not judge a transition at an output port, but the top does at the pin. The partition's constraints now bound every output's transition at the kit's 320 ps, and repair then adds a buffer on the way (``load_slew3303`` at y = 143.1 um).

Runs 46 and 47 were run with ``--record``, and both gave SIGNOFF PASS. The clean build of commit b09222c (run 49) then gave the partition the same GDS, but the top another one, and the top failed its record::

   fail setup_slack_ns: 0.10171, recorded as 0.073852 (within 0.0203)

The placement stage's content stamp did not hold the partition's timing views, which the timing-driven placement reads. The working top had kept a placement made on the partition's views before the two changes above, while every later stage had been redone. The stamp now holds the views. Rebuilt so, the working top gave the clean build's GDS (SHA-256 b8ba14330632), and its sign-off with ``--record`` (run 50) gave SIGNOFF PASS. The figures below are those of runs 46, 49 and 50, which share their layouts with the release.

.. list-table:: Sign-off at the new outline against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (runs 36 to 38)
     - release 1.2 (runs 46, 49 and 50)
   * - partition: setup at SS / hold at FF (ps)
     - +36.4 / +3.8
     - +41.2 / +8.3
   * - top: setup at SS / hold at FF (ps)
     - +111.9 / +4.8
     - +101.7 / +6.7
   * - flat: setup at SS / hold at SS / hold at FF (ps)
     - +31.8 / +27.4 / +4.4
     - +39.6 / +25.4 / +2.9
   * - insertion at SS / FF (ps)
     - 431.1 (estimate, at an SRAM) / 270.0
     - 434.5 / 266.8
   * - skew at SS / FF (ps), estimates
     - 73.7 / 52.8
     - 59.3 / 39.7
   * - hold buffers flat, partition / top
     - 3,661 (793 / 489), 0.81%
     - 5,150 (1,019 / 1,074), 1.24%
   * - partition utilization
     - 52.3%
     - 52.3%
   * - workload power at TT (mW), estimate
     - 237.93
     - 237.43
   * - IR drop, partition plus top, VDD / VSS
     - 1.46% / 1.13%
     - 1.28% / 1.33%
   * - wire length, partition / top (um)
     - 362,299 / 651,543
     - 359,798 / 616,964

The top's setup fell from +111.9 to +101.7 ps. Its worst path is no longer the SINR merge but ``out_ready`` into the enable of the egress output clock gate ``u_egress.u_out_gate``. That gate stands in the channel at the head of the egress branch and is clocked well ahead of the register that the input budget counts from, the case that *Timing constraints*, section Partition budgets, warns of for an enable taken from an input port. The RTL is that of release 1.1, so the path stays. The flat hold at FF of +2.9 ps lies on the SINR merge (``u_sinr.partial[1][30]`` to ``u_sinr.merge_sum[30]``), where the router's timer reads the full adders' joint inputs lower than sign-off (+6.7 ps in the top's own run). The flat design meets every limit, and the correlation check traces every difference over 2 ps to a known cause.

Hold buffers rose from 3,661 to 5,150, still under the goal of 11,109 and 2.5% of the area. In the top they went from 489 to 1,074, most of them on the MF stream's inputs into ``u_mf_ingress``. At the new outline the clock reaches the egress and reorder registers in the channel between the macros before the band's west end (at global route, 262 ps against a mean of 273 and 280 ps at ``u_mf_ingress``, FF), so the inputs at the west edge have less hold against the register nearest the mean. In the partition they went from 793 to 1,019. That rise was not traced further.

.. list-table:: Flat workload power at TT (mW), estimates
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
     - change
   * - clock network
     - 8.779
     - 8.732
     - -0.5%
   * - registers
     - 20.845
     - 20.722
     - -0.6%
   * - combinational logic
     - 18.571
     - 18.220
     - -1.9%
   * - hold cells
     - 0.142
     - 0.183
     - +29%
   * - memories
     - 189.593
     - 189.571
     - -0.0%
   * - total
     - 237.93
     - 237.43
     - -0.2%

Two groups move by more than 1%. The combinational logic fell by 0.351 mW. 0.181 mW of that is the top's own, from 0.753 to 0.572 mW, because the reorder buffer's write data, read multiplexer and egress entries now lie together in the channel, and the top's wire length fell by 5.3%. The partitions' own fell by 0.043 mW each, with 0.7% less wire. The hold cells rose by 0.041 mW with the 1,489 extra hold buffers described above.

Pins under a reorder macro
--------------------------

``u_rob_bank0`` covers 231 of ``u_solver3``'s pins. On the final top layout, with the flow's extraction, the paths through them are no worse than those through the rest of ``u_solver3``'s pins:

.. list-table:: Paths through ``u_solver3``'s pins, final top layout, flow's extraction
   :header-rows: 1

   * - pins
     - count
     - setup at SS (ps)
     - hold at FF (ps)
   * - under ``u_rob_bank0``
     - 230 signal pins
     - +197.9
     - +58.0
   * - elsewhere on the north edge
     - 461 signal pins
     - +202.8
     - +41.2

What was not run
----------------

No trial route of the mirrored reorder macro was made before the full route. Its pin access was shown by the detailed route of the top, which ended with no violation.

No congestion picture was drawn. The outline was judged on the router's congestion report per layer (above). OpenROAD's own global route, which the GUI needs for its congestion heat map, was run on the DEF after the tree of both tops. On release 1.1's top it finished in about two minutes. On the 1.2 top it had not finished after 25 minutes, and it had dropped the clock nets' non-default rule to relieve congestion (GRT-0273 on ``clknet_leaf_0_clk`` and others), while the flow's router routed the same database with no overflow. That difference was not investigated.
