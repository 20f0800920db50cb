Pin access of the turned reorder macros
=======================================

The plan placed the two ``fakeram7_256x256`` reorder macros in the top's band turned by 90 degrees (84 um along the band, 33.25 um deep), and the design review asked for a trial route of their pins at the first top floorplan (finding R13). The trial was run on the first placed top (``make trial-route``, ``flow/mud_top/trial_route.tcl``), with the macros at R90 and pins facing south into the band. That top held a development stand-in for its own logic and the partition, with the real ports and macros.

Result
------

The router's pin access step found no access point on any of the 1046 pins of the two macros and stopped before global routing. The log lines are kept in ``tools/excerpts/reorder_pin_access.txt``.

A second trial moved both macros by 18 nm and 14 nm so that every pin centre lay on an M5 track and on an M4 track. The count did not change.

Cause
-----

The pins are 24 nm squares on M4 at the macro's edge, inside the macro's M4 obstruction, which covers the whole outline. Upright, a pin is reached by an M4 wire that leaves the macro along the pin. Turned, M4 runs along the edge, so the only way in is a via from M5. The kit's only M4 to M5 via (VIA45) has an M4 enclosure of 46 by 24 nm, wider than the pin along the edge, so every landing overlaps the obstruction on both sides. The router uses only the kit's vias, so no position or track offset can help. The same holds at R270.

Fix
---

The reorder macros stand upright (R0, pins facing west) in a column at the east edge of the top, from the north edge down, and the partitions keep their row along the south edge. The column is 33.25 um wide and lies 12 um east of ``u_solver3``. This widens the top, and at 1.8:1 the band grows with it.

.. list-table::
   :header-rows: 1

   * - figure
     - turned macros in the band (plan)
     - upright macros in an east column
   * - top core (um), for the partition of 111.24 x 211.68 um
     - 483.8 x 268.7
     - 529.0 x 294.0
   * - band height (um)
     - 54.9
     - 80.2
   * - reorder pins without access
     - 1046
     - 0
   * - channel between ``u_solver3`` and the column (um)
     - none
     - 12

The egress pins stay on the east edge within the band, on M6 only, since M4 beside the column is the macros' obstruction. The macros' supply bars are reached by M5 straps as inside a partition. This changes the floorplan of the plan (Floorplan and Budgets sections: band height, position of the reorder macros) and needs the plan's review.

A full trial route of the top with the upright column then left one spacing fault on M4, at the top pin of the lower macro against the obstruction of the upper one, which abutted it. With the two macros 2.16 um apart the trial route ended with no violation.

Not checked
-----------

The trial route ran on placed, untimed wiring: no clock tree, no repair after routing, and no check against sign-off's rules beyond the router's own.
