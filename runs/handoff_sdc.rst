Hand-off constraints against sign-off's port slacks
===================================================

The top's constraints count every port budget from the register clock pin that sign-off's helper finds nearest the mean clock arrival (``at_mean_arrival``). The hand-off constraints name that pin instead, so that they read in any timer. Up to release 1.3 there was one hand-off file for each mode, written in a router session that loaded all three corners and its own extraction, and it named the pin nearest the mean at all three corners at once. Sign-off times each corner in a session of its own and takes the pin nearest that corner's mean. On release 1.3 the two choices differed at every corner:

.. list-table:: Port budget reference of the top, release 1.3 (sign-off run 74, both modes)
   :header-rows: 1

   * - corner
     - sign-off
     - mean arrival (ps)
     - hand-off file of release 1.3
   * - SS
     - ``u_result_chain.stage_payload[10]$_SDFF_PP0_/CLK``
     - 369.16
     - ``u_decoder.map_low[117]$_DFF_P_/CLK``
   * - TT
     - ``u_reorder.drop0[68]$_SDFFE_PP0P_/CLK``
     - 272.49
     - as above
   * - FF
     - ``u_egress.g_entry[1].value[13]$_DFF_P_/CLK``
     - 219.74
     - as above

The partition's hand-off file named ``u_update.u_scale_p.scaled[0][6]$_SDFF_PP0_/CLK`` in both modes, where its sign-off run took ``u_update.x_new[63]``, ``[67]`` and ``[50]`` at SS, TT and FF.

The trial
---------

The hand-off SDC trial on release 1.3's views (run 84) ran ``check-handoff-sdc`` of ``scripts/checks.mk`` on copies of release 1.3's build folder and of its sign-off of both levels (run 74). Sign-off gives per-port slacks only in ``timing/MODE/CORNER/sta.tsv``, which holds the worst slack of every end point with its start point. It lists all 336 outputs, but an input only where it starts some end point's worst path, and ``report.json`` holds the worst of each kind alone. The top was therefore timed a second time with its own constraints, sourcing the helper as they do, and that session had to give sign-off's slack at the 3,056 listed end points on port paths in each mode and corner before standing in for sign-off at every port. In OpenROAD it did so within 0.001 ps in each mode at SS, TT and FF, and took sign-off's register at each corner. In the router it took ``u_sinr_fifo.g_entry[5].value[68]`` at SS and missed the listed slacks by up to 50.2 ps at the outputs and 7.4 ps at register end points, the known differences of the router's timer in the *Timing correlation* record, so both sessions run in OpenROAD.

Release 1.3's hand-off files failed the comparison at TT::

   compare: FAIL  func.TT hold  737 ports, largest difference -2.321 ps at in_mf_data[89] (sign-off's constraints 72.300, hand-off 69.979)
   compare: FAIL  shift.TT hold  737 ports, largest difference -2.321 ps at in_mf_data[89] (sign-off's constraints 72.300, hand-off 69.979)

Every budget counts from the one pin, so each mode, corner and check moves every input by one amount and every output by the same amount the other way. The hand-off read the outputs' hold at TT 2.3 ps better than sign-off, and the inputs' 2.3 ps worse. The two modes differ by 0.001 ps at most.

Fix
---

``make handoff`` now writes one file for each mode and corner (``mud_top.func.slow.sdc`` to ``mud_top.shift.fast.sdc``, and the same six for the partition), each in a session of that corner alone on the extraction that sign-off makes of the final layout. Written in the router, the files named another register than sign-off at every corner and moved the top's ports by up to 1.65 ps in mode ``func``. They are therefore written in OpenROAD. There, with the stock SEQ libraries, mode ``shift`` of the top took other registers than sign-off at every corner, because sign-off reads the clock gates' falling arc without its condition on the enables. ``flow/handoff_sdc.tcl`` reads each SEQ library from a copy without that condition, and all twelve files then name sign-off's register of their level, mode and corner.

.. list-table:: Largest port slack difference of the hand-off files from sign-off, ps (the hand-off SDC trial on release 1.3's views, run 84)
   :header-rows: 1

   * - corner, check
     - one file per mode, ``func`` / ``shift``
     - one file per mode and corner
   * - SS setup
     - 0.239 / 0.239
     - 0.000
   * - SS hold
     - 1.566 / 1.566
     - 0.000
   * - TT setup
     - 1.498 / 1.499
     - 0.000
   * - TT hold
     - 2.321 / 2.321
     - 0.000
   * - FF setup
     - 1.236 / 1.237
     - 0.000
   * - FF hold
     - 0.308 / 0.308
     - 0.000

With the new files every port's setup and hold slack equals the own session's to the sixth decimal in each mode and corner, and the check passes::

   compare: PASS  func.TT hold  737 ports, largest difference +0.000 ps at in_gram_data[0] (sign-off's constraints 41.515, hand-off 41.515)
   compare: HANDOFF SDC PASS
 The reports and the table of every port are in ``build/checks/port_slacks`` of a run (``compare.log``, ``ports.tsv``).

Not checked
-----------

- The partition's hand-off files were only compared by the register they name, which is sign-off's at every mode and corner. Their port slacks were not timed, since the check times the top.
- The own session was held to sign-off at the end points that sign-off lists, not at each input's own worst path where that is not an end point's worst.
- Only setup and hold were compared. Recovery and removal at ``rst_n`` and the clock gating checks were not.
- The hand-off files were not timed in the router or another timer than OpenROAD, where the output budgets read up to 50 ps apart for reasons of the timer alone.
- ``make handoff`` as a whole and ``make signoff`` were not run. The twelve files were written through their own make rules, with the layouts and partition views held as they stood.
