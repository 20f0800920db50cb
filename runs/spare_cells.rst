Spare cells and the metal-only stage
====================================

Both levels now carry spare cells in their base layouts, and a last stage can change a routed level in its metal layers alone (*Architecture and floorplan*, section Spare cells). The RTL, the bench, the cases and release 1.2's hold repair settings are unchanged. The spares and the stage were built and signed off at both levels. The stage's first use, taking the flat check's ten worst hold end points up by 3 ps with no setup end point falling by more than 5 ps, was tried three ways, and no attempt met both bounds, so the edit lists are empty and release 1.2 stays the current release.

Spare flops (run 58)
--------------------

The first mix held one DFFHQNx1 in each group, its clock and data tied low with the other inputs. The flow's own placement check found the 39 flops of the partition unclocked, and an early sign-off of the placed partition failed the same way::

   FAIL  constrained  16 of 19 items passed, 43 s
           fail clock/func: 39 register clock pins have no clock: spare_0_dff0/CLK, spare_10_dff0/CLK, ...
           fail registers: 39 registers are clocked in no mode: spare_0_dff0/CLK, spare_10_dff0/CLK, ...

Clocked from the tree instead, the flops would have added 256 sinks and their clock power while release 1.2 stood 0.67 mW below the power goal, so the mix holds no flop.

Groups and reach
----------------

The groups stand on a 24 um lattice, then more are added until every row point is within 25 um of one. The first top had 83 groups. A fresh review of the plan (*Design review*, row H4) showed that partition pins under ``u_rob_bank0`` lie 18.6 um from the nearest row, so the reach now also covers every signal pin of a macro or partition, which added 17 groups in the band's lowest rows. The egress ports behind ``u_rob_bank1`` were at first counted too and stopped the floorplan, since no row lies within 25 um of them::

   spares: the free place nearest (543.76, 216.912) is 39.298 um away, beyond the reach of 25 um

Their nets start at the egress drivers in the channel, so the ports were left out::

   spares: 39 groups, 585 cells, 42.6 um2; every row point and every pin of 2092 within 23.6 um of a group (reach 25.0 um)
   spares: 100 groups, 1500 cells, 109.3 um2; every row point and every pin of 3808 within 24.0 um of a group (reach 25.0 um)

Every saved stage compared the spares with the floorplan's census, and none changed.

The base layouts with spares (runs 59, 60 and 63)
-------------------------------------------------

Sign-off of the partition (run 59) passed every check but the frozen comparison, which refused a final layout equal to its base (``frozen.start is the final layout itself``). The top (run 60) failed the same item, the levels check that follows from it, and its record of setup slack. The frozen table now stands only in each level's ECO configuration, which ``make signoff`` takes when the level's edit list holds an edit. Run 63 signed both levels off again with the figures recorded.

.. list-table:: Sign-off and own checks, run 63 against release 1.2 (run 51)
   :header-rows: 1

   * - figure
     - with spares
     - release 1.2
   * - setup at SS: partition / top / flat (ps)
     - +30.4 / +75.0 / +30.3
     - +41.2 / +101.7 / +39.6
   * - hold at FF: partition / top / flat (ps)
     - +7.3 / +6.6 / +7.7
     - +8.3 / +6.7 / +2.9
   * - hold at SS, flat (ps)
     - +13.1
     - +25.4
   * - insertion at SS / FF, flat (ps)
     - 425.0 / 262.2
     - 434.5 / 266.8
   * - skew at SS / FF, flat (ps)
     - 87.2 / 60.1 (estimates, from an SRAM clock pin)
     - 59.3 / 39.7
   * - hold buffers: partition / top / flat
     - 680 / 829 / 3,549 (0.83%)
     - 1,019 / 1,074 / 5,150 (1.24%)
   * - unused spares flat, counted apart
     - 3,840 cells, 279.9 um\ :sup:`2`
     - none
   * - partition utilization, sign-off
     - 52.6%
     - 52.3%
   * - cell area: partition / top (um\ :sup:`2`)
     - 5,556.5 / 6,582.9
     - 5,481.5 / 6,483.1
   * - workload power at TT (mW, estimate)
     - 237.72
     - 237.43
   * - SLVT share, flat
     - 0.58%
     - 0.39%
   * - IR drop VDD / VSS, partition plus top (estimates)
     - 1.28% / 1.33%
     - 1.28% / 1.33%
   * - top wire length (um)
     - 612,675
     - 616,964

Partition setup fell 10.8 ps. Its worst path now runs through ``u_recip``'s dot product, where an RVT full adder drives three loads with 149 ps of slew::

     3    3.0916    0.1493    0.1533    0.6650 v _52947_/SN (FAx1_ASAP7_75t_R)

Release 1.2's worst path was the divider's remainder at +41.2 ps. The spares are fixed cells in the rows, so the placer packs the logic around them and every path is placed anew.

Top setup fell 26.7 ps. Release 1.2's worst path, ``out_ready`` into the egress output clock gate, now reads +95.0 ps, and the worst is the SINR estimator's carry chain from ``u_sinr.high_sum[0]`` to ``u_sinr.product[30]`` at +75.0 ps, which release 1.2 timed at +103.1 ps. Its capture clock arrives 14.5 ps earlier, and its data 10.3 ps later, since 13 of the chain's 14 full adders are RVT, against 7 in release 1.2.

Flat hold at SS fell from +25.4 to +13.1 ps, on the ingress registers' input paths. The gated clock of ``u_gram_ingress.g_entry[2]`` arrives 62.1 ps after the port reference at SS (58.3 ps for ``g_entry[1]`` in release 1.2), and the input path to ``value[27]`` is 12 ps shorter, two buffers and 24 ps of wire. Flat hold at FF rose from +2.9 to +7.7 ps, on the same SINR merge.

The hold buffers fell by a third. The partition needed 339 fewer. Its memory clock chains now lead the registers as the flow aims (see below). In release 1.2 chains that ran barely ahead cost 104 delay cells on the memories' write data (``runs/partition_hold_buffers.rst``). The new count was not split by loads. The top needed 245 fewer, on three groups of paths in the band whose capture clock release 1.2's tree happened to make late (see Hold buffers at the top below). The partition keeps 270 of the 3,010 SLVT cells of synthesis, where release 1.2 kept 181, because the layout's repairs, which may not choose SLVT, swapped fewer of them. Workload power rose by 0.29 mW, 0.22 mW of it in the memories' power at the workload and 0.07 mW in the clock, and stays 0.38 mW below the goal of 238.1 mW. The partition's leakage at TT rose by 0.002 mW with its 585 spares. Insertion at SS fell 9.5 ps, to 425.0 ps at a port register of ``u_solver0``.

The memory clock chains of the partition now run 23 to 37 ps ahead of the registers' mean at SS, close to the 40 ps that the flow aims for, where release 1.2's ran only 1 to 8 ps ahead (``runs/partition_hold_buffers.rst``). That is why the flat skew, whose earliest pin is an SRAM clock pin, grew, and why the partition needed fewer delay cells on the memories' write data::

   memory clock: registers arrive at 241.5 ps on average at slow, memories aimed 40 ps earlier
   memory clock: u_context.u_ctx_x.u_macro at 204.8 ps
   memory clock: u_loader.u_gram_bank0.u_macro at 218.8 ps

The flat check's parasitics item counted the unused spares' 3,664 open outputs as drivers without parasitics and failed (4,055 against a bar of 1,891). It now counts drivers with loads only and lists the open ones apart. Given the partition's parasitics for the top it still fails, on 4,044 drivers.

The cell mix check counts unused spares apart. On a copy of the partition's netlist with ``spare_3_hb10`` joined to a net, it counted 681 hold buffers and 584 unused spares, against 680 and 585.

Hold buffers at the top
-----------------------

The top of the layouts with spares holds 829 hold buffers, against 1,074 in release 1.2, counted as the cell mix check counts them (``holdN`` instances and HB cells, unused spares apart). Both tops were counted from the DEF of each stage. Every hold buffer of the final layouts was then followed forward through buffers and logic to the registers, memory pins or partition pins that it leads to, and grouped by the module of those loads. Clock arrivals and hold paths were timed at FF on copies of the stage databases, after the tree (placement estimates), on the global routes (global-route estimates) and on the final layout (the flow's extraction), with the constraints read again on those parasitics as the flow reads them.

.. list-table:: Hold buffers of ``mud_top`` after each stage, from the stage's DEF
   :header-rows: 1

   * - stage
     - release 1.2
     - the layouts with spares
     - added, release 1.2
     - added, with spares
   * - after the tree
     - 534
     - 437
     - 534
     - 437
   * - global route
     - 979
     - 684
     - 445
     - 247
   * - detailed route
     - 979
     - 684
     - 0
     - 0
   * - ECO round (final)
     - 1,074
     - 829
     - 95
     - 145

.. list-table:: Hold buffers of the final top by their loads, added after the tree / on the global routes / in the ECO round
   :header-rows: 1

   * - loads
     - release 1.2
     - the layouts with spares
     - change
   * - ``u_mf_ingress``, MF inputs
     - 414 (326 / 60 / 28)
     - 499 (280 / 145 / 74)
     - +85
   * - ``u_gram_ingress``, Gram inputs
     - 69 (0 / 8 / 61)
     - 88 (0 / 18 / 70)
     - +19
   * - ``u_mf_chain`` (191 and 3 of them on ``g_tap[1].u_tap.payload``)
     - 200 (2 / 198 / 0)
     - 11 (1 / 9 / 1)
     - -189
   * - reorder memories, write data and addresses
     - 116 (54 / 57 / 5)
     - 0
     - -116
   * - ``u_config.scaling`` and ``u_config.layers``
     - 44 (17 / 27 / 0)
     - 0
     - -44
   * - ``u_result_chain``
     - 106 (56 / 50 / 0)
     - 106 (15 / 91 / 0)
     - 0
   * - ``u_gram_chain``
     - 15 (1 / 14 / 0)
     - 0
     - -15
   * - scan inputs, all modules
     - 103 (64 / 38 / 1)
     - 113 (91 / 22 / 0)
     - +10
   * - ``u_egress``, ``u_reset``, ``u_sinr``, ``u_decoder``, several modules
     - 7
     - 12
     - +5
   * - total
     - 1,074 (521 / 458 / 95)
     - 829 (396 / 288 / 145)
     - -245

The inputs did not shrink. The MF and Gram inputs hold 587 buffers in the layouts with spares, 104 more than in release 1.2. The fall lies in three groups of register-to-register and register-to-memory paths inside the band, which need 349 fewer: the reorder memories, tap 1 of the MF chain and the configuration registers. In each of them release 1.2's tree clocked the capture side late against the launch side, and the tree of the layouts with spares did not.

.. list-table:: Hold paths at FF on the global routes, medians: capture clock less launch clock after CRPR, and end points under the 9 ps margin with the hold buffers' delay taken out
   :header-rows: 1

   * - end points
     - release 1.2 (ps / under margin)
     - with spares (ps / under margin)
   * - reorder memories, 528 ``wd_in`` and ``addr_in`` pins
     - +32.8 / 114
     - -11.1 / 0
   * - ``u_mf_chain.g_tap[1].u_tap.payload``, 265
     - +37.1 / 177
     - +16.6 / 2
   * - ``u_config.scaling`` and ``layers``, 20
     - +42.8 / 20
     - +9.9 / 0
   * - ``u_mf_ingress``, 791 MF inputs, against the reference register
     - +28.4
     - +23.6

The top's memory clock chains aim at the registers' mean arrival at SS (a lead of 0 ps), choosing a tree net within 80 um and one to three buffers of an assumed 30 ps each. In release 1.2 both chains were taken from a net at 337 ps through two buffers of 36 ps each and landed 23 ps after the mean. In the layouts with spares they were taken from a leaf net at 266 ps through three buffers of 27.5 ps each and landed 33 ps before it. The reorder registers and the result chain that write the memories are then clocked ahead of the memories in release 1.2 and behind them with spares. The tree's log after the tree::

   release 1.2
   memory clock: registers arrive at 386.1 ps on average at slow, memories aimed 0 ps earlier
   memory clock: u_reorder.u_rob_bank0.u_macro from clknet_10_8_0_clk at 337.2 ps through 2 buffers
   memory clock: u_reorder.u_rob_bank0.u_macro at 409.3 ps

   the layouts with spares
   memory clock: registers arrive at 382.1 ps on average at slow, memories aimed 0 ps earlier
   memory clock: u_reorder.u_rob_bank0.u_macro from clknet_leaf_20_clk at 266.3 ps through 3 buffers
   memory clock: u_reorder.u_rob_bank0.u_macro at 348.9 ps

On the final layouts the insertion reports give the memory clock pins at FF as ``(clk ^) r 213.7:243.6`` in release 1.2 and ``(clk ^) r 180.5:205.5`` with spares, with the registers' mean at 220.7 and 215.8 ps.

Tap 1 of the MF chain has two clock gates, one for its skid registers and one for its payload registers, and the skid registers feed the payload registers. In release 1.2 the two gates hang on branches that part at ``clkbuf_5_0_0_clk``, and the payload gate's branch is the slower one, so only the upper tree is credited back as common. With spares both gates hang on one leaf net, ``clkbuf_leaf_8_clk``, and the CRPR credit rises from 15.3 to 22.5 ps. In release 1.2 the second round of repair on the global routes began at this tap's payload registers and took 266 hold buffers. The same round in the layouts with spares took 118. The path below has no hold buffer of its own, but it shows the gates' arrival on release 1.2's global routes, at FF::

   188.8 ^ u_mf_chain.g_tap[1].u_tap.u_skid_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   238.6 ^ u_mf_chain.g_tap[1].u_tap.skid_payload[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ...
   236.3 ^ u_mf_chain.g_tap[1].u_tap.u_main_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   288.8 ^ u_mf_chain.g_tap[1].u_tap.payload[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -15.3   clock reconvergence pessimism

The configuration registers ``u_config.scaling`` and ``u_config.layers`` are loaded from ``u_decoder.apply_scaling`` and ``apply_layers`` under the decoder's clock gate. In release 1.2 they stand on two leaves (``clkbuf_leaf_68_clk`` and ``clkbuf_leaf_69_clk``) whose clock arrives 22.8 ps after the decoder's registers at FF on the global routes (midway between early and late). With spares their leaves arrive 1.4 ps after them.

The derivative outline explains release 1.2's rise at the top from 489 to 1,074 by the channel's registers being clocked before the band's west end (:doc:`derivative_outline`). Its figures were taken before the constraints were read again on the global routes. With the reference at the mean, the channel is no longer early in release 1.2, and the layouts with spares do not differ from it in that direction. At FF on the global routes, the registers' group means lie as follows against the mean of all the top's registers (248.6 ps in release 1.2, 246.7 ps with spares): ``u_egress`` -4.8 and +3.1 ps, ``u_reorder`` +3.7 and +10.8 ps, ``u_result_chain`` +1.0 and +1.6 ps, ``u_mf_ingress`` -7.0 and -12.3 ps, ``u_gram_ingress`` -8.4 and -11.2 ps, ``u_decoder`` -8.0 and -10.2 ps. The budgets' reference was ``u_mf_chain.g_tap[0].u_tap.skid_payload[162]`` in release 1.2 and ``u_result_chain.stage_payload[684]`` with spares. The MF inputs are thus about 5 ps easier to hold with spares, and still took 85 more hold buffers, though smaller ones (32 HB4 cells against 89, 38.7 against 34.2 um\ :sup:`2` in all). The flow's skew reports give 307.3 ps in release 1.2 and 311.6 ps with spares at SS on the final layouts. Both are set by the partitions' clock pins (``u_solver2/clk`` at 123.4 and 115.9 ps), so they do not tell the two trees apart.

The RTL, the synthesized netlist, the constraints and the flow's placement, tree and routing scripts are those of release 1.2 in both builds. The top differs in its 1,500 spare cells, which stand fixed in the rows, and in the partition's timing views. The fall of 245 hold buffers is therefore a property of one placement and its tree, and a later build need not keep it. The three groups could return in any build whose tree puts a memory chain, a tap's clock gates or the configuration leaves as release 1.2's did.

Not checked:

- Why the tree placed the memory chains, the tap's gates and the configuration leaves as it did in each build was not traced, and no stage was run again.
- The delay of the hold buffers taken out of a path leaves the loads of the other cells as they are, so the counts under the margin are estimates. They were not formed for the inputs, where repair resized port buffers to HB cells.
- The rise on the MF and Gram inputs (+104) was not explained.
- Release 1.1's top was not grouped, so the derivative outline's account of the rise from 489 was not checked against it. Release 1.2's own top holds 414 buffers on ``u_mf_ingress`` and 360 on the three groups above.
- Sign-off was not run. The figures are the flow's, with the flow's estimates and extraction.

The metal-only stage
--------------------

The stage was run on copies of the routed bases. Edit lists that ask for a resize, an added cell, or a spare beyond reach stopped it before any change::

   metal change: 'resize' is no edit of the metal layers; it would add, remove, move or resize an instance (resize u_ports.beat_data[3]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R)
   metal change: 'add' is no edit of the metal layers; it would add, remove, move or resize an instance (add eco_extra HB1xp67_ASAP7_75t_R)
   metal change: no unused xor spare within 25 um of the xor gate of 'gate xor A=net8060 B=net8060 Y=eco_new3' (the nearest is 27.2 um away)

A list of ten delay cells on the partition's ten worst hold end points, all port registers in its north rows, used up the HB1 and buffer spares within reach after six edits::

   metal change: no unused hb1 spare within 25 um of the hb1 on u_ports.mf_word[26]$_SDFF_PP0_/D (the nearest is 29.3 um away)

With the kinds taken in turn (HB1, HB2, buffer) all ten mapped, and the detailed route of the 31 touched nets ended clean. On that partition and on the top of attempt 1 below, sign-off's frozen comparison passed all seven items (ports, logic, clock tree, placement, base layers, pins, outline), with no cell added, removed, resized or moved and 31 and 27 nets rerouted. The base-layer check passed both, with metal and via shapes changed from M1 to M6 in the partition and from M1 to M7 at the top::

   note  metal/M2 20/0  506 shapes differ
   note  metal/M3 30/0  422 shapes differ
   BASE LAYERS PASS

On a layout with one inverter resized and one filler replaced by a NAND gate it failed, naming both and five base layers::

   FAIL  placement/mud_solver  _35809_ INVx1_ASAP7_75t_R m90 *1 24.354,208.44 in base, INVxp67_ASAP7_75t_R m90 *1 24.354,208.44 in final
   FAIL  placement/mud_solver  eco_added_0 NAND2xp33_ASAP7_75t_R r0 *1 41.202,28.62 in final only
   FAIL  base/active 11/0  XOR 6 polygons of 0.0138 um2, 218346 polygons in base
   BASE LAYERS FAIL

Raising hold on the release's layouts (run 61)
----------------------------------------------

The base already holds the goal of +5 ps at SS and FF in both modes: +7.3 ps in the partition's sign-off, +6.6 ps in the top's, and +7.7 ps at FF and +13.1 ps at SS in the flat check. The stage was therefore to take the flat check's ten worst hold end points at FF up by at least 3 ps each, with no setup end point falling by more than 5 ps. All ten lie in the top. Seven are ingress registers fed from an input port through two buffers, two are scan inputs fed from one flop, and one is the SINR merge.

Three attempts were made on the top's base, each judged by the stage on the flow's extraction:

#. A delay cell in series with each end point (``buffer PIN hb1``).
#. A spare buffer's input on each end point's net as a load (``load PIN buf``).
#. The nearest spare of any one-input kind, joined at the pin of the net that lies nearest a spare, as the smallest load that the spares allow.

.. list-table:: Hold at FF and setup at SS of the ten end points on the flow's extraction (ps)
   :header-rows: 1

   * - end point
     - base hold / setup
     - attempt 1
     - attempt 2
     - attempt 3
   * - ``u_sinr.merge_sum[30]/D``
     - 34.5 / 634.8
     - 66.9 / 524.7
     - 46.3 / 562.3
     - 49.0 / 535.1
   * - ``u_gram_ingress.g_entry[2].value[118]/D``
     - 9.5 / 370.3
     - 43.4 / 283.3
     - 12.3 / 357.0
     - 12.0 / 358.8
   * - ``u_sinr_fifo.g_entry[4].value[51]/SI``
     - 9.2 / 810.6
     - 29.8 / 757.5
     - 14.8 / 794.4
     - 13.9 / 796.7
   * - ``u_gram_ingress.g_entry[2].value[99]/D``
     - 9.3 / 370.7
     - 37.8 / 290.2
     - 7.2 / 367.8
     - 6.2 / 375.2
   * - ``u_mf_ingress.g_entry[0].value[104]/D``
     - 10.5 / 348.6
     - 40.8 / 275.0
     - 18.0 / 328.4
     - 15.0 / 334.4
   * - ``u_mf_ingress.g_entry[2].value[81]/D``
     - 9.5 / 369.6
     - 48.6 / 264.1
     - 22.1 / 327.9
     - 21.4 / 332.1
   * - ``u_mf_ingress.g_entry[2].value[89]/D``
     - 9.2 / 370.4
     - 49.8 / 261.8
     - 23.6 / 321.4
     - 22.9 / 325.7
   * - ``u_mf_ingress.g_entry[0].value[92]/D``
     - 10.2 / 370.5
     - 43.1 / 285.7
     - 20.2 / 337.3
     - 19.5 / 341.5
   * - ``u_decoder.map_high[82]/SI``
     - 10.0 / 806.2
     - 44.7 / 714.9
     - 21.0 / 775.8
     - 19.8 / 778.5
   * - ``u_mf_ingress.g_entry[0].value[174]/D``
     - 10.6 / 370.7
     - 44.5 / 286.4
     - 22.5 / 341.1
     - 24.2 / 333.4
   * - setup end points fallen by more than 5 ps
     -
     - 15
     - 16
     - 16

Every attempt raised hold by far more than 3 ps, and every one took setup by far more than 5 ps, at the end points themselves and at their neighbours on the same nets. An end point fed by one path has its hold at FF and its setup at SS on that path, so any delay added there moves both, and the setup lost at SS was 2.2 to 6.9 times the hold gained at FF in every edit that raised hold, at both levels. A gain of 3 ps thus costs at least 6.6 ps. The SINR merge has a second path, and a delay on the branch of its hold path alone (``buffer _39404_/A hb1``, ``buffer _39403_/CI hb1``) left the merge's own setup path alone, but that path was only 13 ps clear of the worst, and the spare's wire loaded the scan input that shares the flop's output, which fell by 7.8 ps. The partition's ten worst end points, all port registers, behaved the same way under attempt 1, taking hold up by 20 to 50 ps and setup down by 46 to 129 ps.

Attempt 1 at the top was also signed off with the top's ECO configuration (run 62), on the partition of run 63. It gave SIGNOFF PASS with 31 checks, the frozen comparison among them (27 nets rerouted, no cell added, removed, resized or moved). Sign-off read the same picture as the flow:

.. list-table:: Run 62 against the base (run 63), sign-off and the flat check
   :header-rows: 1

   * - figure
     - base
     - attempt 1
   * - top: hold at FF at the edited end points (ps)
     - +6.6 to +7.9
     - +27.6 to +45.8
   * - top: setup end points fallen by more than 5 ps, mode ``func``
     -
     - 15, by 34 to 104 ps, the least left 273 ps
   * - top: worst hold at FF (ps)
     - +6.6
     - +5.7
   * - flat: worst hold at FF (ps)
     - +7.7, ``u_sinr.merge_sum[30]``
     - +5.8, ``u_gram_ingress.g_entry[1].value[99]``
   * - top: worst setup at SS (ps)
     - +75.0
     - +75.0

The delay cell on ``g_entry[2].value[99]`` joined the port net at a spare 25 um away, and the rerouted net brought the data to ``g_entry[1].value[99]`` earlier, so the flat check's worst hold fell from +7.7 to +5.8 ps.

The least setup that any edit took, with hold still raised, was 11.5 ps (``value[118]``, +2.5 ps of hold). No edit met both bounds, so the edit lists stay empty, and the final layouts equal their bases. The ten end points keep a setup slack of 260 ps or more in every attempt, and the requirement of 0 ps for hold is met by the base without edits.

The 5 ps bound was then restated as a bound on the worst setup slack and a floor of 200 ps for any end point that falls further, and hold became bounded over every end point. The edits made under the restated bounds are recorded in *The metal-only stage's first edits*.

Not checked
-----------

- Attempts 2 and 3, and attempt 1 in the partition, were judged on the flow's extraction alone, without a sign-off run of their own.
- No circuit simulation was made of a spare's load on a net.
