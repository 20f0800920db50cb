First placement of both levels
==============================

Both levels were taken from the RTL through synthesis, floorplan, scan swap, power grid, global placement, scan stitching, timing-driven global placement, repair and detailed placement (``make place``), the partition first and the top on the partition's placed abstract. Both meet the stage target (WNS no worse than -51 ps) with margin. Timing is at SS with ideal clocks, so hold is not judged yet.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_solver``
     - ``mud_top``
   * - core (um)
     - 111.24 x 211.68 (1:1.90)
     - 529.04 x 294.03 (1.80:1)
   * - utilisation (cells, taps and macros over core)
     - 53%
     - 70%, partitions counted as macros
   * - cells after placement (no taps)
     - 32,621
     - 34,665
   * - scan chains
     - 8 of 606 to 607 flops
     - 8 of 1459 to 1460 top flops, then chain i of u_solver0 to u_solver3
   * - SLVT share
     - 2.0%
     - 0.1%
   * - global route overflow
     - 0
     - 0

The partition's core is sized from its netlist: standard cells grown by 15% for scan, repair and the clock tree, plus the macros, at 53%. The top's width follows from the four partitions, 10 um channels and the reorder column, and its height from 1.8:1, which leaves a band of 80 um above the partitions.

Output drivers of the partition
-------------------------------

The first top placement left twelve slew violations at the pins of ``u_solver0`` (``res_tag``) and at the result chain's capture registers::

   u_result_chain.capture[258]$_DFF_P_/D  320.00  347.92  -27.92 (VIOLATED)
   u_solver0/res_tag[2]                   320.00  346.78  -26.78 (VIOLATED)

The partition drove its outputs straight from small flops, sized for the 10 fF load of its constraints, and the top's repair cannot reach a driver inside the block. Each partition output now gets a BUFx4 in the partition (``buffer_ports`` in ``flow/mud_solver/place.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slew violations at the top
     - 12
     - 0
   * - partition WNS (ps)
     - +43.0
     - +46.4
   * - top WNS (ps)
     - +103.4
     - +54.3

The top's worst path after the change was a control path whose placement moved with the new abstract, the SINR FIFO's room test to the MF ingress (+54.3 ps, 18 levels and a 270 um wire across the band). In the final run below the same path has over 90 ps, so it depends on where the placer puts the FIFO. If it comes back late after the clock tree, the FIFO's room flag can be registered one cycle earlier in the RTL.

Macro stacks
------------

A trial route of the whole top (``make trial-route``) left one spacing fault on M4 at the top pin of the lower reorder macro, against the obstruction of the macro abutting it above. Macros in a column now stand 2.16 um apart, in the partition's two columns too. The trial route of the top then ended with no violation, in 17 s of detailed routing.

Remaining long paths
--------------------

The figures are those of the final run (``make ci-flow trial-route pictures``): partition WNS +46.2 ps, top WNS +76.7 ps, TNS 0 at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - slack (ps)
     - cause
   * - ``mud_solver``
     - ``u_lanes.vector[32]`` to ``u_lanes.g_lane[1].u_lane.real_real[23]``
     - +46.2
     - the 16 by 16 bit product of one lane in one stage, from the vector register that both lanes read
   * - ``mud_solver``
     - ``u_recip.u_divider.remainder[0]`` to ``u_recip.u_divider.remainder[11]``
     - +54.5
     - one step of the divider's remainder (subtract, compare, select) in each cycle
   * - ``mud_top``
     - ``u_solver3`` to ``scan_out[1]``
     - +76.7
     - the last flop of the partition's chain to the scan output in the middle of the north edge, some 250 um away, against the 40% budget of that port
   * - ``mud_top``
     - ``u_mf_ingress.read_select[1]`` to ``u_distributor.stat_resync``
     - +78.7
     - the resynchronization decision of the distributor, control logic over the band

Earlier runs of the partition, on slightly older RTL, had the norm(r) sum of squares (``u_update.square`` to ``u_update.rr``) and the product of fscale (``u_recip.scale_q_mantissa`` to ``u_update.u_scale_q.product``) at the top of the list, with 43 to 50 ps. All of these are single arithmetic operators per stage, as planned, and none needs an RTL change at this stage.

Not checked
-----------

Clock tree, hold, routing, parasitics from extraction, and the fast corner. The partition's abstract for the top is written from the placed partition with ideal clocks, so the top's paths into and out of the partitions are estimates.
