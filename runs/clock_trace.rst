Clock paths of the top, release 1.3 against release 1.4
=======================================================

Between release 1.3 and release 1.4 the top's clock stage did not change, yet the reorder memories' clock pins moved from well before the registers' mean arrival to well after it, and the ingress registers arrive later. The clock paths of both tops were traced on the sign-off runs to find out why: release 1.3's sign-off run (run 74) and release 1.4's sign-off run (run 86).

``scripts/clock_paths.tcl`` reads a run as sign-off's timing session does (its library list, ``layout/final.odb``, the corner's SPEF read before and after the constraints, on-chip variation, the partition's timing view from the hand-off). It walks each path back from the sink to the ``clk`` port, prints every stage with its location and the routed wire of its net by layer from the database, and gives the rising arrival midway between early and late, as sign-off's mean arrival is. It was run once per release and corner, for example::

   CORNER=SS SDC=constraints/mud_top.func.sdc SIGNOFF_TOP=<build>/signoff/mud_top \
   VIEWS=<build>/handoff openroad -exit -no_splash -threads 4 scripts/clock_paths.tcl

All four sessions ended with ``CLOCK PATHS DONE``. Every arrival below comes from these sessions, and an arrival at a memory pin rests on the memory's typical view, so it is an estimate.

Arrivals
--------

.. list-table:: Arrival of the rising edge (ps), midway between early and late, with the offset from the registers' mean
   :header-rows: 1

   * - sink
     - release 1.3, SS
     - release 1.3, FF
     - release 1.4, SS
     - release 1.4, FF
   * - the top's registers, mean
     - 369.2
     - 219.7
     - 377.7
     - 224.2
   * - ``u_rob_bank0`` clock pin
     - 327.1 (-42.1)
     - 196.0 (-23.8)
     - 404.3 (+26.6)
     - 241.6 (+17.4)
   * - ``u_rob_bank1`` clock pin
     - 327.9 (-41.2)
     - 196.5 (-23.2)
     - 405.3 (+27.6)
     - 242.4 (+18.2)
   * - ``u_mf_ingress``, 791 registers
     - 364.1 (-5.1), 360.5 to 371.2
     - 216.1 (-3.7)
     - 377.2 (-0.4), 373.4 to 380.1
     - 226.9 (+2.7)
   * - ``u_gram_ingress``, 398 registers
     - 368.6 (-0.5), 359.2 to 375.2
     - 217.5 (-2.2)
     - 379.2 (+1.6), 376.0 to 381.3
     - 225.8 (+1.5)
   * - ``u_solver0`` to ``u_solver3`` ``clk``
     - 139.9, 131.5, 126.8, 138.4
     - 88.4, 80.7, 77.2, 89.1
     - 142.4, 136.1, 140.6, 145.9
     - 92.6, 85.4, 88.0, 94.9

At SS the memories moved by 77.2 and 77.4 ps, and by 68.7 ps against the mean. The figure of 83 ps quoted earlier came from the flat check's latest arrivals, not from this midway arrival. The ingress registers moved by 13.1 and 10.6 ps, of which the registers' mean accounts for 8.5 ps.

The trees differ from the root down. The tree builder's log counts 928 buffers (771 leaf buffers, depth 3 to 13) in release 1.3 and 696 (557, depth 4 to 14) in release 1.4. The root buffer ``clkbuf_0_clk`` stands at (272.9, 256.9) um in release 1.3, 45 um south of the port, and at (272.4, 301.2) um beside the port in release 1.4. Each partition pin is three stages from the port in release 1.3 and four in release 1.4.

Reorder memories
----------------

Both memories share one path down to the net that feeds their chains. The table gives ``u_rob_bank0``. Wire is the routed length of the stage's net, with the layers that carry most of it.

.. list-table:: Release 1.3, clock path to ``u_reorder.u_rob_bank0.u_macro/clk`` at SS
   :header-rows: 1

   * - stage
     - driver
     - at (um)
     - out (ps)
     - net wire (um)
   * - 0
     - port ``clk``
     - 270.2, 302.2
     - 17.2 at stage 1
     - 47.4, M7 45.3
   * - 1
     - ``clkbuf_0_clk`` BUFx16f
     - 272.9, 256.9
     - 48.8
     - 177.3, M6 141.8, M7 34.6
   * - 2
     - ``clkbuf_1_1__f_clk`` BUFx12f
     - 357.8, 246.1
     - 91.1
     - 104.2, M6 77.2, M7 26.4
   * - 3
     - ``clkbuf_2_1_0_clk`` BUFx12f
     - 370.0, 228.0
     - 123.0
     - 17.3, M6 13.3
   * - 4
     - ``clkbuf_3_1_0_clk`` BUFx12f
     - 384.6, 231.8
     - 150.3
     - 166.8, M6 147.1, M7 18.6
   * - 5
     - ``clkbuf_4_3_0_clk`` BUFx12f
     - 448.7, 250.4
     - 188.1
     - 61.9, M6 60.9
   * - 6
     - ``clkbuf_5_10_0_clk`` BUFx6f
     - 492.4, 251.0
     - 211.6
     - 24.8, M5 22.6
   * - 7
     - ``clkbuf_6_8__f_clk`` BUFx6f
     - 495.1, 273.6
     - 230.7
     - 0.4, M2
   * - 8
     - ``clkbuf_leaf_20_clk`` BUFx12f
     - 495.5, 273.4
     - 251.2
     - 62.2, M7 50.6, M6 11.1 (5 pins)
   * - 9 to 11
     - ``clkbuf_memory_0_0`` to ``_2`` BUFx6f
     - 490.9, 300.6 to 301.2
     - 273.1, 288.4, 324.5
     - 0.6, 0.6, 2.7 (last on M4)

.. list-table:: Release 1.4, clock path to ``u_reorder.u_rob_bank0.u_macro/clk`` at SS
   :header-rows: 1

   * - stage
     - driver
     - at (um)
     - out (ps)
     - net wire (um)
   * - 0
     - port ``clk``
     - 270.2, 302.2
     - 4.9 at stage 1
     - 2.6, M4 1.4
   * - 1
     - ``clkbuf_0_clk`` BUFx16f
     - 272.4, 301.2
     - 28.2
     - 73.2, M7 66.2
   * - 2
     - ``clkbuf_1_0_0_clk`` BUFx16f
     - 280.0, 234.8
     - 63.6
     - 206.6, M6 190.5, M7 15.5
   * - 3
     - ``clkbuf_2_1__f_clk`` BUFx12f
     - 382.8, 234.2
     - 109.5
     - 74.1, M6 51.7, M7 16.5
   * - 4
     - ``clkbuf_3_1_0_clk`` BUFx4
     - 375.5, 233.4
     - 143.9
     - 21.4, M5 11.5, M6 9.3
   * - 5
     - ``clkbuf_4_1_0_clk`` BUFx6f
     - 385.8, 245.0
     - 173.8
     - 69.3, M6 66.0
   * - 6
     - ``clkbuf_5_3_0_clk`` BUFx12f
     - 437.4, 246.6
     - 207.9
     - 108.4, M6 79.2, M7 20.3
   * - 7
     - ``clkbuf_6_14__f_clk`` BUFx12f
     - 491.3, 259.9
     - 235.7
     - 1.2, M2
   * - 8
     - ``clkbuf_leaf_13_clk`` BUFx12f
     - 491.2, 259.6
     - 258.7
     - 95.4, M6 47.2, M7 36.7
   * - 9, 10
     - ``clkbuf_8_10_0_clk``, ``clkbuf_9_10_0_clk`` BUFx4
     - 451.8, 296.6
     - 298.3, 323.8
     - 0.3 and 1.4, M2 and M3
   * - 11
     - ``clkbuf_10_10__f_clk`` BUFx6f
     - 452.5, 295.8
     - 352.1
     - 90.4, M6 83.9 (5 pins)
   * - 12
     - ``clkbuf_memory_0_0`` BUFx6f
     - 490.9, 301.2
     - 401.7
     - 2.7, M4 2.5

``u_rob_bank1`` follows the same stages. Its chain stands at 500.3 to 504.1 um in release 1.3 and at 504.3 um in release 1.4, and its net to the pin is 4.8 and 4.6 um long. In both releases every chain buffer is within 5 um of its pin.

The memory clock stage weighs the ungated tree nets whose driver lies within 80 um of the pin. It adds one buffer for each 30 ps between the net's arrival and the registers' mean, between one and three, and passes by the nets of the BUFx4 buffers while another net is in reach. The script repeats this weighing on the sign-off parasitics. Around the memories, release 1.3's tree had its late nets (``clknet_10_20_0_clk`` at 330.2 ps, ``clknet_11_0__f_clk`` at 355.7 ps, 10 um away) on BUFx4 buffers only, and the rest behind clock gates. The best net left was ``clknet_leaf_20_clk`` at 251.2 ps, 118 ps before the mean, which asked for four buffers and got the limit of three. Release 1.4's tree pads one branch with two BUFx4 stages and ends it in a BUFx6f, ``clkbuf_10_10__f_clk``, at 352.1 ps, 41.6 um from ``u_rob_bank0``'s pin. That net costs 8.6 against 33.4 for the best leaf, so it takes both memories with one buffer each. The logs of the clock stage show the same choice on placement estimates (``clknet_leaf_20_clk`` at 266.3 ps through 3 buffers, ``clknet_10_10__f_clk`` at 366.4 ps through 1 buffer).

.. list-table:: Delay from the chosen net's driver to the memory pin, SS
   :header-rows: 1

   * - release
     - net, arrival at its driver
     - buffers
     - as weighed
     - on sign-off's parasitics
   * - 1.3
     - ``clknet_leaf_20_clk``, 251.2 ps
     - 3
     - 90 ps
     - 75.9 ps (19, 15 and 36 ps a buffer)
   * - 1.4
     - ``clknet_10_10__f_clk``, 352.1 ps
     - 1
     - 30 ps
     - 52.2 ps (5.9 ps of wire, 43.7 ps buffer, 2.6 ps to the pin)

Cause of the memories' move
---------------------------

The corridor did not move the memories' clock. Every net on both memory paths lies east of x = 270 um, at least 78 um from the corridor, and none has wire in the corridor's x range. The move comes from the tree builder's topology near the memories and from the memory clock stage's flat 30 ps a buffer. In release 1.3 the stage had no acceptable net later than 251.2 ps, so three buffers left the pins 42 ps early. In release 1.4 it found a BUFx6f net at 352.1 ps and used one buffer. That buffer drives the memory's clock pin from the slow edge of an 84 um M6 net that also feeds the second chain and two leaf buffers, so it takes 43.7 ps instead of 30, and the pins land 27 ps late. The weighing takes the arrival at the driver's output, so the source net's own wire and the load of the chains are missed. A last buffer that drives a memory pin took 36 to 44 ps, and an inner one 15 to 19 ps.

The tree builder built a different tree because its input changed. The clock scripts are unchanged between the two releases, and the only change before the tree is the power stage's obstructions for the corridor. The detailed placements differ throughout the band: of 38,536 instances common to both, 5,802 stand where they stood, and the top's registers moved by 3.3 um at the median (``4_place_detail.def`` of both builds). The ingress registers moved by 4.5 um (``u_mf_ingress``) and 3.1 um (``u_gram_ingress``) at the median. How the obstructions change the placement, whether through the timing-driven step's wire estimates, which route round closed layers, was not traced.

Ingress registers
-----------------

Both groups share the trunk with the west partitions. Of the 791 ``u_mf_ingress`` registers 780 sit behind the group's three clock gates (``g_entry[0..2].u_gate.u_icg``), each gate with a BUFx16f and its own leaves, and so do 387 of the 398 ``u_gram_ingress`` registers. The other eleven of each group hang on a separate branch of ungated leaves.

.. list-table:: Trunk and branch to the ``u_mf_ingress`` gates, SS
   :header-rows: 1

   * - release
     - buffers from the port to the gates
     - gate input (ps)
     - gate to registers (ps)
     - registers (ps)
   * - 1.3
     - 8: ``clkbuf_0_clk``, ``clkbuf_1_0__f_clk``, ``clkbuf_2_0_0_clk``, ``clkbuf_3_0_0_clk``, ``clkbuf_4_0_0_clk``, ``clkbuf_5_4_0_clk``, ``clkbuf_6_3__f_clk``, ``clkbuf_leaf_10_clk``
     - 255.2
     - 109
     - 364.1
   * - 1.4
     - 9: ``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, ``clkbuf_2_0__f_clk``, ``clkbuf_3_0_0_clk`` (BUFx4), ``clkbuf_4_0_0_clk``, ``clkbuf_5_0_0_clk``, ``clkbuf_6_0__f_clk``, ``clkbuf_7_0__f_clk``, ``clkbuf_leaf_14_clk``
     - 278.1
     - 99
     - 377.2

The trunk to the west side crosses the corridor's x range on ``clknet_1_0__f_clk`` and ``clknet_leaf_1_clk`` at y = 223 to 226 um in release 1.3, and on ``clknet_1_0_0_clk``, ``clknet_2_0__f_clk``, ``clknet_3_0_0_clk`` and ``clknet_4_0_0_clk`` at y = 217.8 to 232.5 um in release 1.4. Both releases cross south of the keep-out's south edge at 245.62 um, where nothing is blocked, and on M6 as the main layer. No trunk net was pushed off M5 to M7 or round the wall.

Cause of the ingress move
-------------------------

The ingress registers follow the whole tree. The registers' mean rose by 8.5 ps at SS, in a tree that is one level deeper (depth 4 to 14 against 3 to 13). The ingress groups moved a further 4.7 ps (``u_mf_ingress``) and 2.1 ps (``u_gram_ingress``) against the mean, which lies within the tree's skew limit of 40 ps. Their gates get the clock 23 ps later through one more stage, a BUFx4 among them, and the gated subtrees take 10 ps less. At FF the groups moved by 6.4 and 3.7 ps against the mean. These shifts are small next to the rise in hold buffers at the ingress ports (112 to 261 and 27 to 108). The port budgets count from the register nearest the mean, so a register clocked 5 ps later needs 5 ps more delay on its input. The rest of the rise was not traced.

Script checks
-------------

The script stops with a ``FAIL`` line and exit code 1 when a file is missing, when the library list or run folder can't be parsed from sign-off's session script, when the SPEF can't be read, when the mean arrival or a pin's rising arrival can't be parsed, and when a path does not reach the ``clk`` port. It was run on a copy of release 1.4's run folder without ``parasitics/SS.spef`` (``FAIL  clock_paths  no file .../parasitics/SS.spef``), with a SPEF cut off at line 200,000 (``... not read: STA-1670``), and with a session script that lacks the library list (``no library list in ...``). Each run exited with code 1.

Not checked
-----------

- The trace reads the sign-off runs only. The placement-based estimates that the clock stage weighed were not reproduced, so the costs above are recomputed on sign-off's parasitics.
- The script does not check that every net of a path is annotated by the SPEF. A SPEF cut off at a net boundary would go unnoticed.
- Wire lengths follow each path of the routed wire from point to point, with vias and patches left out. A wire with junctions makes the script fail, and none was met.
- Why the corridor's obstructions changed the placement, and why hold repair added so many more buffers at the ingress ports, was not traced.
- Mode ``shift`` and corner TT were not run.
