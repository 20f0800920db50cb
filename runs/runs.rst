Runs
====

One row per run that reached a stage worth keeping. Timing is at SS (0.63 V, 100 C) with 5% derates, 30 ps setup and 10 ps hold uncertainty, ideal clocks and placement parasitics, scan flops and clock gates in place. Hold before the clock tree is shown for completeness only. Overflow is that of a global route of the placed database. Area is that of all instances, macros and taps included, and utilisation is that area over the core, as sign-off counts it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2), utilisation
     - record
   * - 1
     - ``mud_top``
     - pin access of the reorder macros at R90
     - not timed
     - not timed
     - not timed
     - not run
     - 1046 pins without access
     - 
     - 
     - :doc:`top_reorder_pin_access`
   * - 2
     - ``mud_solver``
     - synthesis at ``LANES`` = 2, 3, 4
     - 2, 1, 2 (estimate)
     - 
     - 
     - 
     - 
     - 30,017, 36,321, 35,664
     - 
     - :doc:`partition_lanes`
   * - 3
     - ``mud_solver``
     - checks of the placed partition and equivalence, on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`placement_checks`
   * - 4
     - ``mud_solver``
     - detailed placement
     - +46.2
     - 0
     - -2.5
     - 0
     - not run
     - 32,621
     - 12,535, 53%
     - :doc:`first_placement`
   * - 5
     - ``mud_top``
     - detailed placement, reorder macros upright, then a trial route
     - +76.7
     - 0
     - +16.1
     - 0
     - 0 (trial route)
     - 34,665
     - 109,266, 70% (partitions as macros)
     - :doc:`first_placement`
