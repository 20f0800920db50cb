Closure sign-off
================

The final layouts of both levels were taken through three runs. Run 17 is the partition's whole sign-off, recorded in :doc:`partition_signoff`. Run 18 is the top's whole sign-off with ``--record``, on the grid of :doc:`top_grid`, with every scan chain passing the four partitions before the top's own flops and no rows under the reorder column. Run 19 is the project's own checks on the same layouts (``make -f Makefile -f scripts/checks.mk -k checks``), flat timing of both levels included. ``make flat-reports`` wrote the flat timing and clock reports, with the ten worst endpoints, from the same inputs into ``build/flat``.

Top sign-off (run 18)
---------------------

Every check of ``signoff run signoff/mud_top.toml --record`` passed on its own items. ``drc`` and ``record`` failed only on their rows of the pending list, under which nothing failed any more::

   PASS  equiv        6 of 6 items passed
           note: nothing fails under the pending row mud_top:equiv in signoff 1.6d: remove the row if its fault is mended
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
           note: nothing fails under the pending row mud_top:rtl in signoff 1.6d: remove the row if its fault is mended
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row mud_top:drc: remove the row
   PASS  levels       1 of 1 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row mud_top:record: remove the row
   SIGNOFF FAIL mud_top (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults

The top's rows for ``drc``, ``equiv``, ``rtl`` and ``record`` were then removed from ``signoff/pending``, and ``runs/signoff.csv`` holds the 16 figures that the run wrote. Sign-off was not run again in this checkout after the removal; the release build from a clean checkout then gave SIGNOFF PASS at both levels on identical layouts (see :doc:`release`). ``equiv`` and ``rtl``, open in runs 11 and 15 on the eight ``u_solver0/scan_in`` pins, pass because the chains now enter the partitions first, as the RTL connects them.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +70.6
     - +216.3
     - +278.2
   * - hold, ``func``
     - +24.8
     - +13.6
     - +6.1
   * - setup, ``shift``
     - +5,518.4
     - +5,672.4
     - +5,758.7
   * - hold, ``shift``
     - +24.8
     - +13.6
     - +6.1

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
   * - clock latency, mean arrival at the top's registers (ps)
     - 384.1 (SS), 283.1 (TT), 226.8 (FF)
   * - clock skew, top registers (ps)
     - 33.3
   * - port register skew (ps)
     - 20.6 at SS (at most 50.9), 16.7 at TT, 14.4 at FF, over 1,511 port registers
   * - clock slew at TT (ps)
     - 34.9 (at most 60)
   * - utilisation, as sign-off counts it
     - 76.0% (partitions as macros)
   * - static IR drop, ``VDD``
     - 1.03%, 7.2 mV at ``u_solver0`` (at most 2%)
   * - static IR drop, ``VSS``
     - 0.70%, 4.9 mV at ``u_solver1`` (at most 2%)
   * - power, workload at TT (mW)
     - 238.1, of it 207.9 in the four partitions and 25.6 in the reorder memories
   * - router violations, opens, shorts
     - 0, 0, 0
   * - DRC markers beyond a stock block's
     - 0
   * - bench throughput (M RE/s)
     - 39.389
   * - cells, synthesized and placed
     - 27,084 and 55,270

Sign-off divides the area of cells, taps and macros (116,353 um\ :sup:`2`) by a core of 508.8 x 301.1 um. That core ends at the last row and so leaves out the reorder column, whose two macros are still counted. Over the whole core of 542.1 x 301.1 um, as the flow and the floorplan check measure it, the top is at 71.3%.

The DRC deck ran on 341 of the die's 1,705 windows, since sign-off samples a fifth of a large die, and found no marker beyond the 328,996 that lie in 14 rules that stock blocks break too. Neither grid rule of run 11 (``M7.W.2``, ``V6.S.1-2-3``) was found in the windows drawn. Two further draws on the same GDS (``signoff run signoff/mud_top.toml --only drc --seed 1`` and ``--seed 2``, 341 windows each) also passed, with 319,155 and 321,275 markers in the same 14 stock rules and none beyond them. The draws are random, so together they cover more of the die than one draw, but not every window.

The four instances are the partition that run 17 signed off. The top's run names the partition's views among its inputs, with these digests (SHA-256, first 12 digits):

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

Run 17 names the same GDS digest among its own inputs, and the LEF and Liberty digests are those recorded with run 17 in :doc:`partition_signoff`. The top's ``levels`` check found run 17's report at PASS.

Worst paths
-----------

The endpoints below come from each level's sign-off timing in mode ``func`` (setup at SS, hold at FF and SS) and from the flat timing of run 19. None of them starts or ends at an SRAM, so none of their figures is an estimate. Registers are named without the suffix that synthesis appends.

At the top the setup paths are the SINR estimator's carry-propagate add, split into two halves over two stages, the port budgets of ``out_ready`` and ``out_data``, and one control path from the matched-filter ingress to the SINR FIFO:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
     - limited by
   * - +70.6
     - ``u_sinr.high_sum[0]``
     - ``u_sinr.product[30]``
     - SINR product's carry-propagate add, upper half (14 full adders in ripple)
   * - +100.6
     - ``out_ready``
     - ``u_egress.issued[1]``
     - port budget of ``out_ready`` (arrives 510 ps into the cycle), then the egress counter
   * - +101.9
     - ``u_sinr.merge_carry[0]``
     - ``u_sinr.low_sum[15]``
     - SINR product's carry-propagate add, lower half (full adders in ripple)
   * - +103.1
     - ``u_sinr.high_sum[0]``
     - ``u_sinr.product[29]``
     - SINR product's carry-propagate add, upper half (14 full adders in ripple)
   * - +110.9
     - ``out_ready``
     - ``u_egress.count[1]``
     - port budget of ``out_ready`` (arrives 510 ps into the cycle), then the egress counter
   * - +114.7
     - ``u_sinr.merge_carry[0]``
     - ``u_sinr.low_sum[16]``
     - SINR product's carry-propagate add, lower half (full adders in ripple)
   * - +117.9
     - ``u_mf_ingress.valid_sample``
     - ``u_sinr_fifo.pair_fields[4]``
     - matched-filter ingress commit through the distributor's pair advance into the SINR FIFO's field select
   * - +124.3
     - ``u_egress.out_data[88]``
     - ``out_data[88]``
     - port budget of ``out_data`` (510 ps outside), buffered wire to the east edge
   * - +125.3
     - ``u_egress.out_data[31]``
     - ``out_data[31]``
     - port budget of ``out_data`` (510 ps outside), buffered wire to the east edge
   * - +125.4
     - ``u_mf_ingress.valid_sample``
     - ``u_sinr_fifo.pair_fields[3]``
     - matched-filter ingress commit through the distributor's pair advance into the SINR FIFO's field select

Every one of the top's ten worst hold endpoints at FF is an ingress entry register fed straight from its port. The port budget allows 0 ps of input delay for hold at the clock pin of mean arrival (210.0 ps), while the entry registers' gated clocks arrive 31 to 34 ps later. The input buffer and one or two further buffers, a hold cell among them on some bits, make up the difference:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
     - limited by
   * - +6.1
     - ``in_mf_data[149]``
     - ``u_mf_ingress.g_entry[2].value[149]``
     - port hold budget into an ingress entry
   * - +6.8
     - ``in_gram_data[37]``
     - ``u_gram_ingress.g_entry[0].value[37]``
     - port hold budget into an ingress entry
   * - +7.3
     - ``in_mf_data[192]``
     - ``u_mf_ingress.g_entry[2].value[192]``
     - port hold budget into an ingress entry
   * - +7.6
     - ``in_gram_data[51]``
     - ``u_gram_ingress.g_entry[2].value[51]``
     - port hold budget into an ingress entry
   * - +7.7
     - ``in_mf_data[165]``
     - ``u_mf_ingress.g_entry[2].value[165]``
     - port hold budget into an ingress entry
   * - +7.9
     - ``in_gram_data[45]``
     - ``u_gram_ingress.g_entry[2].value[45]``
     - port hold budget into an ingress entry
   * - +8.4
     - ``in_gram_data[74]``
     - ``u_gram_ingress.g_entry[2].value[74]``
     - port hold budget into an ingress entry
   * - +8.5
     - ``in_gram_data[55]``
     - ``u_gram_ingress.g_entry[2].value[55]``
     - port hold budget into an ingress entry
   * - +8.6
     - ``in_gram_data[109]``
     - ``u_gram_ingress.g_entry[2].value[109]``
     - port hold budget into an ingress entry
   * - +8.8
     - ``in_mf_data[196]``
     - ``u_mf_ingress.g_entry[2].value[196]``
     - port hold budget into an ingress entry

At SS the top's ten worst hold endpoints are ports as well: ``in_gram_data`` bits 61, 115, 51, 74, 55, 37, 45, 37, 98 and 53 into the same bit of ``u_gram_ingress.g_entry[2].value``, except one bit-37 path into entry 0, at +24.8 to +26.6 ps.

In the partition the setup paths are the multipliers of the update unit's scale-and-add and of the reciprocal unit:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
     - limited by
   * - +30.9
     - ``u_update.p_word[49]``
     - ``u_update.u_scale_p.product[3][26]``
     - multiply of ``u_update``'s scale-and-add, vector word times mantissa
   * - +31.4
     - ``u_recip.scale_q_mantissa[50]``
     - ``u_update.u_scale_q.product[3][32]``
     - multiply of ``u_update``'s scale-and-add, from the scale mantissa
   * - +32.3
     - ``u_recip.factor_a[2]``
     - ``u_recip.quotient_product[16]``
     - quotient multiply of the reciprocal unit
   * - +32.5
     - ``u_update.p_word[1]``
     - ``u_update.u_scale_p.product[0][25]``
     - multiply of ``u_update``'s scale-and-add, vector word times mantissa
   * - +32.6
     - ``u_recip.scale_q_mantissa[50]``
     - ``u_update.u_scale_q.product[3][34]``
     - multiply of ``u_update``'s scale-and-add, from the scale mantissa
   * - +33.1
     - ``u_recip.scale_q_mantissa[50]``
     - ``u_update.u_scale_q.product[3][26]``
     - multiply of ``u_update``'s scale-and-add, from the scale mantissa
   * - +33.6
     - ``u_update.p_word[1]``
     - ``u_update.u_scale_p.product[0][27]``
     - multiply of ``u_update``'s scale-and-add, vector word times mantissa
   * - +33.7
     - ``u_recip.scale_q_mantissa[50]``
     - ``u_update.u_scale_q.product[3][25]``
     - multiply of ``u_update``'s scale-and-add, from the scale mantissa
   * - +33.8
     - ``u_lanes.q_direction[2]``
     - ``u_recip.product_i_low[31]``
     - half product of d = p\ :sup:`H` q in the reciprocal unit
   * - +34.3
     - ``u_update.p_word[1]``
     - ``u_update.u_scale_p.product[0][19]``
     - multiply of ``u_update``'s scale-and-add, vector word times mantissa

Every hold endpoint of the partition near zero is a scan hop: a flop's QN drives the SI pin of the next flop on its chain through no logic and about 0.1 to 0.2 ps of wire, and in the paths read the capturing flop sits on a gated branch whose clock arrives 20 to 42 ps after the launching one. At FF:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
     - limited by
   * - +11.6
     - ``u_update.p_word[43]``
     - ``u_lanes.acc_direction[11]``
     - scan hop, QN to the next SI
   * - +13.0
     - ``u_sequencer.entry_layers[22][0]``
     - ``u_ports.beat_data[125]``
     - scan hop, QN to the next SI
   * - +13.1
     - ``u_ports.res_data[178]``
     - ``u_ports.res_data[166]``
     - scan hop, QN to the next SI
   * - +13.2
     - ``u_sequencer.entry_layers[5][3]``
     - ``u_ports.beat_data[74]``
     - scan hop, QN to the next SI
   * - +13.2
     - ``u_update.p_word[227]``
     - ``u_update.x_new[181]``
     - scan hop, QN to the next SI
   * - +13.3
     - ``u_sequencer.commit_held``
     - ``u_ports.beat_data[71]``
     - scan hop, QN to the next SI
   * - +13.5
     - ``u_sequencer.entry_layers[27][2]``
     - ``u_sequencer.entry_layers[27][1]``
     - scan hop, QN to the next SI
   * - +13.6
     - ``u_update.x_new[82]``
     - ``u_update.x_new[54]``
     - scan hop, QN to the next SI
   * - +13.7
     - ``u_sequencer.entry_layers[16][0]``
     - ``u_ports.beat_data[109]``
     - scan hop, QN to the next SI
   * - +13.7
     - ``u_sequencer.entry_layers[20][3]``
     - ``u_ports.beat_data[124]``
     - scan hop, QN to the next SI

At SS the same kind of hop gives the ten worst, from the same ``u_update.p_word[43]`` to ``u_lanes.acc_direction[11]`` at +24.7 ps:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
     - limited by
   * - +24.7
     - ``u_update.p_word[43]``
     - ``u_lanes.acc_direction[11]``
     - scan hop, QN to the next SI
   * - +36.3
     - ``u_lanes.acc_q[10]``
     - ``u_lanes.g_lane[0].u_lane.product_q[10]``
     - scan hop, QN to the next SI
   * - +36.4
     - ``u_recip.scale_q_mantissa[14]``
     - ``u_update.u_scale_q.product[0][1]``
     - scan hop, QN to the next SI
   * - +37.4
     - ``u_lanes.acc_q[9]``
     - ``u_lanes.g_lane[0].u_lane.product_q[11]``
     - scan hop, QN to the next SI
   * - +38.2
     - ``u_update.p_word[56]``
     - ``u_update.u_scale_p.product[3][22]``
     - scan hop, QN to the next SI
   * - +38.4
     - ``u_recip.scale_q_mantissa[38]``
     - ``u_update.q_pair[4]``
     - scan hop, QN to the next SI
   * - +38.7
     - ``u_update.p_word[36]``
     - ``u_update.x_pair[0]``
     - scan hop, QN to the next SI
   * - +38.8
     - ``u_recip.scale_q_mantissa[37]``
     - ``u_update.g_row[1].row_q[27]``
     - scan hop, QN to the next SI
   * - +38.9
     - ``u_update.square[1][9]``
     - ``u_update.square[1][5]``
     - scan hop, QN to the next SI
   * - +39.8
     - ``u_lanes.acc_q[0]``
     - ``u_lanes.g_lane[0].u_lane.product_i[1]``
     - scan hop, QN to the next SI

The flat design holds the four partitions' own worst paths at SS, 0.2 to 0.9 ps below their slack in run 17, with the partition's clock now coming from the top's tree:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
     - limited by
   * - +30.5
     - ``u_recip.scale_q_mantissa[50]``, in each of ``u_solver0`` to ``u_solver3``
     - ``u_update.u_scale_q.product[3][32]``, same instance
     - multiply of ``u_update``'s scale-and-add, from the scale mantissa
   * - +30.7
     - ``u_update.p_word[49]``, in each of ``u_solver0`` to ``u_solver3``
     - ``u_update.u_scale_p.product[3][26]``, same instance
     - multiply of ``u_update``'s scale-and-add, vector word times mantissa
   * - +31.7
     - ``u_recip.factor_a[2]``, in ``u_solver0`` and ``u_solver2``
     - ``u_recip.quotient_product[16]``, same instance
     - quotient multiply of the reciprocal unit

Flat hold comes no closer to zero than +9.7 ps. At FF the ten worst are eight scan hops of the top, five of them into the result chain, and two paths of the SINR estimator's carry-save merge, where one full adder stands between the ``partial`` and ``merge_sum`` registers:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
     - limited by
   * - +9.7
     - ``u_result_chain.capture[83]``
     - ``u_result_chain.stage_payload[112]``
     - scan hop, QN to the next SI
   * - +9.9
     - ``u_sinr.partial[3][5]``
     - ``u_sinr.merge_sum[5]``
     - SINR carry-save merge, one full adder
   * - +10.0
     - ``u_sinr_fifo.g_entry[15].value[64]``
     - ``u_reorder.drop0[169]``
     - scan hop, QN to the next SI
   * - +10.8
     - ``u_result_chain.capture[54]``
     - ``u_result_chain.stage_payload[78]``
     - scan hop, QN to the next SI
   * - +10.8
     - ``u_mf_chain.g_tap[2].u_tap.payload[73]``
     - ``u_mf_chain.g_tap[2].u_tap.skid_payload[73]``
     - scan hop, QN to the next SI
   * - +10.9
     - ``u_reorder.word_codes[44]``
     - ``u_egress.out_data[231]``
     - scan hop, QN to the next SI
   * - +10.9
     - ``u_sinr.partial[0][30]``
     - ``u_sinr.merge_sum[30]``
     - SINR carry-save merge, one full adder
   * - +11.4
     - ``u_result_chain.capture[111]``
     - ``u_result_chain.stage_payload[26]``
     - scan hop, QN to the next SI
   * - +11.4
     - ``u_mf_chain.g_tap[3].u_tap.payload[202]``
     - ``u_result_chain.stage_payload[1026]``
     - scan hop, QN to the next SI
   * - +11.5
     - ``u_result_chain.capture[160]``
     - ``u_result_chain.stage_payload[138]``
     - scan hop, QN to the next SI

The scan hops read the same in the top's own run (+9.6 ps for ``capture[83]``). The two merge paths read +26.6 and +27.7 ps there, and the flat timing gives the full adder's B to SN arc a delay of -3.7 ps, so the lower flat figure is the one to hold against. In mode ``shift`` the merge paths drop out and the partitions' ``p_word[43]`` hops follow at +11.7 ps. At SS the ten worst flat hold endpoints are the top's ``in_gram_data`` ports of the list above, at +17.4 to +19.2 ps. The flat run refers the port budgets to the clock pin of mean arrival over both levels, not over the top alone, which moves the port paths by several picoseconds. The correlation of release 1.1 traced both differences: the router's timer, which runs the flat check, gives the full adder's arc a correction for inputs that switch together that sign-off's timer lacks, and the flat check's reference register lay in a partition (see :doc:`correlation`).

Own checks (run 19)
-------------------

Every own check passed on the layouts and extractions of runs 17 and 18 (*Own checks* describes each check). The main result lines, from the logs in ``build/checks``::

   PASS  setup/func/SS  30.5 ps, u_solver2/u_recip.scale_q_mantissa[50]$_SDFFE_PP0P_/QN to u_solver2/u_update.u_scale_q.product[3][32]$_SDFF_PP0_/D
   PASS  hold/func/SS  17.4 ps, in_gram_data[61] to u_gram_ingress.g_entry[2].value[61]$_DFF_P_/D
   PASS  hold/func/FF  9.7 ps, u_result_chain.capture[83]$_DFF_P_/QN to u_result_chain.stage_payload[112]$_SDFF_PP0_/SI
   PASS  setup/shift/SS  5534.6 ps, scan_in[6] to u_solver0/u_recip.u_divider.remainder[12]$_SDFFE_PP0P_/SI
   PASS  hold/shift/SS  17.4 ps, in_gram_data[61] to u_gram_ingress.g_entry[2].value[61]$_DFF_P_/D
   PASS  hold/shift/FF  9.7 ps, u_result_chain.capture[83]$_DFF_P_/QN to u_result_chain.stage_payload[112]$_SDFF_PP0_/SI
   PASS  insertion/func/SS  437.3 ps at u_reorder.word_codes[17]$_DFF_P_/CLK, at most 600, over 32763 clock pins
   PASS  skew/func/SS  84.2 ps, from 353.1 at u_solver1/u_loader.u_gram_bank0.u_macro/clk to 437.3 at u_reorder.word_codes[17]$_DFF_P_/CLK, at most 100
   PASS  insertion/func/FF  280.6 ps at u_solver3/u_ports.res_data[212]$_SDFF_PP0_/CLK, at most 600, over 32763 clock pins
   PASS  skew/func/FF  65.8 ps, from 214.8 at u_solver1/u_loader.u_gram_bank0.u_macro/clk to 280.6 at u_solver3/u_ports.res_data[212]$_SDFF_PP0_/CLK, at most 100
   PASS  hold_area  4.59% flat (at most 10%), 22218 hold buffers of 1387.4 um2 in 30219.2 um2 of standard cells
   PASS  slvt  0.58% flat (at most 28%), 1214 of 210834 cells
   PASS  total/VDD  1.463% partition and top together (at most 3%)
   PASS  total/VSS  1.128% partition and top together (at most 3%)
   chain 0: 4091 flops inverted, 128 of 128 bits delivered
   chain 3: 4096 flops, 128 of 128 bits delivered
   SCAN PASS
   control outputs after reset: 11000011
   RESET-X PASS
   PASS  utilization/signoff  sign-off reports 52.70%, this script 52.70%, within 0.5 of each other and at most 53
   PASS  partitions  4 in a row on the south edge, R0, channels 10.08 10.08 10.08 um
   FLOORPLAN PASS

Flat timing read both levels' final netlists with sign-off's extraction, each partition's under its instance, at SS and FF in modes ``func`` and ``shift``. Insertion and skew are the latest arrivals, with the 5% late derate, at all 32,763 flop and memory clock pins. The skew runs from a memory clock pin in ``u_solver1`` and is an estimate. Over the flops alone the spread at SS is 69.2 ps (368.1 to 437.3 ps): the top's tree reaches ``u_solver1`` first and ``u_solver3`` about 30 ps later, the top's own flops are latest, and each partition's memories are clocked about 15 ps ahead of its flops.

The cell mix counts 11,302 hold buffers (692.7 um\ :sup:`2`) at the top and 2,729 (173.7 um\ :sup:`2`) in each partition, and 6 SLVT cells at the top and 302 in each partition. The IR split adds each level's own drop: ``VDD`` 0.434% in the partition and 1.029% at the top, ``VSS`` 0.431% and 0.697%. Scan shift ran 128 bits through each of the eight chains of the flat layout netlists in the simulator. The chains hold 4,091 to 4,096 flops, and chains 0, 2 and 5 deliver their bits inverted. The four-state reset check gave the same control outputs on the RTL, on the synthesized netlists and on the layout netlists. The floorplan check passed on both levels. The partition is at 52.7% (45 to 53% allowed), 1.90 times as tall as wide, with its 5,266 flops in eight chains of 658 or 659. The top is 1.80 times as wide as tall, with the partitions in a row 10.08 um apart, the band 81.3 um above them, and 11,677 flops in eight segments of 1,459 or 1,460 that follow ``u_solver0`` to ``u_solver3`` on each chain.

Against earlier runs
--------------------

.. list-table::
   :header-rows: 1

   * - figure, top
     - run 11
     - run 15
     - run 18
   * - setup slack, SS (ps)
     - +107.2
     - +42.5
     - +70.6
   * - hold slack, FF (ps)
     - +6.3
     - +8.4
     - +6.1
   * - clock latency / skew of the top's registers (ps)
     - 378.2 / 30.6
     - 383.5 / 29.2
     - 384.1 / 33.3
   * - clock slew, TT (ps)
     - 32.4
     - 
     - 34.9
   * - utilisation, as sign-off counts it
     - 71.4%
     - 
     - 76.0% (core without the reorder column)
   * - static IR drop, worst rail
     - 1.95%
     - 40.6%
     - 1.03%
   * - power with four partitions (mW)
     - 237.9
     - 238.2
     - 238.1
   * - router violations
     - 0
     - 0
     - 0
   * - DRC markers beyond a stock block's
     - 3,380
     - not run
     - 0
   * - ``equiv`` and ``rtl``
     - open, ``u_solver0/scan_in``
     - open, ``u_solver0/scan_in``
     - pass

The earlier flat figures come from the flow's own extraction at routing (:doc:`routing`) and from the own checks on the layouts of runs 10 and 11, which measured insertion and skew as run 19 does. Run 19 is the first flat run on sign-off's extraction of both levels.

.. list-table::
   :header-rows: 1

   * - figure, flat
     - routing, flow's extraction
     - layouts of runs 10 and 11
     - run 19
   * - setup slack, SS (ps)
     - +28.9
     - 
     - +30.5
   * - hold slack, FF (ps)
     - +13.2
     - 
     - +9.7
   * - hold slack, SS (ps)
     - 
     - 
     - +17.4
   * - latest clock arrival, SS (ps)
     - 394.8
     - 422.8
     - 437.3
   * - latest clock arrival, FF (ps)
     - 230.6
     - 
     - 280.6
   * - clock skew, SS (ps)
     - 56.8
     - 51.8
     - 84.2 (estimate)
   * - clock skew, FF (ps)
     - 28.5
     - 36.0
     - 65.8 (estimate)
   * - hold buffers, share of standard-cell area
     - 
     - 5.0%
     - 4.59%
   * - SLVT share of cells
     - 
     - 1.0%
     - 0.58%
   * - static IR drop, partition plus top, ``VDD`` / ``VSS``
     - 
     - 2.39% / 2.24%
     - 1.46% / 1.13%

Not run or sampled
------------------

- DRC ran on a fifth of each level's windows, 341 of 1,705 at the top and 53 of 264 in the partition, and ``--seed`` draws others. The memories have no layout, so DRC and LVS took them as their LEF pins.
- The kit has no LVS deck. Metal and vias were traced to the cells' pins and no device was extracted, and at the top the partitions were traced to their pins only.
- Power and IR drop rest on the abstract SRAM models, which draw only what their Liberty and the configuration state, and are estimates. At the top each partition counts with the 51.97 mW of run 17. Activity comes from a run without cell delays, so glitch power is left out.
- One set of RC rules serves the slow and the fast corner, so both levels' wire capacitance is the same at SS, TT and FF (117.0 pF at the top).
- Every path through an SRAM, and every clock arrival at an SRAM's clock pin, rests on its one typical view derated by 10% and is an estimate.
- ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the eight scan outputs out. In the partition, 1,005 of 17,139 compare points of ``rtl`` rest on 20,000 random cycles instead of a proof.
- Crossings were not searched in mode ``shift``.
