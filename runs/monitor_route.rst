Monitor nets through the top's abstract (runs 95 and 96)
========================================================

Release 1.4 keeps the top's signal wiring off M5 to M7 over the monitor keep-out and in a corridor from it to the north edge (``runs/monitor_corridor.rst``). Its free tracks had been counted in the abstract, but no net had been routed through it. A hand-off check now does that on the written abstract, and the router's 33 uncounted reports of supply straps at blockages in the top's layout are listed and compared with the final DEF and GDS.

Trial route
-----------

The test design (``tests/cases/monitor_route/monitor_route.def``) places ``mud_top`` from its abstract at the origin of a die 4.8 um taller than the top. It has 16 nets, each from an M4 pin inside the keep-out to an M5 pin on the die's north edge. The inner pins are 0.192 um long on M4 tracks, in a 4 x 4 grid at x 173, 179, 185 and 191 um and y 249.996 to 267.996 um. The readout pins stand above the corridor, 0.144 um apart from x 189.084 um. ``scripts/check_monitor_route.tcl`` routes them on M2 to M7 with global and detailed routing, then requires an empty violation report and every net's pins joined by its wires and vias. ``make handoff`` runs it on ``build/handoff/mud_top.lef``.

On release 1.4's abstract (run 95, ``build/handoff/work/monitor_route``) every net routed with no violation, and every net left the keep-out by the corridor. Fifteen climb to M5 in the keep-out and run north on it, and one on M7. A count over the routed DEF found no segment inside the top's outline but outside the keep-out and the corridor. On release 1.3's abstract global routing ended with congestion, because no track crosses the edge of the keep-out's hole on any layer. The router's lines are in ``tools/excerpts/monitor_route.txt``.

.. list-table:: The trial on both abstracts (run 95)
   :header-rows: 1

   * - figure
     - release 1.3 (run 74's abstract)
     - release 1.4 (run 86's abstract)
   * - global route
     - failed with congestion, 896 gcell edges short of tracks on M3
     - 16 nets routed, 0 overflow
   * - detailed route
     - not reached
     - 0 violations
   * - nets joined to both pins
     - not reached
     - 16 of 16
   * - wire
     - 
     - 908 um (104 um on M4, 732 um on M5, 33 um on M6, 38 um on M7) and 36 vias
   * - corridor tracks used
     - 
     - x 189.084 to 191.244 um, 15 on M5 and 1 on M7
   * - verdict
     - ``MONITOR ROUTE FAIL``
     - ``MONITOR ROUTE PASS``

Both runs went through ``make build/handoff/work/monitor_route.ok`` with the release's LEF copied to ``build/handoff/mud_top.lef`` and kept from being rebuilt (``make -o``). Routing took under a second. The check was also seen to fail on a damaged route. When ``sense[0]``'s M4 run to the corridor was cut from the routed DEF and one violation was put into the report, it printed ``FAIL violations  1`` and ``FAIL nets  15 of 16 nets join their pins, open: sense[0]``.

The 33 reports
--------------

Every routing stage of the top (route, ECO round, metal-only stage) ends with 0 violations and a warning that 33 violations of supply wiring at blockages are not counted. They appeared with the monitor's obstructions in release 1.4. ``make supply-markers`` lists them with the router's own check on run 86's ``mud_top/final.odb`` (run 96) and compares each box with ``final.def`` and ``final.gds``.

The power stage draws the grid first and then adds the obstructions on M5 to M7 over the keep-out and the corridor, because the grid generator would cut its straps at an obstruction. Every strap that crosses the keep-out or the corridor therefore lies under an obstruction, and the router's check reports each one as a short between the supply net and the obstruction: 12 M5, 6 M6 and 5 M7 straps over the keep-out, and 8 M6 straps across the corridor. The other two reports are spacing between a wide strap and the corridor's edge. The power stage puts that edge at the layer's minimum spacing from the nearest strap (0.024 um on M5, 0.032 um on M7), while the spacing table asks 0.072 um beside metal wider than the minimum, and the straps are 0.12 um wide on M5 and 0.544 um on M7.

None is an overlap of metal. In every box the final DEF holds metal of the strap's own net alone, the GDS holds the same metal as the DEF within 0.072 um of the box, each short's box is covered by its strap, and both spacing gaps are empty. An obstruction is not written to the GDS, which is why sign-off's DRC of run 86 found nothing there. The spacing reports leave the corridor usable: its outer free tracks in the abstract (M5 from 188.844 um, M7 up to 191.888 um) lie 0.092 um and 0.080 um from the wide straps, so a wire on any counted track keeps the 0.072 um.

.. list-table:: The 33 uncounted reports of the top's final layout (run 96), in the router's order
   :header-rows: 1

   * - 
     - report
     - layer
     - box (um)
     - objects
     - place
     - metal overlap
   * - 1
     - spacing
     - M5
     - 188.740 270.620 188.764 301.073
     - ``VDD`` strap, obstruction
     - corridor edge
     - no
   * - 2
     - spacing
     - M7
     - 191.952 270.620 191.984 298.448
     - ``VDD`` strap, obstruction
     - corridor edge
     - no
   * - 3
     - short
     - M6
     - 169.372 245.936 194.372 246.224
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 4
     - short
     - M6
     - 169.372 246.320 194.372 246.608
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 5
     - short
     - M6
     - 169.372 254.576 194.372 254.864
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 6
     - short
     - M6
     - 169.372 254.960 194.372 255.248
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 7
     - short
     - M6
     - 169.372 263.216 194.372 263.504
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 8
     - short
     - M6
     - 169.372 263.600 194.372 263.888
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 9
     - short
     - M5
     - 171.148 245.620 171.268 270.620
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 10
     - short
     - M5
     - 171.340 245.620 171.460 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 11
     - short
     - M7
     - 171.984 245.620 172.528 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 12
     - short
     - M5
     - 175.468 245.620 175.588 270.620
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 13
     - short
     - M5
     - 175.660 245.620 175.780 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 14
     - short
     - M7
     - 176.984 245.620 177.528 270.620
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 15
     - short
     - M5
     - 179.788 245.620 179.908 270.620
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 16
     - short
     - M5
     - 179.980 245.620 180.100 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 17
     - short
     - M7
     - 181.984 245.620 182.528 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 18
     - short
     - M5
     - 184.108 245.620 184.228 270.620
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 19
     - short
     - M5
     - 184.300 245.620 184.420 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 20
     - short
     - M7
     - 186.984 245.620 187.528 270.620
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 21
     - short
     - M5
     - 188.428 245.620 188.548 270.620
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 22
     - short
     - M5
     - 188.620 245.620 188.740 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 23
     - short
     - M6
     - 188.764 271.856 191.952 272.144
     - ``VSS`` strap, obstruction
     - corridor
     - no
   * - 24
     - short
     - M6
     - 188.764 272.240 191.952 272.528
     - ``VDD`` strap, obstruction
     - corridor
     - no
   * - 25
     - short
     - M6
     - 188.764 280.496 191.952 280.784
     - ``VSS`` strap, obstruction
     - corridor
     - no
   * - 26
     - short
     - M6
     - 188.764 280.880 191.952 281.168
     - ``VDD`` strap, obstruction
     - corridor
     - no
   * - 27
     - short
     - M6
     - 188.764 289.136 191.952 289.424
     - ``VSS`` strap, obstruction
     - corridor
     - no
   * - 28
     - short
     - M6
     - 188.764 289.520 191.952 289.808
     - ``VDD`` strap, obstruction
     - corridor
     - no
   * - 29
     - short
     - M6
     - 188.764 297.776 191.952 298.064
     - ``VSS`` strap, obstruction
     - corridor
     - no
   * - 30
     - short
     - M6
     - 188.764 298.160 191.952 298.448
     - ``VDD`` strap, obstruction
     - corridor
     - no
   * - 31
     - short
     - M7
     - 191.984 245.620 192.528 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no
   * - 32
     - short
     - M5
     - 192.748 245.620 192.868 270.620
     - ``VSS`` strap, obstruction
     - keep-out
     - no
   * - 33
     - short
     - M5
     - 192.940 245.620 193.060 270.620
     - ``VDD`` strap, obstruction
     - keep-out
     - no

The comparison was seen to fail on two made-up reports, a short box across both the ``VSS`` and the ``VDD`` M5 strap at x 171.148 to 171.460 um and a spacing gap that takes in the ``VDD`` strap at x 188.620 um. It named ``VDD,VSS`` and ``VDD`` metal in the boxes and printed ``SUPPLY MARKERS FAIL``.

Not checked
-----------

The trial routes plain pins, not the monitor's cells, and no net was joined to the M5 supply pins in the keep-out. Its result was checked by the router alone, and neither timed nor checked for DRC in a GDS. Sixteen nets were routed, against 65 free M5 tracks. ``make handoff`` was not run as a whole on a fresh build, only its two monitor rules on the copied abstracts. The 33 reports were listed on the final layout only. The routing stage and the ECO round report the same count and the same first report, but their databases were not listed one by one.
