Timing correlation
==================

The worst end points of each level's sign-off run were timed again in two contexts on the same netlists and parasitics: in a session of that level, read as sign-off reads it, and in the flat design, read as the flat timing check reads it. Run 23 did so on release 1.0's sign-off runs (run 20), before any change, and ``make check-correlation``, one of the own checks of ``make signoff``, repeats it on every later pair of sign-off runs.

The lists hold, for each level in modes ``func`` and ``shift``, sign-off's 20 worst setup end points at SS and its 20 worst hold end points at SS and at FF, the three worst at the memories, and the ten worst of the flat check, 300 in all. Sign-off's ``timing/MODE/CORNER/sta.tsv`` holds the slack of every end point and gives the 20 worst. Its ``setup.rpt`` and ``hold.rpt`` show only the five worst paths.

``scripts/correlate.tcl`` times one context at one mode and corner. A level session reads the libraries that sign-off's own script for that mode and corner lists, among them sign-off's rewritten SEQ libraries, then the level's final netlist, sign-off's SPEF before and after the constraints, and at the top the partition's view. It counts the port budgets from the register that sign-off's run took as reference. A flat session reads both netlists, the stock libraries and each partition's SPEF under its instance, as ``scripts/flat_timing.tcl`` does, and takes the worst of the four copies for a partition end point. Each line gives the slack, the clock arrivals at the launching and capturing clock pins, the data delay, the reconvergence credit and the derates, measured as the ratio of each part to the same path timed with every derate at 1. ``scripts/correlate.py`` joins the lines with sign-off's figures and fails on a missing end point, an unparsed line or a difference over 2 ps that no cause explains.

Results
-------

The level sessions reproduce sign-off within 1.5 ps on 266 of the 300 end points. The other 34 are 24 outputs and 10 paths through gates with joint inputs (see below). Inside the partitions the flat design gives the partition's own slack to 0.05 ps on all 118 end points. The differences lie at the ports and at the partition boundary.

.. list-table::
   :header-rows: 1

   * - end points
     - count
     - sign-off
     - level
     - flat, before
     - flat, after
     - cause
   * - partition, func, setup SS
     - 20
     - +30.9
     - +30.5
     - +30.5
     - +30.5
     - none over 2 ps
   * - partition, func, hold SS / FF
     - 40
     - +24.7 / +11.6
     - +24.6 / +11.7
     - +24.6 / +11.7
     - +24.6 / +11.7
     - none over 2 ps
   * - partition, writes into context memories, setup SS (estimates)
     - 3
     - +80.4
     - +77.0
     - +77.0
     - +77.0
     - joint inputs
   * - top, ingress entries, hold SS
     - 20
     - +24.8
     - +24.7
     - +17.4
     - +24.1
     - port budget reference
   * - top, ingress entries, hold FF
     - 20
     - +6.1
     - +6.1
     - +17.4
     - +6.2
     - port budget reference
   * - top, ``out_ready`` into the egress, setup SS
     - 3
     - +100.6
     - +100.5
     - +106.3
     - +100.0
     - port budget reference
   * - top, ``out_data`` outputs, setup SS
     - 5
     - +124.3
     - +75.3
     - +67.9
     - +74.7
     - output budgets in sign-off, port budget reference
   * - top, ``u_solver0/scan_in`` pins, setup SS (func / shift)
     - 9
     - +128.8 / +5518.4
     - +128.8 / +5518.5
     - +146.0 / +5534.6
     - +139.7 / +5528.3
     - partition views, port budget reference
   * - top, SINR merge ``partial`` to ``merge_sum``, hold FF
     - 2
     - +26.6
     - +9.9
     - +9.9
     - +9.9
     - joint inputs
   * - top, scan hops of the flat list, hold FF
     - 8
     - +9.6
     - +9.7
     - +9.7
     - +9.7
     - none over 2 ps
   * - top, reorder memories, setup SS / hold FF (estimates)
     - 6
     - +226.4 / +30.9
     - +226.4 / +30.9
     - +226.4 / +30.9
     - +226.4 / +30.9
     - none over 2 ps
   * - partition, ``res_*`` outputs, setup SS shift
     - 12
     - +5644.7
     - +5614.4
     - +9402.5
     - +9402.5
     - output budgets in sign-off, partition port budgets

Figures are the worst of each group in ps. The level column is the level session with release 1.0's views. "Before" is the flat design read as release 1.0's flat check read it, "after" as the mended check reads it. With the partition views written on sign-off's extraction the level session gives +140.3 and +5528.8 ps at the ``scan_in`` pins.

Port budget reference of the flat check
---------------------------------------

The constraints count the port budgets from the register nearest the mean clock arrival (``at_mean_arrival``). In the top's own run the partitions are blocks, so the mean is taken over the top's 11,677 registers. In the flat check the same procedure also saw the 21,064 partition registers, and it chose before the parasitics were read. At FF it took a register inside ``u_solver0``, 11.3 ps later than the top's reference, so every ingress hold read 11.3 ps better and the top's worst hold (+6.1 ps) did not show among the flat check's ten worst. At SS it took a top register 7.4 ps early. The launching clock of ``in_mf_data[149]`` at FF::

   level  210.0737 ^ u_result_chain.capture[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   flat   221.4074 ^ u_solver0/u_lanes.acc_layers[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

With sign-off's own reference register the flat design meets the level run on every port end point. Reading the parasitics first alone still leaves -9.4 ps at SS and +2.5 ps at FF. The fix counts the budgets over the top's own registers and reads the parasitics before the constraints. Its flat check then gives the top's own worst hold at FF::

   PASS  hold/func/FF  6.2 ps, in_mf_data[149] to u_mf_ingress.g_entry[2].value[149]$_DFF_P_/D
   PASS  hold/func/SS  24.1 ps, in_gram_data[61] to u_gram_ingress.g_entry[2].value[61]$_DFF_P_/D

The register it picks is not sign-off's (``skid_payload[191]`` against ``skid_payload[54]`` at SS, whose mean arrivals differ by 0.015 ps), so ingress hold stays 0.6 ps below the level run and ``scan_out[0]``, whose reconvergence credit depends on the shared clock path, 4.6 ps above it.

Partition views
---------------

``flow/abstract.tcl`` wrote the partition views on the router's own extraction, which holds 67.3 pF of wire in the partition against 62.5 pF in sign-off's (the top: 125.9 against 117.0 pF). At the ``u_solver0/scan_in`` pins the view's setup was up to 11.5 ps pessimistic against the partition's netlist. A view written on sign-off's SPEF meets the flat figure within 0.25 ps there. Over all 5,468 end points at the partition pins in mode ``func``:

.. list-table::
   :header-rows: 1

   * - boundary end points
     - flat - top's run, router's extraction
     - flat - top's run, sign-off's extraction
   * - into the partitions, setup SS
     - -0.3 to +20.5
     - -0.2 to +4.8
   * - out of the partitions, setup SS
     - 0.0 to +11.3
     - +0.2 to +4.7
   * - into the partitions, hold SS / FF
     - -15.6 / -7.2 at worst
     - -5.1 / -4.0 at worst
   * - out of the partitions, hold SS / FF
     - -8.8 / -4.6 at worst
     - -4.4 / -3.0 at worst

The old views were optimistic for hold by up to 15.6 ps, on boundary paths whose flat hold is at least +30.5 ps. The rest, under 5.1 ps, comes from the view's own tables: at ``res_data[144]`` the view drives the top's wire with a 140.6 ps slew, where the netlist's output buffer reaches the next buffer with 122.4 ps. Setting the kit's via resistances in the router's extraction changed nothing. OpenROAD's extraction of the partition's final DEF with the platform's layer and via values gives sign-off's SPEF byte for byte, so the fix extracts the partition so and writes the views on that file (``flow/extract.tcl``). Views written so are identical to those of the experiment.

Output budgets in sign-off
--------------------------

Sign-off times an output budget with the clock of its reference register on the data's own side, late for setup and early for hold, and without reconvergence credit. The partition's own report of ``res_tag[7]`` in mode ``shift`` at SS, where the register's mean arrival is 227.1 ps::

                    0.0376    0.0016   10.2478 ^ u_update.r_new[57]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0300   10.2178   clock uncertainty
                              0.0000   10.2178   clock reconvergence pessimism
                             -4.0000    6.2178   output external delay

The level run takes the early arrival and the credit, as for a capturing register, and reads 30.3 ps less::

            31.7868    1.1748 10206.5283 ^ u_update.r_new[57]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                     -30.0000 10176.5283   clock uncertainty
                      11.1770 10187.7053   clock reconvergence pessimism
                    -4000.0000 6187.7053   output external delay
                             5614.4160   slack (MET)

Timed so, every output of the top reads 12 to 49 ps less and every partition output 17 to 30 ps less. All stay positive: the top's worst output setup at SS is +75.3 ps (sign-off +124.3) and its worst output hold at FF +35.5 ps at ``stat_burst_error`` (sign-off +63.4); the partition's are +123.0 ps (+153.3) and +38.7 ps (+55.5). This is the sign-off command's, so it stands in ``signoff/pending`` under ``mud_top:slack:output_*`` and ``mud_solver:slack:output_*`` with a reason that starts with ``tool:``. The flat check times the top's outputs as the level run does, and the partition's outputs through their real paths into the top.

Joint inputs
------------

The router's timer gives a gate whose inputs switch together a correction that sign-off's timer lacks. On the full adder of the SINR merge it takes the B to SN arc at FF below zero, which is the known difference of the *Closure sign-off* record (``u_sinr.merge_sum[5]`` at +26.6 ps in the top's run, +9.9 ps flat). The level run shows it too, so it does not come from the flat context. OpenROAD's timer on sign-off's inputs, against the flat run::

   sign-off   1    0.6045   11.6331   12.2082  256.3753 v _39306_/SN (FAx1_ASAP7_75t_R)
   flat            0.6045    8.5397   -3.7008  240.5016 v _39306_/SN (FAx1_ASAP7_75t_R)

On the late side it adds 3.7 ps to an AO32 gate with one signal on two inputs (``port_ready`` in mode ``shift``) and about 3.5 ps to the writes into the context memories. With the correction off, the level run meets sign-off within 0.5 ps on every end point but the outputs, and the flat design's worst figures move by 0.4 ps at most. Neither timer is at fault here. The flat check's lower figure remains the one to hold against.

Partition port budgets
----------------------

The partition's own run times its ports against its budgets. The flat design times the real paths through the top instead, so these rows differ by up to 3,972 ps and need no mending. With the budgets of release 1.3, 4,000 ps each way in mode ``shift``, one budget was not met by its real path. The top's scan inputs reached ``u_solver0`` about 220 ps after the partition's 4,000 ps allowed, because the top's own port takes 4,000 ps outside as well, with 5,528 ps of slack left. The same budgets gave a scan hop between two partitions, which has no register, 8,000 ps outside the two partitions in a 10 ns cycle.

The shift-budget trial on release 1.3's layouts (run 83) measured every scan path across the partition pins in the flat design and derived the partition's shift budgets again (*Timing constraints*, section Scan hops). Inputs now take 5,000 ps outside and outputs 6,000 ps, both with a minimum of 0. The flat check holds each scan pin and each hop to them (``scripts/scan_budgets.tcl``), and with the old budgets it fails four items at SS::

   FAIL  scan_budget_setup/shift/SS/u_solver0/scan_in  4205.9 ps after u_solver0's mean arrival (367.4 ps) at u_solver0/scan_in[4], at most 4000.0, data from scan_in
   FAIL  scan_hop_setup/shift/SS/u_solver0-u_solver1  output 4000 and input 4000 ps outside, 8000.0 in all, at least 10259.0: period 10000, wire 250.3, skew 8.7 (chain 3)

The other two are the hops from ``u_solver1`` and ``u_solver2``. The trial reads the late arrival at the first cells inside ``u_solver0``, counted from that instance's own mean, which gives 205.9 ps over the top's 4,000 ps on release 1.3 against about 220 ps above.

The partition's timing was signed off again on its release 1.3 layout with the new SDC (``signoff run signoff/mud_solver.eco.toml --only timing``). All eight timing checks passed. Only setup in mode ``shift`` moved, at the ports and by exactly the change of budget. The final DEF, database and GDS of the partition are unchanged, byte for byte, since no layout stage reads the shift SDC.

.. list-table:: Shift-budget trial on release 1.3's layouts, run 83 (ps)
   :header-rows: 1

   * - figure
     - 4,000 / 4,000
     - 5,000 / 6,000
   * - flat, ``u_solver0`` scan inputs, late arrival at SS against the input budget
     - 4205.9 / 4000, fails
     - 4205.9 / 5000
   * - flat, worst hop (``u_solver0`` to ``u_solver1``), need against the two budgets at SS
     - 10,259.0 / 8000, fails
     - 10,259.0 / 11,000
   * - flat, least early wire and skew at FF, against minimums of 0
     - 35.0
     - 35.0
   * - partition sign-off, setup ``shift`` at SS, ``res_tag[8]``
     - +5638.1
     - +3638.1
   * - partition sign-off, setup ``shift`` at SS from an input, ``rst_n``
     - +5699.3
     - +4699.3
   * - partition sign-off, setup ``shift`` at FF
     - +5790.8
     - +3790.8
   * - partition sign-off, hold ``shift`` at SS / FF
     - +32.9 / +11.2
     - +32.9 / +11.2
   * - partition sign-off, hold ``shift`` at FF from ``scan_in[0]``
     - +12.0
     - +12.0
   * - partition sign-off, setup and hold ``func`` at SS / FF
     - +30.4, +32.9 / +285.2, +11.2
     - +30.4, +32.9 / +285.2, +11.2

The old column's sign-off figures are those of release 1.3's own run, the new column's those of the trial's timing run. ``make check-correlation`` on the trial's partition run and release 1.3's top run passes, with 83 of its 279 end points more than 2 ps from sign-off and each explained by a cause. The partition's scan inputs read 803.6 to 832.8 ps more flat than in its own run (worst +4722.5 ps at SS), the room that the new input budget leaves the top's wire. The top's constraints and layout are unchanged, so its sign-off was not run again. Its timing views of the partition are written from the partition's SDC of mode ``func`` and are unchanged too. The hand-off copy of the partition's shift SDC will be written again from the new file at the next build.

Candidates without effect
-------------------------

.. list-table::
   :header-rows: 1

   * - candidate
     - experiment
     - effect
   * - load of a partition's clock pin on the top's tree
     - clock arrivals at every top register and partition clock pin, top's run against flat
     - 0.5 to 0.7 ps earlier at the four partition pins in the flat design, 0.00 ps at every top register
   * - reconvergence credit on a deeper common path
     - partition end points, flat against the partition's run
     - 16 to 20 ps more credit in the flat design, which the 118 to 164 ps of derated top tree ahead of the partition cancels, 0.0 ps in slack
   * - sign-off's rewritten SEQ libraries
     - flat design with them in place of the stock ones
     - 0.0 ps on 264 end points; they lack only the condition on the clock gate's falling arc
   * - derates
     - every path timed again with all derates at 1
     - the same ratios in both contexts, 1.05 late and 0.95 early, and 1.10 and 0.90 at the memories
   * - memory views (estimates)
     - the three worst paths at the memories of each list
     - level and flat equal within 0.2 ps; the 3.5 ps against sign-off is the joint-input correction

Fixes
-----

The flat check now counts the port budgets from the top's own registers and reads the parasitics before the constraints (``scripts/flat_timing.tcl``). The partition's timing views, the top's timing view and the hand-off SPEF are written from OpenROAD's extraction of each final layout (``flow/extract.tcl``), which gives sign-off's parasitics. The output budgets stand in ``signoff/pending`` under ``mud_top:slack:output_*`` and ``mud_solver:slack:output_*``, with reasons that start with ``tool:`` and quote the report lines of release 1.1. The mended flat check ran on a copy against release 1.0's sign-off runs:

.. list-table::
   :header-rows: 1

   * - flat check item
     - before
     - after
   * - setup/func/SS
     - +30.5
     - +30.5
   * - hold/func/SS
     - +17.4, ``in_gram_data[61]``
     - +24.1, ``in_gram_data[61]``
   * - hold/func/FF
     - +9.7, ``u_result_chain.stage_payload[112]``
     - +6.2, ``in_mf_data[149]``
   * - setup/shift/SS
     - +5534.6
     - +5528.3
   * - insertion and skew
     - unchanged
     - unchanged

Release 1.1
-----------

Run 38 repeated the correlation on release 1.1's sign-off runs 36 and 37 with the mended flat check, as ``make check-correlation`` does within ``make signoff``. Its lists hold 286 end points. On its first pass (run 34, on the top of run 31) seven end points, and on run 38 four more, differed by over 2 ps with no cause in ``runs/correlation_causes.tsv``. All eleven are setup paths through full-adder chains and gates with joint inputs, plus one hold path into the egress read pointer. Timed again in the level session with the router's joint-input correction off, they met sign-off within 0.22 ps, so the joint-input row now names them too, and the table passes.

.. list-table:: Run 38, worst slack of each group in ps, and the causes of the differences over 2 ps
   :header-rows: 1

   * - level, check
     - end points
     - sign-off
     - flat
     - over 2 ps
     - causes
   * - partition, setup SS
     - 52
     - +36.4
     - +31.8
     - 30
     - joint inputs (4), output budgets in sign-off (20), partition port budgets (26)
   * - partition, hold SS
     - 46
     - +30.8
     - +35.9
     - 38
     - partition port budgets
   * - partition, hold FF
     - 46
     - +3.9
     - +13.5
     - 40
     - partition port budgets
   * - top, setup SS
     - 46
     - +112.0
     - +109.4
     - 15
     - output budgets in sign-off (11), joint inputs (4)
   * - top, hold SS
     - 48
     - +27.2
     - +27.4
     - 2
     - joint inputs
   * - top, hold FF
     - 48
     - +4.8
     - +4.4
     - 2
     - joint inputs

The partition's worst hold at FF, +3.9 ps in its own run, lies at its input ports against the port budget. In the flat design the same flops are fed from the top's registers through real paths and read +13.5 ps or more. Every other end point of a partition reads within 0.1 ps in both contexts, and every other end point of the top within 1 ps of the top's own run. The flat check of run 38 gives setup +31.8 ps at SS, hold +27.4 ps at SS and +4.4 ps at FF, at ``in_mf_data[242]``.

Not checked
-----------

- Only setup and hold were compared. Pulse width, minimum period, clock gating checks and the TT corner were not.
- The boundary sweep over all 5,468 end points at the partition pins and the sweep of every output were made on release 1.0 in mode ``func`` and the level context only. The lists of ``make check-correlation`` cover about 300 end points.
- Which timer is right about joint inputs was not settled. No SPICE run of the adder was made.
- Every figure of a path at a memory rests on its typical view derated by 10% and is an estimate.
- The shift-budget trial ran the partition's timing sign-off at SS, TT and FF and the flat check in mode ``shift`` at SS and FF. The top's sign-off and the hand-off were not run again, and the scan pins were not measured flat at TT.
