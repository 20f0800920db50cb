Clock trees of both levels
==========================

Each level builds its own tree from its ``clk`` pin (``flow/mud_solver/cts.tcl``, ``flow/mud_top/cts.tcl``). Clock wires are estimated on M5, where the tree is routed, and the tree uses LVT buffers (BUFx4 to BUFx16f) with a skew limit of 40 ps. The memories' clock pins are taken off the clock net while the tree is built and are then hung on the register tree (``flow/clock_sinks.tcl``). At the top the four partition clock pins are sinks of the same tree, and the tree builder balances the band's registers against the insertion that the partitions' timing views give. After the tree the constraints are read again with the tree marked as built, so that the port budgets count from the mean arrival, and setup and then hold are repaired with the HB delay cells freed. The tree's own buffers are set dont_touch before the repairs, which took the top's slack after the tree from +20.4 ps to +78.8 ps at SS, because setup repair had been resizing tree buffers.

Memory clock pins
-----------------

In the first version each memory clock pin was joined to the nearest leaf net of the register tree. Inside the partition this put the memories 30 to 40 ps after the registers. At the top the nearest leaf to both reorder macros was a net at the north-east corner of the band, at the end of a chain of single-fanout BUFx4 stages, 60 to 145 um from the pins. The two macro pins and their wire slowed that chain, and the egress registers on the same leaf became late with them. Flat timing of both levels at SS (mean of early and late arrival of the rising edge at every register and macro clock pin) gave::

   flat slow top_flop: 11677 pins, 368.0 to 460.5, mean 383.2
   flat slow top_macro: 2 pins, 465.2 to 487.4, mean 476.3
   flat slow solver_flop: 19424 pins, 345.2 to 387.2, mean 358.9
   flat slow solver_macro: 20 pins, 369.4 to 394.6, mean 384.8

Each memory now gets a chain of one to three BUFx6f buffers beside its clock pin, fed from the ungated tree net within 80 um whose arrival plus about 30 ps a stage comes nearest the registers' mean arrival. Nets driven by the smallest tree buffer (BUFx4) are passed by, since the chain's load would make their own registers late. The same procedure serves both levels.

.. list-table::
   :header-rows: 1

   * - flat figure at SS (ps)
     - memories on the nearest leaf
     - memories on their own chain
   * - insertion, earliest to latest clock pin
     - 345.2 to 487.4
     - 345.3 to 396.1
   * - spread over both levels
     - 142.2
     - 50.8
   * - reorder macros
     - 465.2, 487.4
     - 369.2, 371.5
   * - latest top register
     - 460.5 (``u_egress.read_pointer[1]``)
     - 394.7

At FF the spread over both levels is 36.8 ps (203.9 to 240.7 ps). The partition's own tree, by the tree builder's report, has 249.7 to 260.1 ps of insertion and 10.4 ps of skew at SS over 5,266 registers, in seven levels and 297 buffers. The top's tree has 727 buffers and twelve levels, as the trunk to the two outer partitions and the band's east end is longer than to the inner pair. The tree builder's log lines are kept in ``tools/excerpts/clock_tree_and_eco.txt``.

Hold cells
----------

Most hold cells sit on scan paths, where a flop's QN drives the next flop's SI pin through no logic: of the 11,613 HB cells at the top in one run, 6,659 drove an SI pin and 1,521 a D pin. Hold repair runs at both corners in one session with a 15 ps margin after the tree and 10 ps on the global routes.

.. list-table::
   :header-rows: 1

   * - level
     - HB cell area (um2)
     - standard-cell area (um2)
     - share
   * - ``mud_solver`` (each of four)
     - 212.9
     - 5,290.9
     - 4.0%
   * - ``mud_top``
     - 896.6
     - 7,380.2
     - 12.1%
   * - flat
     - 1,748.2
     - 28,543.8
     - 6.1%

The limit of 10% applies to the flat design. The top alone is above it because it holds 11,677 flops in eight chains on 13% of the area.

Not checked
-----------

The flat figures above come from this flow's own extraction of each level, not from sign-off's, and the memories' clock-to-output is their typical view derated by 10%, so every figure that touches a memory is an estimate.
