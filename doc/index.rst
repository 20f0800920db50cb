Jungfrau-MUD documents
======================

Jungfrau-MUD is a conjugate-gradient MMSE-IRC uplink detector for one 50 MHz carrier, built in ASAP7 at 983.04 MHz. Its RTL is frozen at commit 1a005eb: a later change to it is made as an ECO, with its patch in ``eco/`` and a sign-off configuration of its own.

- `Interface and behaviour <interface.rst>`__: ports, streams, number formats, exact arithmetic, reset and resynchronization
- `Architecture and floorplan <plan.rst>`__: data flow, throughput, loop budget, partitions, floorplan, clock, scan, power and budgets
- `Partition micro-architecture <solver.rst>`__: units, pipeline, loop schedule and shared resources of ``mud_solver``
- `Top-level micro-architecture <top.rst>`__: units, recovery, tag space, SINR FIFO and reorder buffer of ``mud_top``
- `Timing constraints <constraints.rst>`__: clock, margins, modes and the port budgets of both levels
- `Solver accuracy <accuracy.rst>`__: the fixed-point solution against the exact MMSE solution
- `Integration notes <integration.rst>`__: port budgets, clock and reset, configuration, status flags and estimates for the chip team
- `Design review <design_review.rst>`__: faults found in the plan, their fixes and the test or run that covers each
- `Own checks <checks.rst>`__: the checks of the targets that sign-off does not measure, and how each was seen to fail
