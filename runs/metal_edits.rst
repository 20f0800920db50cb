The metal-only stage's first edits (runs 65 to 67 and 74)
=========================================================

The bounds of a metal-only change were restated (*Architecture and floorplan*, section Bounds): against the base layout, the worst setup slack at SS in each mode falls by 2 ps at most, an end point whose setup at SS falls by more than 5 ps keeps at least 200 ps, and the worst hold slack at SS and at FF in each mode does not fall, at each level's own sign-off, in the flat check and, on the flow's extraction, in the stage itself. Under them the stage made its first edits: ten loads in the partition and fourteen delay cells at the top, all on spares, with nothing but wires and vias changed. The first eleven at the top were released in a first cut of release 1.3 (run 67). Its flat check read 0.2 ps less hold at FF than the base, so that cut was withdrawn, and three more edits at the top mended the reading (run 74, section The flat check's own reading).

The base figures are those of the main branch's base layouts, which the release's own build rebuilds from the same scripts (``base.def`` of the top has SHA-256 35a7768c5dee in every build of this record). Run 65 signed off the timing of both bases in a clean checkout of commit 4b97241, whose edit lists were empty (``signoff run signoff/NAME.toml --only timing``, 36 items at each level, SIGNOFF PARTIAL as ``--only`` gives). Run 66 is ``make signoff`` on the working build with the edits, the uncommitted change of the flat bounds check below included, and run 67 the same from a clean checkout of the release (see *Releases*). Figures from sign-off are compared with ``scripts/signoff_delta.py``, which reads the two runs' end point tables; the flat figures are those of the flat bounds check (``check-eco-bounds``), which times both pairs of layouts on the flow's extraction.

The partition
-------------

The partition's ten worst hold end points at FF in its own sign-off are all port registers in its north rows (``u_ports``), at +7.3 to +11.5 ps. Each is fed by one path, from an input pin through the port buffer, and keeps only 224 to 243 ps of setup at SS. A delay cell in series took 96 ps of setup for 38 ps of hold in the attempt recorded in *Spare cells and the metal-only stage*, so each is raised by a load alone: the input of an unused spare on the register's data net, with the spare's output left open. ``beat_data[113]`` has a group close by, whose single load added too little wire, and takes two.

.. list-table:: The partition's edits, sign-off (runs 65 and 66) and the flow's extraction (ps)
   :header-rows: 1

   * - end point (``u_ports.``)
     - edit, spare
     - hold FF, sign-off
     - hold SS, sign-off
     - setup SS, sign-off
     - hold FF / setup SS, flow
   * - ``beat_data[113]``
     - load buf ``spare_33_buf0`` and inv ``spare_33_inv0`` on ``_34728_``
     - 7.3 to 11.2
     - 42.0 to 49.7
     - 242.8 to 230.5
     - 8.2 to 12.5 / 241.6 to 229.0
   * - ``mf_word[92]``
     - load hb1 ``spare_25_hb11`` on ``_10611_``
     - 8.2 to 16.6
     - 41.1 to 54.6
     - 230.9 to 212.4
     - 8.9 to 18.6 / 228.4 to 208.1
   * - ``mf_word[28]``
     - load hb1 ``spare_25_hb10`` on ``_10546_``
     - 8.8 to 13.6
     - 39.7 to 52.5
     - 230.5 to 214.1
     - 9.4 to 15.1 / 227.8 to 210.0
   * - ``mf_word[139]``
     - load hb1 ``spare_30_hb11`` on ``_10658_``
     - 10.5 to 15.0
     - 42.5 to 54.6
     - 227.6 to 211.0
     - 10.7 to 15.8 / 226.5 to 209.3
   * - ``mf_word[13]``
     - load hb1 ``spare_26_hb10`` on ``_10531_``
     - 10.7 to 15.9
     - 47.6 to 61.5
     - 231.8 to 214.2
     - 12.5 to 18.1 / 226.4 to 208.5
   * - ``mf_word[231]``
     - load hb1 ``spare_30_hb10`` on ``_10750_``
     - 10.8 to 15.7
     - 45.8 to 54.3
     - 224.8 to 214.0
     - 12.8 to 18.4 / 219.4 to 207.9
   * - ``mf_word[26]``
     - load hb2 ``spare_25_hb21`` on ``_10544_``
     - 10.9 to 16.2
     - 40.7 to 54.6
     - 231.0 to 211.8
     - 11.8 to 17.7 / 228.2 to 207.8
   * - ``mf_word[62]``
     - load hb2 ``spare_30_hb21`` on ``_10581_``
     - 11.2 to 14.6
     - 50.4 to 58.1
     - 230.4 to 220.3
     - 12.2 to 16.4 / 226.9 to 216.1
   * - ``mf_word[223]``
     - load hb2 ``spare_25_hb20`` on ``_10742_``
     - 11.3 to 18.5
     - 40.0 to 52.0
     - 238.1 to 222.2
     - 11.0 to 19.2 / 237.8 to 220.3
   * - ``mf_word[48]``
     - load hb2 ``spare_30_hb20`` on ``_10567_``
     - 11.5 to 15.5
     - 44.0 to 52.1
     - 228.2 to 217.5
     - 13.0 to 18.0 / 222.8 to 211.0

Every one of the ten rose by 3.4 to 8.4 ps at FF, for 10.1 to 19.2 ps of setup at SS, and the least setup left is 211.0 ps. The figures are the same in mode ``shift``. In the flat check the same registers of ``u_solver0``, whose inputs there come from the top's registers and not from the budgets, rose from +68.6 to +84.8 ps to +73.7 to +89.1 ps at FF and kept 445.4 ps of setup at SS or more.

.. list-table:: The partition's bounds at its own sign-off (runs 65 and 66)
   :header-rows: 1

   * - figure
     - ``func``
     - ``shift``
   * - worst setup at SS (ps)
     - +30.4 to +30.4
     - +5638.2 to +5638.1
   * - setup end points fallen by more than 5 ps, below 200 ps after
     - the ten edited, none
     - the ten edited, none
   * - worst hold at SS (ps)
     - +32.9 to +32.9
     - +32.9 to +32.9
   * - worst hold at FF (ps), end points below the base's worst
     - +7.3 to +11.2, none
     - +7.3 to +11.2, none

Two unedited port registers, ``mf_word[156]`` and ``beat_data[127]``, fell from +11.5 to +11.2 ps at FF. Sign-off counts the port budgets from the register nearest the mean clock arrival, and at FF that is ``u_lanes.window[107]`` for the base and ``u_update.x_new[50]`` for the edited layout, whose early arrival is 0.3 ps later. They stay 3.9 ps above the base's worst.

The top
-------

The flat check's ten worst hold end points at FF in the base all lie in the top, at +7.7 to +8.8 ps on the flow's extraction: seven ingress registers, the SINR merge ``u_sinr.merge_sum[30]`` and two scan inputs (``u_sinr_fifo.g_entry[4].value[51]/SI``, ``u_decoder.map_high[82]/SI``). The ingress registers of one port bit, one in each of three entries, share the bit's input buffer, and keep 336 to 390 ps of setup at SS. Each such bit is delayed by a spare HB1xp67 or HB2xp67 in series with its input buffer's input, so that all three entries move together; a delay on one entry's pin alone had rerouted the port net and brought the data earlier to the next entry (*Design review*, row H9). The merge and the two scan inputs get a delay cell in series with their own pin.

An eleventh edit delays ``in_gram_data[27]``, whose ``g_entry[2].value[27]`` is the top's worst hold at SS in its own sign-off (+13.8 ps). Without it, sign-off's port budget reference at SS moved from ``u_gram_ingress.g_entry[1].value[85]`` to ``u_result_chain.capture[354]``, whose early clock is 0.5 ps earlier, and that end point fell to +13.25 ps.

.. list-table:: The top's edits, sign-off (runs 65 and 66) and the flat bounds check (run 66) (ps)
   :header-rows: 1

   * - end point
     - edit, spare
     - hold FF, sign-off
     - setup SS, sign-off
     - hold FF, flat
     - setup SS, flat
   * - ``u_sinr.merge_sum[30]/D``
     - buffer at the pin, hb1 ``spare_26_hb10``
     - 34.3 to 63.2
     - 636.9 to 538.1
     - 7.7 to 37.0
     - 604.1 to 504.0
   * - ``u_gram_ingress.g_entry[2].value[118]/D``
     - buffer at ``input21/A``, hb1 ``spare_60_hb10``
     - 6.6 to 32.3
     - 377.8 to 309.8
     - 7.8 to 33.5
     - 377.1 to 309.7
   * - ``u_sinr_fifo.g_entry[4].value[51]/SI``
     - buffer at the pin, hb1 ``spare_58_hb11``
     - 7.9 to 27.4
     - 814.1 to 764.6
     - 7.9 to 27.4
     - 814.1 to 764.5
   * - ``u_gram_ingress.g_entry[2].value[99]/D``
     - buffer at ``input127/A``, hb1 ``spare_40_hb10``
     - 6.8 to 32.2
     - 376.6 to 310.3
     - 8.0 to 33.3
     - 376.0 to 310.2
   * - ``u_mf_ingress.g_entry[0].value[104]/D``
     - buffer at ``input136/A``, hb1 ``spare_20_hb10``
     - 7.3 to 29.6
     - 355.3 to 295.6
     - 8.4 to 30.7
     - 354.7 to 295.5
   * - ``u_mf_ingress.g_entry[2].value[81]/D``
     - buffer at ``input366/A``, hb1 ``spare_20_hb11``
     - 7.4 to 34.6
     - 373.2 to 301.0
     - 8.4 to 35.7
     - 372.5 to 300.9
   * - ``u_mf_ingress.g_entry[2].value[89]/D``
     - buffer at ``input374/A``, hb2 ``spare_20_hb20``
     - 7.4 to 43.6
     - 373.5 to 286.5
     - 8.5 to 44.7
     - 372.8 to 286.4
   * - ``u_mf_ingress.g_entry[0].value[92]/D``
     - buffer at ``input378/A``, hb2 ``spare_20_hb21``
     - 7.5 to 42.1
     - 375.2 to 292.4
     - 8.6 to 43.2
     - 374.6 to 292.3
   * - ``u_decoder.map_high[82]/SI``
     - buffer at the pin, hb1 ``spare_24_hb10``
     - 8.7 to 33.5
     - 809.0 to 745.7
     - 8.7 to 33.6
     - 809.1 to 745.8
   * - ``u_mf_ingress.g_entry[0].value[174]/D``
     - buffer at ``input213/A``, hb2 ``spare_40_hb20``
     - 7.7 to 42.1
     - 376.5 to 294.3
     - 8.8 to 43.2
     - 375.9 to 294.2
   * - ``u_gram_ingress.g_entry[2].value[27]/D``
     - buffer at ``input48/A``, hb2 ``spare_0_hb20``
     - 9.6 to 44.1 (SS: 13.8 to 88.9)
     - 389.5 to 306.6
     - 10.8 to 45.3
     - 389.0 to 306.4

All eleven rose by 19.5 to 36.2 ps at FF, in sign-off and in the flat check alike, for 49.5 to 98.8 ps of setup at SS, and the least setup left at an edited end point is 286.4 ps. The neighbour of row H9, ``u_gram_ingress.g_entry[1].value[99]``, now moves with its bit: +7.9 to +33.3 ps at FF in sign-off, +9.1 to +34.4 ps flat. Column ``hold FF, flat`` counts the port budgets from the base's reference register (see below). With the three edits added later (run 74), the router laid seven of these eleven edits' nets somewhat differently, and their end points moved by at most 1.1 ps of hold at FF and 2.8 ps of setup at SS against run 66; in run 74's flat bounds check the ten rose by 19.7 to 36.3 ps at FF. The table keeps run 66's figures.

.. list-table:: The top's bounds at its own sign-off (runs 65 and 66)
   :header-rows: 1

   * - figure
     - ``func``
     - ``shift``
   * - worst setup at SS (ps)
     - +75.0 to +74.7
     - +5555.5 to +5555.0
   * - setup end points fallen by more than 5 ps, below 200 ps after
     - 67, none; the least left 257.3 ps
     - 67, none
   * - worst hold at SS (ps)
     - +13.8 to +16.4
     - +13.8 to +16.4
   * - worst hold at FF (ps), end points below the base's worst
     - +6.6 to +7.7, none
     - +6.6 to +7.7, none

Of the 67 end points, 27 are the top's edited registers and the other entries of their bits; the least setup left, 257.3 ps, is at ``u_mf_ingress.g_entry[0].value[89]``, an entry of an edited bit (the first cut's record gave 286.5 ps, the least at an edited end point, in this table by mistake). The other 40 are the partition pins that the partition's edits load, ten pins in each of the four instances: the partition's timing view gives each a larger input setup, and the top's paths into them fell by 10.1 to 19.2 ps, to 362.1 ps or more. Worst setup fell 0.3 ps, on the same SINR carry chain from ``u_sinr.high_sum[0]`` to ``u_sinr.product[30]``, which no edit touches: in sign-off's report the load of ``_38552_/CON`` grew from 1.1841 to 1.1986 fF and the launch clock's leaf nets by 0.002 to 0.016 fF, where rerouted nets now run beside them, and the data arrives 0.3 ps later.

The flat check
--------------

The flat bounds check (run 66, and again in run 67) passed every item:

.. code-block:: text

   PASS  setup_worst/func  fell 0.000 ps, from 30.332 to 30.332 ps, at most 2
   PASS  setup_endpoints/func  fallen by more than 5 ps: 67 (the least left 257.262 ps), of them below 200 ps: 0
   PASS  hold/func/SS  worst 13.110 ps in the base, 16.233 ps final, 0 end points below the base's worst
   PASS  hold/func/FF  worst 7.747 ps in the base, 8.849 ps final, 0 end points below the base's worst
   PASS  hold/shift/FF  worst 7.760 ps in the base, 8.849 ps final, 0 end points below the base's worst
   ECO BOUNDS PASS

Its first run, on the working build before run 66, failed. It timed each pair with the flat check's own choice of port budget reference, the top register nearest the mean clock arrival, and that choice moved between the base and the edited layouts: at FF from ``u_result_chain.capture[590]`` to ``u_egress.g_entry[2].value[82]``, and at SS from ``u_gram_chain.g_tap[3].u_tap.payload[94]`` to ``u_decoder.out_payload[44]``, with the mean at 219.8 and 369.3 ps in both. The edited layouts timed once with each reference show what that alone does: every ingress register's hold at FF moves by 1.3 ps and every output's setup at SS by 12.8 ps, so the first run named 205 outputs ``out_data[*]`` that fell from +133.1 to +120.3 ps and three ingress registers that fell below the base's worst hold at FF, ``u_mf_ingress.g_entry[0].value[144]`` from +8.85 to +7.54 ps among them. The check now times the edited layouts against the base's reference register in each mode and corner.

The flat check proper, on sign-off's parasitics and with its own reference, read +30.3 ps of setup at SS as the base did, +16.8 ps of hold at SS (base +13.1), and +7.5 ps of hold at FF at ``u_mf_ingress.g_entry[0].value[144]`` (base +7.7 at ``u_sinr.merge_sum[30]``). That fall of 0.2 ps is the reference register's move above, not an edit's: on the flow's extraction and with the base's reference the same end point reads +8.85 ps in both layouts. But the bound on hold holds the flat check too, and a fall of 0.2 ps is a fall, so the first cut of release 1.3 did not meet it and was withdrawn. The rise at SS is the eleventh edit's, on ``in_gram_data[27]``, the base's worst there.

The flat check's own reading (run 74)
-------------------------------------

In the first cut, three end points read below the base's worst hold at FF in the flat check proper: ``u_mf_ingress.g_entry[0].value[144]`` (+7.5 ps), ``g_entry[1].value[181]`` (+7.6 ps) and ``g_entry[2].value[189]`` (+7.7 ps, under the base's 7.747). Each gets a spare HB1xp67 in series with its own data pin. The delay goes on the pin, not at the bit's input buffer as before, because the other entries of these bits read 8.0 ps or more and need no delay, and the HB1 spares near the west edge are taken. The stage took the nearest unused spares, in the groups at x = 37 and 61 um, y = 253 um, 12 to 15 um from the pins.

.. list-table:: The three added edits at the top, sign-off (runs 65 and 74) and the flat bounds check (run 74) (ps)
   :header-rows: 1

   * - end point (``u_mf_ingress.``)
     - edit, spare
     - hold FF, sign-off
     - hold SS, sign-off
     - setup SS, sign-off
     - hold FF, flat
     - setup SS, flat
   * - ``g_entry[0].value[144]/D``
     - buffer at the pin, hb1 ``spare_22_hb10``
     - 7.7 to 37.8
     - 34.6 to 94.8
     - 374.9 to 302.1
     - 8.8 to 39.1
     - 374.3 to 301.4
   * - ``g_entry[1].value[181]/D``
     - buffer at the pin, hb1 ``spare_21_hb11``
     - 7.8 to 30.6
     - 36.2 to 81.7
     - 370.9 to 320.0
     - 8.9 to 31.9
     - 370.2 to 319.3
   * - ``g_entry[2].value[189]/D``
     - buffer at the pin, hb1 ``spare_22_hb11``
     - 7.9 to 37.6
     - 34.8 to 93.8
     - 375.2 to 304.6
     - 9.0 to 38.9
     - 374.6 to 303.9

The three rose by 22.8 to 30.1 ps at FF in sign-off, for 50.9 to 72.8 ps of setup at SS, and keep 302.1 ps or more. The other entries of the three bits moved with the rerouted nets, as row H9 of *Design review* foresaw, and the stage's bound over every hold end point held them:

- ``value[144]``, entries 1 and 2: +1.7 ps at FF (8.1 to 9.9 and 9.6 to 11.3), 8.7 ps less setup (to 363.6 ps or more);
- ``value[181]``, entries 0 and 2: 1.7 and 1.8 ps less at FF (10.0 to 8.3 and 10.4 to 8.6), 6.3 ps more setup; the port net no longer runs to the edited entry's pin, and the data reaches the other two earlier. In the flat check they read 9.6 and 9.9 ps, against the base's worst of 7.7;
- ``value[189]``, entries 0 and 1, each behind a hold buffer of the base: +4.7 and +5.6 ps at FF, 12.4 and 14.5 ps less setup (to 324.3 ps).

.. list-table:: The top's bounds at its own sign-off, with all fourteen edits (runs 65 and 74)
   :header-rows: 1

   * - figure
     - ``func``
     - ``shift``
   * - worst setup at SS (ps)
     - +75.0 to +74.7
     - +5555.5 to +5555.6
   * - setup end points fallen by more than 5 ps, below 200 ps after
     - 74, none; the least left 257.5 ps
     - 74, none
   * - worst hold at SS (ps)
     - +13.8 to +16.9
     - +13.8 to +16.9
   * - worst hold at FF (ps), end points below the base's worst
     - +6.6 to +7.8, none
     - +6.6 to +7.8, none

The flat bounds check of run 74 passed every item; against the first cut, the worst hold at FF of the edited layouts rose from 8.849 to 8.990 ps and 74 setup end points fell by more than 5 ps, not 67, the least left 256.9 ps::

   PASS  setup_worst/func  fell 0.000 ps, from 30.332 to 30.332 ps, at most 2
   PASS  setup_endpoints/func  fallen by more than 5 ps: 74 (the least left 256.867 ps), of them below 200 ps: 0
   PASS  hold/func/SS  worst 13.110 ps in the base, 16.233 ps final, 0 end points below the base's worst
   PASS  hold/func/FF  worst 7.747 ps in the base, 8.990 ps final, 0 end points below the base's worst
   PASS  hold/shift/FF  worst 7.760 ps in the base, 8.990 ps final, 0 end points below the base's worst
   ECO BOUNDS PASS

The flat check proper now reads +7.9 ps of hold at FF, at ``in_mf_data[200]`` to ``u_mf_ingress.g_entry[2].value[200]``, above the base's +7.7, with +16.1 ps at SS and +30.3 ps of setup at SS. Its reference register moved again with these edits, at FF to ``u_result_chain.stage_payload[759]`` and at SS to ``u_decoder.map_high[20]``, the mean staying at 219.8 and 369.3 ps. The worst hold at SS stays at ``in_gram_data[21]`` to ``u_gram_ingress.g_entry[2].value[21]``, which no edit touches, and fell from +16.8 to +16.1 ps, 3.0 ps above the base; that fall was not traced beyond the reference's change. Between the base and the two cuts, the choice of the register nearest the mean moved the ports' hold at FF by up to 1.3 ps, so a later metal change should expect the flat check's port figures to move by that much without an edit on them.

The stage
---------

The stage judged the same bounds on the flow's extraction and passed. Its own lines at each level:

.. code-block:: text

   mud_solver  slow: worst setup 23.6 to 23.6, worst hold 33.7 to 33.7
   mud_solver  fast: worst setup 225.9 to 225.9, worst hold 8.2 to 11.1
   mud_solver  setup end points fallen by more than 5 ps: 10, of them below 200 ps: 0
   mud_top     slow: worst setup 68.4 to 68.0, worst hold 13.9 to 15.4
   mud_top     fast: worst setup 275.2 to 275.2, worst hold 9.0 to 9.0
   mud_top     setup end points fallen by more than 5 ps: 27, of them below 200 ps: 0

With the three added edits (run 74), the top's lines read the same at both corners and 34 fallen end points, none below 200 ps.

The top's stage sees 27 (34) fallen end points, not 67 (74), because the top's layout stages read the partition's views of its base layout, where the partition's loads do not show.

Sign-off's frozen comparison passed its seven items at both levels (ports, logic, clock tree, placement, base layers, pins, outline), and the base-layer check passed both pairs of GDS.

Other figures against the base
------------------------------

.. list-table:: Run 74 against the base (runs 64 and 65), with the first cut (run 67)
   :header-rows: 1

   * - figure
     - base
     - first cut
     - release
     - cause
   * - hold at FF: partition / top / flat (ps)
     - +7.3 / +6.6 / +7.7
     - +11.2 / +7.7 / +7.5
     - +11.2 / +7.8 / +7.9
     - the edits; flat, the reference register's moves and the three added edits
   * - hold at SS, flat (ps)
     - +13.1
     - +16.8
     - +16.1
     - the edit on ``in_gram_data[27]``; from the first cut, the reference register's move
   * - hold at SS, top's sign-off (ps)
     - +13.8
     - +16.4
     - +16.9
     - the edit on ``in_gram_data[27]``, the base's worst
   * - hold at TT, partition / top sign-off (ps)
     - +20.1 / +12.5
     - +21.8 / +13.9
     - +21.8 / +15.2
     - the worst end points at TT, ``u_ports.beat_data[113]`` and ``g_entry[2].value[27]``, are edited; the next worst lead now
   * - setup at SS: partition / top / flat (ps)
     - +30.4 / +75.0 / +30.3
     - +30.4 / +74.7 / +30.3
     - +30.4 / +74.7 / +30.3
     -
   * - hold buffers: partition / top / flat
     - 680 / 829 / 3,549 (0.83%)
     - 689 / 840 / 3,596 (0.84%)
     - 689 / 843 / 3,599 (0.84%)
     - used HB spares now count as hold buffers: 9 in each partition, 14 at the top
   * - unused spares flat
     - 3,840
     - 3,785
     - 3,782
     - 14 at the top and 11 in each partition used
   * - nets rerouted: partition / top (frozen comparison)
     - 
     - 16 / 29
     - 16 / 37
     - the edits' nets and the spares' tie nets
   * - top wire length (um)
     - 612,675
     - 612,990
     - 613,050
     - the rerouted nets
   * - workload power at TT (mW, estimate)
     - 237.72
     - 237.72
     - 237.72
     -
   * - insertion and skew at SS / FF, flat (ps)
     - 425.0 / 262.2 and 87.2 / 60.1
     - 425.1 / 262.2 and 87.3 / 60.1
     - 425.1 / 262.2 and 87.3 / 60.1
     - the tree is unchanged (frozen comparison, item clock tree); the 0.1 ps lies in the extracted parasitics and was not traced further

Not checked
-----------

- The partition's loads were judged on sign-off's timing and the flow's extraction. No circuit simulation was made of a spare's open output or of its input as a load.
- In the flat check only ``u_solver0``'s edited registers are printed; the other three instances are held by the bounds over every end point but not listed.
