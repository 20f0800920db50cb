Sign-off of the top
===================

The routed top, on the partition's routed views, was taken through one whole sign-off (``signoff run signoff/mud_top.toml``). Timing, clocks, electrical rules, routing, IR drop and the bench passed. Two DRC rules failed in the supply grid, and three checks remain open for reasons outside the layout.

Failures
--------

::

   fail rule/M7.W.2: 217 of 'Max. horizontal width of M7 : 640nm' at (206.73, 228.80) in mud_top ...
   fail rule/V6.S.1-2-3: 3163 of 'Min. spacing between V6 : 45nm' at (206.25, 228.92) in mud_top ...

The grid joined the M6 straps straight to the M9 straps, and the via stack left 1.6 um M7 pads and V6 cuts too close together. ``flow/mud_top/pdn.tcl`` now lays 0.544 um M7 straps under the M9 straps and joins M6 to M7, M7 to M8 and M8 to M9 one pair at a time, with cut pitches of 0.078, 0.078 and 0.114 um. The platform's DRC deck, run by hand on three 20 um windows of the new GDS (band, partition and reorder column), found neither rule. Its remaining markers lay on the windows' cut edges or were rules that stock blocks break too. The whole-die DRC of sign-off was not repeated on the new grid.

The other open items:

- ``rtl`` and ``equiv``: the eight ``u_solver0/scan_in`` pins differ from the RTL, because the top's own scan segment is stitched ahead of the partitions, as the plan has it, while the RTL ties them to ``scan_in``. This needs either an entry for those pins in the top's sign-off configuration or chains that run through the partitions first.
- ``levels``: the partition's own run says FAIL, on the pending rows that no longer have a fault under them and on its ``gatesim`` check.
- ``record``: no row for the top in ``runs/signoff.csv`` yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
   * - setup slack, SS (ps)
     - +107.2
   * - hold slack, FF (ps)
     - +6.3
   * - clock latency of the top's registers, SS (ps)
     - 378.2
   * - clock skew, top registers (ps)
     - 30.6
   * - clock slew, TT (ps)
     - 32.4
   * - utilisation (partitions as macros)
     - 71.4%
   * - static IR drop
     - 1.95% (at most 2%)
   * - power with four partitions (mW)
     - 237.9
   * - router violations
     - 0
   * - DRC markers beyond a stock block's
     - 3,380 (two rules, since mended)
   * - bench throughput (M RE/s)
     - 39.4

After the grid change the flow's own extraction gave +87.4 ps of setup and +9.8 ps of hold at the top, with no router violation. That layout has not been through sign-off.

Second run, on the new grid
---------------------------

The top was rebuilt on the resized partition (run 13) and its new grid, and run through sign-off without ``drc`` and ``mutants`` (run 15, ``--only`` every other check but ``lock`` and ``coverage``). Timing, clocks, electrical rules, routing, LVS, gate-level runs and the bench passed. The static drop failed::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 40.561 % (at most 2), 284 mV at u_reorder.u_rob_bank1.u_macro (527.155, 173.904)
           fail drop/VSS: 5.7309 % (at most 2), 40.1 mV at u_solver1 (186.768, 107.84)

The first run, on the grid that joined M6 straight to M9, read 1.95%. The new grid reaches M6 only through 0.544 um M7 straps at a 40 um pitch, and joins M7 to M8 only where they cross on that 40 um grid, so current from the M9 straps passes few cuts. The worst VDD point lies on the lower reorder macro, whose macro grid ends at M7 and which no M7 strap may cross. The cause is not confirmed by a further run. A denser M7 strap pattern over the band and the reorder column, with the M7 to M8 connection checked cut by cut, is the next change to try.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 15
   * - setup slack, SS (ps)
     - +107.2
     - +42.5
   * - hold slack, FF (ps)
     - +6.3
     - +8.4
   * - clock latency / skew of the top's registers (ps)
     - 378.2 / 30.6
     - 383.5 / 29.2
   * - static IR drop, VDD
     - 1.95%
     - 40.6%
   * - power with four partitions (mW)
     - 237.9
     - 238.2
   * - router violations
     - 0
     - 0
   * - DRC markers beyond a stock block's
     - 3,380
     - not run

``levels`` now finds the partition's passing run on the same GDS, so its pending row has nothing under it. ``equiv`` and ``rtl`` stay open on the eight ``u_solver0/scan_in`` pins, as before.

The grid was then redesigned with denser M7 and M8 straps and M9 pins offset over the reorder column (see :doc:`top_grid`), and the top was rebuilt on it with its scan chains through the partitions first. Its whole sign-off on that layout, run 18, is recorded in :doc:`final_signoff`.
