Partition hold buffers at the 1.2 outline
=========================================

Release 1.2's partition holds 1,019 hold buffers, against 793 in release 1.1, counted as the cell mix check counts them (HB cells and ``hold`` buffers). Both partitions were rebuilt from clean checkouts of their release commits (74e825c and c26c782) through the ECO round, and gave the same counts again. Release 1.1's ECO round again started at -0.9 ps and ended at +5.1 ps, as in run 31. Hold is repaired after the tree to 12 ps, twice on the global routes to 16 ps, and in the ECO round on the flow's extraction to 5 ps. Hold at SS was 24 ps or more after every stage of both builds, so every delay cell answers a miss at FF.

Where the cells were added
--------------------------

.. list-table:: Hold buffers of ``mud_solver`` after each stage, from the stage's DEF
   :header-rows: 1

   * - stage
     - release 1.1
     - release 1.2
     - added, release 1.1
     - added, release 1.2
   * - after the tree
     - 597
     - 657
     - 597
     - 657
   * - global route
     - 754
     - 1,019
     - 157
     - 362
   * - detailed route
     - 754
     - 1,019
     - 0
     - 0
   * - ECO round (final)
     - 793
     - 1,019
     - 39
     - 0

Each delay cell was followed forward through buffers and logic to the registers, memories or ports that it leads to. A cell that reaches a memory is counted with the memories, one that reaches ``u_ports`` with the ports, and any other by the module of its load. Input port buffers that hold repair resized to HB cells are counted too, as the cell mix check counts them (242 in release 1.1 and 290 in release 1.2).

.. list-table:: Hold buffers of the final layout by their loads, added after the tree / on the global routes / in the ECO round
   :header-rows: 1

   * - loads
     - release 1.1
     - release 1.2
     - change
   * - ``u_ports`` (360 and 517 of them on the ingress registers ``mf_word`` and ``beat_data``)
     - 379 (301 / 39 / 39)
     - 544 (297 / 247 / 0)
     - +165
   * - memory write data and addresses (``u_context``, ``u_loader``)
     - 220 (220 / 0 / 0)
     - 324 (322 / 2 / 0)
     - +104
   * - ``u_update``, scan inputs
     - 75
     - 64
     - -11
   * - ``u_lanes``, scan inputs
     - 69
     - 42
     - -27
   * - ``u_recip``, scan inputs
     - 42
     - 34
     - -8
   * - ``u_sequencer``, scan inputs
     - 8
     - 11
     - +3
   * - total
     - 793
     - 1,019
     - +226

Cause
-----

Most of the rise lies on the 384 data inputs (``mf_data`` and ``gram_data``), which reach ``u_ports.mf_word`` and ``u_ports.beat_data`` through one port buffer and a reset gate. Their hold budget counts from the register nearest the mean clock arrival, which is chosen when the constraints are read. Release 1.1's routing stage read them before any parasitics were in and chose ``u_update.p_word[112]``. On the global routes that register's clock arrives 8.5 ps after the mean at FF, so every data input looked 8.5 ps better than against the mean. Only 35 of the 384 inputs were under the 16 ps margin before the repair on the global routes, and that repair added 39 cells to ``u_ports``. Release 1.2 reads the constraints again on the global routes' parasitics, the change made for the top's ingress (see :doc:`derivative_outline`). Its reference, ``u_update.square[3][20]``, lies at the mean, 225 of its 384 inputs were under the margin, and 247 cells went to ``u_ports``. Read again on release 1.1's global routes, 255 inputs would have been under the margin.

Release 1.1 then paid part of the difference in its ECO round. That round also chose its reference before the parasitics, this time ``u_lanes.vector[122]``, 1.1 ps before the mean on the extraction. The ingress registers' clock lay 4.4 ps after it, against 6.7 ps before the reference on the global routes, and 34 inputs were under the 5 ps floor, the worst at -0.94 ps. They took 39 cells (13 new delay cells and 26 port buffers resized). Release 1.2's ECO round found +9.6 ps at FF and repaired nothing. The flow's hold at FF on the final layout is +5.1 ps in release 1.1 and +9.6 ps in release 1.2, and sign-off's partition hold at FF was +3.8 and +8.3 ps.

Release 1.1's global route, reference chosen before the parasitics, FF::

   1.35  144.03 ^ u_update.p_word[112]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   0.00  144.03 v input external delay
   ...
   2.43  161.20 ^ u_ports.mf_word[171]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
         16.02   slack (MET)

Release 1.1 before the ECO round, on the extraction, same reference rule::

   Startpoint: mf_data[46] (input port clocked by clk)
   Endpoint: u_ports.mf_word[46]$_SDFF_PP0_
   3.24  124.72 ^ u_lanes.vector[122]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   0.00  124.72 v input external delay
   ...
   1.80  153.20 ^ u_ports.mf_word[46]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         -0.94   slack (VIOLATED)

Release 1.2's global route, reference read again::

   2.86  140.16 ^ u_update.square[3][20]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   0.00  140.16 v input external delay
   ...
  30.83  201.52 v hold9399/Y (HB3xp67_ASAP7_75t_R)
   ...
   5.36  169.55 ^ u_ports.beat_data[115]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         16.05   slack (MET)

The memory inputs took 104 cells more, all but two after the tree, on the write data of ``u_ctx_x`` (133 to 184 after the tree) and ``u_ctx_p`` (87 to 129). The memory clock chains aim 40 ps ahead of the registers' mean at SS. In release 1.1 they came 16 to 23 ps ahead, in release 1.2 only 1 to 8 ps. Three chains of release 1.2 hang on one leaf net of a BUFx6f, 45 to 50 um away, and the other two on another, 63 and 70 um away, while four of release 1.1's five took nets of the upper tree levels. At FF after the tree the ``u_update.x_new`` registers are clocked 3.5 ps after ``u_ctx_x``, against 9.8 ps in release 1.1::

   memory clock: registers arrive at 239.2 ps on average at slow, memories aimed 40 ps earlier
   memory clock: u_context.u_ctx_x.u_macro from clknet_4_2_0_clk at 172.1 ps through 1 buffers
   memory clock: u_context.u_ctx_x.u_macro at 222.0 ps

   memory clock: registers arrive at 241.4 ps on average at slow, memories aimed 40 ps earlier
   memory clock: u_context.u_ctx_x.u_macro from clknet_leaf_8_clk at 143.8 ps through 2 buffers
   memory clock: u_context.u_ctx_x.u_macro at 233.3 ps

The scan inputs took 43 cells fewer, mostly in ``u_lanes`` after the tree.

The outline and the tree
------------------------

The outline moved the macros little. The context column stands where it stood, and the Gram column lies 3.24 um further east in the wider core (117.72 x 211.68 um against 114.48 x 217.62 um). After the tree the longest insertion at SS grew from 280.7 to 303.1 ps, but the registers' mean arrival only from 240.1 to 243.0 ps. On the routed layout the skew at FF fell from 55.9 to 45.0 ps. The ingress registers are clocked 3.4 ps after the mean at FF on release 1.1's extraction and 2.1 ps after it on release 1.2's, so the outline did not make the inputs harder to hold.

Each of the three changes between the releases that reach the partition's flow was applied alone and in pairs to release 1.1's checkout: the outline (commit 39faf91), the budgets read again on each stage's parasitics (4f9cf35) and the outputs' 320 ps transition bound (f9de19c). The column on the right is the ingress registers' mean clock arrival less the reference's, at FF on the global routes, as the repair there read it. The first row is release 1.1 and the last is release 1.2.

.. list-table:: Builds with one or two of the three changes
   :header-rows: 1

   * - outline
     - read again
     - bound
     - after the tree
     - final
     - ``u_ports``
     - memories
     - inputs against reference (ps)
   * - 1:1.90
     - 
     - 
     - 597
     - 793
     - 379
     - 220
     - -6.7
   * - 1:1.90
     - yes
     - 
     - 597
     - 1,001
     - 572
     - 220
     - +1.9
   * - 1:1.90
     - 
     - yes
     - 525
     - 657
     - 225
     - 233
     - -13.4
   * - 1:1.80
     - 
     - 
     - 523
     - 859
     - 499
     - 219
     - +1.7
   * - 1:1.80
     - yes
     - 
     - 523
     - 854
     - 486
     - 219
     - +1.2
   * - 1:1.80
     - 
     - yes
     - 657
     - 1,073
     - 621
     - 324
     - +5.0
   * - 1:1.80
     - yes
     - yes
     - 657
     - 1,019
     - 544
     - 324
     - +3.8

The cells on ``u_ports`` rise with the right-hand column, from 225 at -13.4 ps to 621 at +5.0 ps, whatever the outline. Reading the budgets again on release 1.1's own layout raises its count to 1,001. The memory cells rise only where the outline and the transition bound come together, that is, in the one placement whose chains took the two leaf nets described above. Neither the outline nor the bound alone gives them. Release 1.1's 793 therefore rested on a reference register that happened to read 8.5 ps late on the global routes. Release 1.2 reads the budgets again as sign-off does, so its reference lies at the mean, and the 165 further cells on ``u_ports`` are those that release 1.1's late reference had spared. Without that change release 1.2's own placement would have taken 621 there, as its reference read 1.2 ps early. The 104 further cells on the memories come from the clock chains of one placement. The outline itself is not the cause.

Not checked
-----------

Sign-off was not run on these builds, and its figures above are those of the release records. The builds with one or two changes were run once each through the ECO round and not signed off. Between builds a few picoseconds in the right-hand column moved 50 to 100 delay cells, so differences of that size say little by themselves. No change to the memory clock chains was tried, for example one that keeps several chains off one leaf net. The loads were traced through at most six cells of logic, on the flow's DEFs and with the flow's timer, and the top's count is not part of this record.
