The monitor corridor (runs 81 and 82)
=====================================

Up to release 1.3 the top's abstract opened M1 to M4 over the 25 x 25 um monitor keep-out and blocked every layer everywhere else, M5 and above over the keep-out included. The rows were cut there, so the hole had no rails, and no supply pin was offered in it. The monitor could be placed, but its readout nets met the top's obstruction at the hole's edge on M1 to M4 and found everything blocked above M4, and its supply had no way in.

The fix
-------

The power stage of the top now keeps the top's signal wiring off M5, M6 and M7 over the keep-out and in a corridor from the keep-out's north edge to the die's north edge (*Architecture and floorplan*, section Monitor corridor). It places the corridor in the widest window over the keep-out that no M5 or M7 strap runs along, from the straps that it has just drawn, and stops when a layer would hold fewer than 16 free tracks. The obstructions go in after the grid, since the grid generator cuts its straps at an obstruction. The abstract writer opens both areas on the layers that the layout keeps clear, puts the straps that cross them back as obstructions, and adds the M5 straps over the keep-out to the ``VDD`` and ``VSS`` pins. The power stage's log reads::

   monitor corridor 188.764 to 191.952 um, 3.188 um wide, north of 270.620 um; tracks M5 65, M6 448, M7 49

.. list-table:: Corridor and keep-out in the abstract
   :header-rows: 1

   * - layer
     - over the keep-out (169.372 to 194.372, 245.62 to 270.62 um)
     - corridor (188.764 to 191.952, 270.62 to 302.4 um)
   * - M1 to M4
     - open
     - blocked; the top's cells below it are wired there
   * - M5
     - open, six ``VDD`` and six ``VSS`` strap pieces offered as pins
     - open, 65 tracks free from the keep-out's south edge to the die's edge
   * - M6
     - open, three strap pairs blocked across it
     - open, four strap pairs blocked across it, 448 tracks free between them
   * - M7
     - open, five straps blocked
     - open, 49 tracks free from end to end
   * - M8, M9, implants
     - blocked; implants open over the keep-out alone
     - blocked

Two checks hold the fix. An item of the floorplan check, which CI runs on the placed top, requires M5 to M7 blocked over the keep-out and a corridor of at least 16 M7 tracks on each of them to the north edge. A check of the written abstract, run by ``make handoff``, finds the keep-out as the area open on M1, counts the M5 and M7 tracks free from the keep-out's south edge to the die's north edge and the M6 tracks free across both areas, requires every other layer blocked outside them, and requires M5 pins of ``VDD`` and ``VSS`` inside the keep-out. Both fail on release 1.3's views: the floorplan check names M5 to M7 open over the keep-out with no corridor, and the abstract check finds 0 free tracks on M5 and M7 and no supply pin in the keep-out.

The new base layout
-------------------

The top was taken through placement, the clock tree and routing again on the new power stage (run 81). Its placement and route differ throughout the band, since the router now detours around the keep-out on M5 to M7 as well. The detailed route ends with 0 violations, and reports 33 shorts of supply wiring at blockages, the first on M5, which it does not count; they appeared with the new obstructions, which overlap the straps that cross the keep-out and the corridor. Sign-off's DRC reads the GDS, which holds no obstructions.

Release 1.3's 14 top edits name the pins of the routed netlist, which the new layout keeps, so the metal-only stage applied them to the new base. The flat bounds check then compared the new base with its edited layout (run 82) and found every bound held: the worst setup at SS unchanged at 30.333 ps in mode ``func``, 75 end points fallen by more than 5 ps with the least left 212.5 ps, and the worst hold at FF 5.880 ps in both layouts, with no end point below it. The edits therefore stay. Hold of the new base is lower at FF than release 1.3's base, 5.88 against 7.75 ps on the flow's extraction, at the write data of the reorder macros (``u_result_chain.stage_payload[808]`` to ``u_rob_bank0`` ``wd_in[13]``), whose figure rests on the SRAM's typical view.

.. list-table:: Top, release 1.3 (run 74) against the layout with the corridor (run 81, sign-off timing; run 82, flat)
   :header-rows: 1

   * - figure
     - release 1.3
     - with the corridor
   * - flow, setup at SS after the metal-only stage
     - +68.0 ps
     - +82.9 ps
   * - flow, hold at FF and SS
     - +9.0 and +15.4 ps
     - +9.1 and +30.2 ps
   * - top sign-off, setup at SS, ``func``
     - +74.7 ps, ``u_sinr.high_sum[0]`` to ``product[30]``
     - +91.1 ps, ``u_sinr.merge_sum[1]`` to ``low_sum[15]``
   * - top sign-off, hold at FF
     - +7.8 ps
     - +5.9 ps, ``stage_payload[808]`` to ``u_rob_bank0`` ``wd_in[13]`` (estimate)
   * - top sign-off, hold at SS
     - +16.9 ps
     - +26.1 ps
   * - flat, setup at SS
     - +30.3 ps
     - +30.3 ps, in ``u_solver3``
   * - flat, hold at SS and FF
     - +16.1 and +7.9 ps
     - +27.3 and +5.9 ps (estimate at FF; +6.7 ps clear of the memories, at ``in_mf_data[139]``)
   * - flat, insertion at SS and FF
     - 425.1 and 262.2 ps
     - 433.1 ps at ``u_rob_bank1`` (estimate) and 269.0 ps
   * - flat, skew at SS and FF
     - 87.3 and 60.1 ps (estimates)
     - 85.3 and 58.0 ps (estimates)

Every figure meets its limit and the +5 ps hold goal at each level and flat, in both modes. The top's worst setup path is still in the SINR merge, whose registers were placed anew. Its worst hold at SS lies at the Gram ingress registers in both layouts (``in_gram_data[21]`` in release 1.3, ``in_gram_data[0]`` now) and rose by 9.2 ps with their new placement; that rise was not traced further. The release's own runs repeat these figures (*Releases*, section Release 1.4).

Hold buffers and the new clock tree
-----------------------------------

The new layout's clock tree reaches the top's flops about 9 ps later at SS on average (latest arrivals, flat check) and the reorder macros 83 ps later, so the macros are now clocked after the result chain that writes them. ``make signoff`` of the working build (run 85, the same figures as the release's run 86) counted 1,154 hold buffers at the top against 843 in release 1.3 (run 74), 3,910 flat against 3,599, 0.94% of the standard-cell area against 0.84%. Counted by the end point that each chain of hold repair's buffers feeds, the rise lies at the reorder macros' write data and at the ingress registers:

.. list-table:: Clock arrivals (latest, SS, flat check) and hold repair's buffers at the top, run 74 against run 85
   :header-rows: 1

   * - group
     - mean arrival, release 1.3 (ps)
     - mean arrival, release 1.4 (ps)
     - hold buffers, release 1.3
     - hold buffers, release 1.4
   * - the top's flops
     - 398.4
     - 407.8
     - 749 in all
     - 1,098 in all
   * - ``u_rob_bank0`` and ``u_rob_bank1`` clock pins, and their write data
     - 349.0 and 349.9
     - 432.1 and 433.1
     - 0
     - 152
   * - ``u_mf_ingress`` registers
     - 393.4
     - 407.8
     - 112 at entry 0
     - 261 at entry 0
   * - ``u_gram_ingress`` registers
     - 397.8
     - 410.1
     - 27
     - 108

The ingress registers are held from the mean clock arrival by the port budgets' minimum of 0, so a register clocked later than before needs more delay on its input. Other end points needed fewer buffers. The workload power of the top's hold cells rose from 0.028 to 0.051 mW (estimate), and the detector's total stayed at 237.72 mW. Why the tree now clocks the reorder macros late was not traced; both their clock pins lie at the top of the channel between them, as before.

Not checked
-----------

The 33 shorts at blockages were not listed one by one, since the router's listing command is not part of the flow. The corridor's free tracks were counted in the abstract and in the power stage, and no trial route of a monitor net through it was made. Both were done later (``runs/monitor_route.rst``).
