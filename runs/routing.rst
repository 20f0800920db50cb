Routing, ECO round and views of both levels
===========================================

Both levels were taken from their placement through the clock tree, global routing with repair, detailed routing and the ECO round to GDS (``make gds abstract``), the partition first and the top on the partition's routed views. Every stage writes its database and DEF. The partition signal routes use M2 to M6, the top's M2 to M7, and the partition's abstract blocks M1 to M6 over each instance, so the top crosses the partitions on M7 alone. Timing below is at SS for setup and FF for hold, with 5% derates and the constraints as read after the tree.

Flow
----

``flow/route.tcl`` routes globally, then repairs setup and hold on the global routes in two rounds, each inside an incremental global route, and judges the result before going on. Any overflow stops the global route, and a setup slack under -20 ps or a hold slack under -5 ps at either corner stops the stage. Decap and filler cells of all three threshold voltages fill the rows ahead of detailed routing, so that the router sees their metal. ``flow/eco.tcl`` then extracts the routed database and, where setup, hold, slew, capacitance or fanout still fail, repairs them in one incremental round and routes the changes. It writes the final database, DEF, netlist and SPEF. ``flow/abstract.tcl`` writes the partition's LEF and one timing view per corner, each in a session with that corner alone and from a copy of the constraints without the set_driving_cell lines. ``flow/gds.py`` streams the DEF with the platform's layer map and replaces every cell by its GDS. The memories have no layout and stay empty cells, which sign-off takes as their LEF pins. At the top the partition's own GDS fills the ``mud_solver`` cell.

A first global route of the partition after an RTL change stopped at the gate, with -53.6 ps of setup slack at SS and +38.4 ps of hold (``tools/excerpts/route_gate.txt``). The worst path ran from ``u_sequencer.tok_valid[8]`` to the address of ``u_context.u_ctx_r.u_macro``, and 351 ps of it was one HB1 hold cell driving the route to the macro pin. Hold repair on the first global routes had put a weak delay cell in front of a net that the second global route made longer. Repair on the global routes now runs in two rounds, each closed by an incremental route, and the same path then met timing.

The ECO round found slew faults that only the extracted routes showed: in the partition three hold cells driving long nets (up to 479.6 ps against 320 ps), and at the top the ``res_tag`` pins of ``u_solver0`` and the result chain's capture registers behind them (up to 392.8 ps). One round cleared all of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_solver``
     - ``mud_top``
   * - setup slack after placement, ideal clocks (ps)
     - +32.4
     - +108.6
   * - setup slack after the tree, SS (ps)
     - +27.8
     - +38.2
   * - setup and hold slack on the global routes (ps)
     - +24.9, +13.1
     - +39.0, +12.6
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - setup slack, extracted, before the ECO round (ps)
     - +28.9
     - +64.0
   * - hold slack at FF, extracted, before the ECO round (ps)
     - +13.8
     - +3.2
   * - slew faults before the ECO round
     - 3
     - 10
   * - setup slack after the ECO round (ps)
     - +28.9
     - +64.1
   * - hold slack at FF after the ECO round (ps)
     - +13.8
     - +13.2
   * - HB cell area, share of the level's cells
     - 174.1 um2, 3.2%
     - 826.0 um2, 11.3%
   * - run time, RTL to GDS and views, 8 threads
     - 1.5 min
     - 1.9 min

Flat timing of the top with its four partitions, each from its own final netlist and extraction, gave +28.9 ps of setup at SS and +13.2 ps of hold at FF. The insertion from the ``clk`` pin ran from 338.0 to 394.8 ps at SS and from 202.1 to 230.6 ps at FF over all 32,763 register and memory clock pins, a spread of 56.8 and 28.5 ps.

Not checked
-----------

These figures come from the flow's own extraction, not sign-off's. Every path through a memory rests on its typical view, derated by 10%, and is an estimate.
