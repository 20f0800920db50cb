Top supply grid
===============

Run 15 read 40.6% of static drop on ``VDD`` and 5.7% on ``VSS`` at the top, on the grid that joined M6 to M7, M7 to M8 and M8 to M9 one pair at a time with 0.544 um M7 straps every 40 um::

   fail drop/VDD: 40.561 % (at most 2), 284 mV at u_reorder.u_rob_bank1.u_macro (527.155, 173.904)
   fail drop/VSS: 5.7309 % (at most 2), 40.1 mV at u_solver1 (186.768, 107.84)

Cause
-----

The grid's own connections were counted on the power-stage database before anything was changed. The detector draws about 340 mA on each rail (238 mW at 0.7 V), 74 mA in each partition and 18 mA in each reorder macro, and all of it enters through the M9 pins.

.. list-table::
   :header-rows: 1

   * - item, for each net
     - run 15 grid
     - new grid
   * - M7 straps
     - 13, 40 um apart
     - 54, 10 um apart
   * - M7 straps over the reorder column (x 510.53 to 543.78)
     - none of ``VDD``, one of ``VSS``
     - three of each
   * - M8 straps
     - 7 to 8, 40 um apart
     - 49 to 50, 6 um apart
   * - M9 straps (the pins)
     - 13 to 14, 40 um apart, none of ``VDD`` over the column
     - 13 to 14, 40 um apart, one of each over the column
   * - M6 to M7 via arrays
     - 526 (``VDD``), 519 (``VSS``)
     - 1,844, 1,843
   * - M7 to M8 via arrays
     - 109, 121
     - 2,646, 2,700
   * - M8 to M9 via arrays
     - 91, 112
     - 637, 700

No ``VDD`` strap on M7 or M9 crossed the reorder column, so the macros' grids had no ``VDD`` connection to the mesh above, and both macros drew their current along the band's M6 straps into their own at the column's west edge (18.3 mA in the last segment). That is the 284 mV at ``u_rob_bank1``. Under the partitions, a 0.544 um M7 strap has 0.74 ohm/um and was joined to M8 only every 40 um, where the M8 straps crossed it. A strap carrying a partition's share over that span drops about 17 mV, which is the 40 mV on ``VSS`` at ``u_solver1`` once the M8 straps, which spread the current of each M9 strap over 40 um, are counted too.

Fix
---

The M7 straps stand 10 um apart for each net, so each partition meets about twelve of each net and each reorder macro three. M8 and M9 carry no signals, so the M8 straps were made dense (1.6 um every 6 um for each net) and every point of an M7 strap lies within 3 um of an M8 strap of its net. The M9 pins keep the 40 um bump pitch and were offset by 10 um so that one strap of each net crosses the reorder column. The cut pitches that keep V6, V7 and V8 apart are unchanged.

A drop estimate by the router on the power-stage database, with only the partitions and the reorder macros drawing their power of run 15, was used to choose between these changes: the M7 change alone left 2.2% at the reorder macros, the M9 offset 1.7% at ``u_solver0``, and the dense M8 0.86%.

Result
------

Sign-off's ``ir`` check on the routed top (run 16, with ``--only ir,grid,slack,clocks,electrical``)::

   VDD  Worstcase IR drop: 5.83e-03 V   Percentage drop  : 0.83 %   Maximum current    : 1.12e-03 A
   VSS  Worstcase IR drop: 4.87e-03 V   Percentage drop  : 0.70 %   Maximum current    : 7.91e-04 A

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - static drop, ``VDD``
     - 40.56%
     - 0.83%
   * - static drop, ``VSS``
     - 5.73%
     - 0.70%
   * - largest current in one grid segment
     - 18.3 mA
     - 1.12 mA
   * - setup slack, SS (ps)
     - +42.5
     - +85.8
   * - hold slack, FF (ps)
     - +8.4
     - +8.6

The largest segment current fell from 18.3 mA, on an M6 strap entering the lower reorder macro at its west edge, to 1.1 mA. The kit gives no current density limit for its metals, so electromigration is not judged. DRC of the new grid on the whole top is judged by the whole sign-off run of the final layout.

Final layout
------------

On the final layout (run 18, and the release run 20 on the same GDS) the drop reads 1.03% on ``VDD`` and 0.70% on ``VSS``, and the largest currents by layer are:

.. list-table::
   :header-rows: 1

   * - layer
     - largest current in one segment (mA)
     - strap width (um)
     - current density (mA/um)
   * - M6, a partition's supply pin
     - 2.08
     - 0.288
     - 7.2
   * - M7
     - 1.50
     - 0.544
     - 2.8
   * - M8
     - 1.43
     - 1.6
     - 0.9
   * - M5, over a reorder macro
     - 0.24
     - 0.12
     - 2.0

The largest M6 currents flow where the partitions' own grids take their current, near each partition's middle. Power and drop rest on the abstract memory models and are estimates.
