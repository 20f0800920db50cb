Architecture and floorplan
==========================

Jungfrau-MUD detects the uplink of one 50 MHz carrier at 30 kHz subcarrier spacing for up to eight layers. For every data resource element (RE) it finds x in G x = b, where G is the regularized MMSE-IRC matrix, by conjugate gradient (CG). An RE starts from the solution of its neighbouring subcarrier, forms its residual with one matrix-vector product and then runs two CG iterations. A radio unit with 64 antennas has four carriers and therefore four detectors in its baseband SoC. The design is built in ASAP7. Its only clock, ``clk``, runs at 983.04 MHz (1017.25 ps), the sample rate of 122.88 MHz multiplied by eight.

A carrier has 133 PRBs (1,596 subcarriers), and a 0.5 ms slot holds 12 data symbols. A slot therefore carries 19,152 data REs in 491,520 cycles. The detector has to solve 38.304 M RE/s, or an RE every 25.7 cycles on average.

There are two levels of hierarchy. ``mud_top`` receives and checks both input streams, derives the SINR codes and puts the results back into RE order. ``mud_solver`` is hardened on its own, and four copies of it (``u_solver0`` in the west to ``u_solver3`` in the east) each work on the PRBs that the configured map assigns to them. Ports, stream formats, the exact arithmetic, reset and error handling are specified in *Interface and behaviour*.

Data flow
---------

A slot is processed as three groups of four data symbols. Within a group the upstream combiner walks the PRBs upwards. For each it delivers the Gram packet first, on the Gram stream, followed on the matched-filter (MF) stream by a burst of 12 S REs, with S the group's symbol count (normally 4). Configuration packets travel on the Gram stream and carry the PRB-to-partition map, the active layer count and the noise scaling.

The top decodes each Gram packet, forms its eight SINR codes and forwards the matrix to the partition that the map names. The ingress distributor matches the burst to its packet, tags each RE with a 9-bit position number and passes it along the ingress chain to that same partition. Each partition returns solutions with their tags on the result chain, and the reorder buffer releases them in tag order to the egress registers, which append the SINR codes.

All four partitions are kept busy only if every run of four successive PRBs lands on four distinct partitions. After reset the map assigns PRB k to partition k mod 4. Since 133 leaves a remainder of 1 when divided by 4, the last PRB of a group (132) and the first of the next (0) both belong to ``u_solver0``, and the MF stream waits on that partition for up to one burst of 48 REs. ``u_solver0`` has 34 PRBs against 33 for the others, so the wait costs it nothing, and the others have time in hand. Other maps still give correct results, only more slowly.

Throughput
----------

An RE needs three 8 x 8 complex matrix-vector products of 64 complex multiply-accumulates (MACs) each, 192 in all. A partition with L MAC lanes therefore accepts one RE every 192/L cycles, rounded up to whole lane passes (66 at L = 3). The lane count L is set by the ``LANES`` parameter of ``mud_solver``.

.. list-table:: Throughput against the number of lanes
   :header-rows: 1

   * - L
     - cycles per RE
     - one partition (M RE/s)
     - four partitions (M RE/s)
     - load at 38.304 M RE/s
   * - 2
     - 96
     - 10.24
     - 40.96
     - 93.5%
   * - 3
     - 66
     - 14.89
     - 59.58
     - 64.3%
   * - 4
     - 48
     - 20.48
     - 81.92
     - 46.8%

L = 2 is planned, and the first synthesis sets the value (2 to 4) that brings the partition nearest 28,000 cells. One 128-bit Gram word holds four matrix entries, and a bank is read at most once a cycle, so L cannot exceed 4.

REs arrive at a partition in bursts of at most 48, one for each PRB and group. A partition has to accept the next burst in full while the previous one is still being solved, because a stall here blocks the MF stream for all four. Its context store, with 64 RE slots, is therefore also its input buffer.

CG loop
-------

The REs of one symbol in a burst form a chain across the 12 subcarriers. L chains are active together and use the lanes in turn. A product G v occupies the lanes for 64/L cycles, so one turn of every active chain is a round of 64 cycles (66 at L = 3). A chain's CG loop, measured between two of its Gram reads, has to fit in one round, otherwise the lanes stand idle.

The 72 cycles that the requirement permits would be too slow at L = 2. Under any fixed map some partition has at least 34 of the 133 PRBs, or 4,896 REs a slot. At L = 2 a partition finishes two REs every three rounds, so with a loop of T cycles it needs 4,896 x 1.5 x T cycles for a slot.

.. list-table:: Heaviest partition against the loop length, L = 2
   :header-rows: 1

   * - loop T (cycles)
     - cycles a slot
     - share of the 491,520-cycle slot
   * - 64
     - 470,016
     - 95.6%
   * - 66
     - 484,704
     - 98.6%
   * - 72
     - 528,768
     - 107.6%

At L = 2 the loop gets 64 cycles, and no more than 66 would still fit the slot. With three or four lanes there is ample room. A testbench assertion holds every iteration to 64 cycles at L = 2 and to 72 in all cases. Extra pipeline stages only lengthen the loop, so every step in it has its own allotment. The reciprocal of r\ :sup:`H` r needs nothing from the current pass and is computed in its shadow. The division by p\ :sup:`H` G p is the only one inside the loop.

.. list-table:: Loop allotment at L = 2
   :header-rows: 1

   * - step
     - cycles
   * - Gram address to the first word at the lanes (SRAM read, registered)
     - 2
   * - lane pass, 64 complex MACs on two lanes
     - 32
   * - lane pipeline drain and rounding of the last element of G p
     - 3
   * - last products of p\ :sup:`H` G p and its adder tree
     - 3
   * - alpha: normalization, reciprocal of the denominator, product
     - 12
   * - x and r update with saturation
     - 3
   * - r\ :sup:`H` r and beta from the reciprocal formed during the pass
     - 4
   * - p update, ready for the next pass
     - 3
   * - reserve
     - 2
   * - total
     - 64

The steps after the pass run while the other chain holds the lanes. The micro-architecture of the partition sets the exact pipeline within this allotment.

Partition ``mud_solver``
------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - port registers
     - one flop stage on each ``gram_*``, ``mf_*`` and ``res_*`` signal, in the rows under the pins
   * - Gram loader
     - stores an incoming Gram packet, together with its n and S, in the next free slot of the 32-packet Gram ring
   * - context store
     - x, r and p for 64 REs in flight, where the accepted MF vector b is first written as r
   * - chain sequencer
     - hands out and frees RE slots, starts the S chains of a burst, schedules L of them on the lanes and chooses each starting value
   * - MAC lanes
     - L complex multiply-accumulators, computing G v for the residual and both iterations
   * - inner-product and reciprocal unit
     - p\ :sup:`H` G p, r\ :sup:`H` r, the reciprocals, alpha and beta
   * - vector update unit
     - x, r and p updates
   * - result port
     - sends each finished x back to the top with its tag

.. list-table:: Partition memories
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - contents
   * - ``u_gram_bank0``, ``u_gram_bank1``
     - 256 x 128
     - 16.72 x 84.0
     - Gram ring, 16 words a packet, packet e held in bank e mod 2
   * - ``u_ctx_x``, ``u_ctx_r``, ``u_ctx_p``
     - 64 x 256
     - 33.25 x 46.8
     - x, r and p of the 64 RE slots

The Gram ring's 32 entries exceed the 16 packets of run-ahead on the Gram stream plus the packets still in use, so loading overlaps solving. Each bank has a single port, and a read by the lanes always wins. A beat from the loader is written in the next cycle in which the lanes leave that bank alone. At L = 2 that is every other cycle, and packets load at half speed. At L = 4 the lanes read the bank on every cycle of a PRB, so a packet for that bank is held until the PRB is done, which holds up the Gram stream and nothing else.

An RE starts from the previous solution of its chain if that solution belongs to the neighbouring subcarrier, and from zero if not.

Top level ``mud_top``
---------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ingress registers
     - one flop stage on both input streams, beside the west pins
   * - packet decoder
     - tells configuration from Gram packets, checks every field and sets the sticky ``stat_`` flags
   * - configuration registers
     - map, layer count and noise scaling
   * - SINR estimator
     - eight codes for each Gram packet from G's diagonal and the noise scaling, queued in the SINR FIFO (16 entries)
   * - ingress distributor
     - matches bursts to packets, checks burst length and markers, tags the REs and drives recovery after an error
   * - ingress chain
     - registered bus running east through the band, with a drop to each partition
   * - result chain
     - registered bus running east that merges the four ``res_*`` outputs at one result a cycle
   * - output reorder buffer
     - 512 results in ``u_rob_bank0`` and ``u_rob_bank1`` (256 x 256, 33.25 x 84.0 um), the bank chosen by tag bit 0, read out in tag order
   * - egress registers
     - one flop stage on ``out_*`` beside the east pins, adding the SINR codes at the head of the FIFO

An RE is sent on only if a tag is free, and a Gram packet is taken only if both the SINR FIFO and the ring of its partition can hold it. 512 tags are enough for four full context stores (256 REs) plus the results that come back while the oldest of those is still being solved (about 256 at L = 2). The MF stream waits only for its own Gram packet, and the Gram stream only for room in the SINR FIFO and the ring, so a full ring holds up the Gram stream alone.

Floorplan
---------

The outline is 1.8 times as wide as it is tall. The partitions form one row, 10 um apart, at the bottom of the core, all four in R0 with their pins on top. Above them a band runs the full width and contains the top's own cells and both reorder macros. The input streams enter at the west end of the band and the egress leaves at its east end. ``clk``, ``rst_n``, ``scan_*`` and ``stat_*`` are grouped at the middle of the top edge. The chip's process and thermal monitor gets a 25 x 25 um area in the band, centred at one third of the width from the west, with no cells and no wiring on M1 to M4.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is counted the way sign-off reports it, as the area of standard cells, taps and macros divided by the core area. A partition holds about 4,560 um\ :sup:`2` of synthesized cells and 7,477 um\ :sup:`2` of macros (two 1,404 and three 1,556). Scan, port buffers, timing repair, the clock tree and hold buffers grow the cells to 1.22 times their synthesized area, taps not included, as sign-off counted in the routed partition of release 1.1. The core is sized for 52.5% without taps, which gives 24,842 um\ :sup:`2`. With the 77 um\ :sup:`2` of taps the expected figure is about 52.7%, 0.3 points under the 53% limit. The two Gram macros stacked are 168 um high, which puts a floor of about 172 um on the partition height once margins are added.

The aspect is the tallest that lets the top hold both reorder macros upright in its band within the die goals of both levels (25,640 um\ :sup:`2` for a partition and 165,410 um\ :sup:`2` for the top). The partition's floorplan script searches for it. It starts at 1:2 and lowers the core height two rows at a time. For each height the core width is rounded up to 20 sites (1.08 um), and the top's outline follows as described below. The first height at which both dies meet their goals is taken. At 1:2 the top would need a die of about 564 x 314 um. The search ends at a core of 117.72 x 211.68 um (1:1.80) and a die of 119.88 x 213.84 um, 25,635 um\ :sup:`2` and 1:1.78. The partition's die goal is the one that binds, since a core one row pair taller needs a die of 25,700 um\ :sup:`2`. The search stops with an error below 1:1.79, where a partition is no longer about 1:2. The margin is small: the outline holds up to about 4,594 um\ :sup:`2` of synthesized cells, and a larger netlist needs a new die goal.

Reorder macros
~~~~~~~~~~~~~~

A turned fakeram has no pin access at all. The kit's only M4 to M5 via is wider than a turned pin and lands in the macro's own M4 blockage, so none of the 523 signal pins of either macro could be reached in a trial route, in either orientation (see the run record of the reorder macros' pin access). Both reorder macros therefore stand upright, 33.25 x 84 um. They stand flush with the band's top edge, counted down to the next M4 track, and 2.16 um or more above the partitions, since a macro pin next to the partition's obstruction left a spacing fault in a trial route. The band must therefore be at least 86.16 um high.

Both macros lie at the east end of the band, where the egress leaves, and face each other across one channel of 20.52 um. ``u_rob_bank1`` stands flush with the core's east edge in R0, with its pins on its west side. ``u_rob_bank0`` stands west of the channel, mirrored (MY), with its pins on its east side. Both banks take the same write data from the result chain and feed one read multiplexer and the egress entries, so all of that lies in the channel between the two pin edges. Only the egress wires cross a macro, over ``u_rob_bank1`` to the east pins, on M6 or, where a pin lies on the track of a macro grid strap, with a jog or on M7. The taps keep 2 um from each macro, so the channel holds 16.5 x 84.2 um (about 1,390 um\ :sup:`2`) of rows. In release 1.1 the egress entries and the reorder state took about 900 um\ :sup:`2`, which the top's placement density of 0.65 spreads over about 1,385 um\ :sup:`2`.

Top outline
~~~~~~~~~~~

The top's core height is the partition's die height plus the 86.16 um band, rounded up to whole rows, and its width is 1.8 times that, rounded to the site. With the partition above this gives a core of 540.432 x 300.24 um and a die of 543.888 x 302.4 um (164,472 um\ :sup:`2`), and the band is 86.4 um high.

The row of four partitions and three 10.1 um channels is 509.8 um wide, so 30.6 um of the core's width is spare. The row starts at the west edge and the spare width lies at the east end, below the reorder macros. Ingress and the chains enter from the west, and the results travel east to the reorder buffer and the egress. With the spare at the east end, the macros cover as little of the partitions' pin edges as possible. ``u_rob_bank1`` stands mostly over the spare strip and covers none of ``u_solver3``'s pins. ``u_rob_bank0`` covers 33.25 um of ``u_solver3``'s north edge, from 63.5 to 96.7 um along it.

The partitions share one pin plan, with the pins spread over the middle of the north edge from 10.2 to 109.7 um. Under ``u_rob_bank0`` lie 231 of ``u_solver3``'s 692 pins: 164 ``mf_*`` bits, ``clk``, ``rst_n``, the 17 scan pins and 48 ``gram_*`` bits. The macro blocks only M1 to M4, and the pins are on M5. Each is reached by an M5 wire into the 2.38 um strip between the partition and the macro, which holds no supply metal, and from there on M6 through that strip or over the macro to the channel or to the band west of the macro. No such pin lies more than 17 um from the macro's side. The strip under each macro has no rows, so no cell is placed where its pins would be hard to reach. The top has no rows below the band, so the channels between the partitions and the spare strip stay empty.

.. list-table:: Outline as built
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - top die
     - 0 to 543.888
     - 0 to 302.4
   * - top core
     - 1.728 to 542.16
     - 1.08 to 301.32
   * - ``u_solver0`` to ``u_solver3``, 119.88 x 213.84 each
     - from 1.728, 131.712, 261.696 and 391.68
     - 1.08 to 214.92
   * - channels between partitions
     - 10.104 wide
     - 1.08 to 214.92
   * - spare strip east of ``u_solver3``, no rows
     - 511.56 to 542.16
     - 1.08 to 214.92
   * - band
     - 1.728 to 542.16
     - 214.92 to 301.32
   * - ``u_rob_bank0``, MY, pins east
     - 455.14 to 488.39
     - 217.296 to 301.296
   * - channel between the reorder macros
     - 488.39 to 508.91
     - 214.92 to 301.32
   * - ``u_rob_bank1``, R0, pins west
     - 508.91 to 542.16
     - 217.296 to 301.296
   * - monitor keep-out
     - 169.372 to 194.372
     - 245.62 to 270.62
   * - monitor corridor, M5 to M7
     - 188.764 to 191.952
     - 270.62 to 302.4

The top's die is 164,472 um\ :sup:`2` and its core 1.80:1. Between its two macro columns a partition has about 68 um of width for its logic. The cells take about 30% of the core outside the macros, which leaves room for scan flops, the clock tree and hold buffers.

Partition placement
~~~~~~~~~~~~~~~~~~~

``u_ctx_x``, ``u_ctx_r`` and ``u_ctx_p`` are stacked at the west edge (140 um) and mirrored, so their pins point into the core. ``u_gram_bank0`` and ``u_gram_bank1`` are stacked at the east edge (168 um) with their pins, on the west side of the macro, also pointing inwards. The MAC lanes are placed next to the Gram macros, the update and inner-product units next to the context macros, and the sequencer in between. The port registers fill the top rows below the pins.

Band placement
~~~~~~~~~~~~~~

The decoder and SINR estimator are placed at the west end, close to the input pins. Both chains cross the band eastwards and drop to each partition's pins from above. The reorder macros stand at the east end. The egress entries lie in the channel between them, 35 to 55 um from the egress pins, whose wires cross ``u_rob_bank1``.

Pins
~~~~

Partition signal pins are on M5 (48 nm pitch) along the north edge, two tracks each.

.. list-table:: Partition pins
   :header-rows: 1

   * - group
     - pins
   * - ``gram_*``
     - 139
   * - ``mf_*``
     - 267
   * - ``res_*``
     - 267
   * - ``clk``, ``rst_n``, ``scan_*``
     - 19
   * - total
     - 692

Spread evenly at three M5 tracks (144 nm) a pin, they take 99.5 um in the middle of the 119.88 um north edge.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - group
     - pins
     - layers
   * - west, within the band
     - ``in_gram_*``, ``in_mf_*``
     - 393
     - M4 and M6
   * - east, within the band
     - ``out_data``, ``out_first``, ``out_valid``, ``out_ready``
     - 323
     - M6
   * - north, near the centre
     - ``clk``, ``rst_n``, ``scan_*``, ``stat_*``
     - 23
     - M5

The band's west and east edges are each 86.4 um long. With pins on two tracks, M4 (48 nm) holds about 880 pins and M6 (64 nm) about 660 there. The 393 ingress pins (``in_mf_*`` on M4, ``in_gram_*`` on M6) use about a third of that, and the 323 egress pins about half of M6.

Monitor corridor
~~~~~~~~~~~~~~~~

The monitor's readout nets and supply must leave the keep-out. A corridor on M5, M6 and M7 runs from the keep-out's north edge to the die's north edge, and the top keeps its signal wiring off these three layers in the corridor and over the keep-out. A net of the monitor climbs from M4 to M5 anywhere in the keep-out and runs north on M5 or M7, with M6 for a jog between them.

The width follows from the straps. The M5 strap pairs of the band stand 4.32 um apart and the M7 straps 5 um apart, and both run north along the corridor, so each strap inside it would take its width and spacing from the corridor's tracks. The corridor therefore takes the widest window over the keep-out that no M5 or M7 strap runs along, from the spacing edge of the M5 pair at x = 188.68 um to that of the M7 ``VDD`` strap at 192.256 um. This gives 188.764 to 191.952 um, 3.188 um wide, which holds 65 M5 tracks (48 nm) and 49 M7 tracks (64 nm), three to four times the 16 free tracks that the chip needs on each layer. Only the M6 straps cross it, four pairs between y = 270.62 and 302.4 um, and 448 M6 tracks run across it between them. Over the keep-out the same three layers are clear of signal wiring, and the straps that cross it stay: six M5 pairs, three M6 pairs and five M7 straps.

The monitor's supply is taken from the M5 straps over the keep-out, six of ``VDD`` and six of ``VSS``, 0.12 um wide and 25 um long, which the top's abstract offers as pins of its ``VDD`` and ``VSS``. The power stage places the corridor from the straps that it has just drawn, and stops with an error when a layer would hold fewer than 16 free tracks. The corridor costs the band 3.2 x 31.8 um of M5 to M7, and the keep-out 25 x 25 um more of them. Cells still stand under the corridor, wired on M1 to M4.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late change can be made in the metal layers alone. Like taps and fillers they are physical provisions: they are not in the RTL or in the synthesized netlist, and the layout adds them after the taps and before the first placement.

.. list-table:: Mix of one group
   :header-rows: 1

   * - kind
     - cell
     - count
     - typical use
   * - ``tie``
     - TIELOx1
     - 1
     - holds every input of the group low
   * - ``inv``
     - INVx2
     - 2
     - a missing inversion, or the select of a multiplexer
   * - ``buf``
     - BUFx2
     - 2
     - a split net, or a load that slows a net
   * - ``hb1``, ``hb2``
     - HB1xp67, HB2xp67
     - 2 each
     - hold delay
   * - ``nand``, ``nor``
     - NAND2xp5, NOR2xp33
     - 1 each
     - a gated or qualified term
   * - ``aoi``, ``oai``
     - AOI21xp5, OAI21xp5
     - 1 each
     - a term added to a decode
   * - ``ao22``
     - AO22x1
     - 1
     - a 2:1 multiplexer with one of the inverters on its select
   * - ``xor``
     - XOR2xp5
     - 1
     - a parity or polarity fix

A group is 15 cells in one row, 4.05 um long and 1.09 um\ :sup:`2`, all in RVT, which leaks least. The kit has no 2:1 multiplexer cell, so the AO22 with an inverter stands in for one. Each group's tie cell drives one net, ``spare_<group>_lo``, which joins all 24 inputs of the group and nothing else. The outputs are left open. Sign-off's fanout, slew and capacitance checks pass with these nets in place.

The mix holds no flop. A flop whose clock pin is tied is a register that no mode clocks, and sign-off's check that nothing is unconstrained fails it (seen on a placed partition with one DFFHQNx1 in each group, see the run record of the spare cells). A spare flop on the tree would be clocked, but 256 of them flat would add clock load, change the tree and draw clock power, while release 1.2 stayed only 0.67 mW below the project's power goal of 238.1 mW, release 1.0's workload figure. A change that needs a new register therefore needs a new layout.

Placement and reach
~~~~~~~~~~~~~~~~~~~

The groups stand on a lattice of 24 um over the core. Each takes the free place in the rows nearest its lattice point, if one lies within 12 um. Then a group is added wherever a point of the rows, or a signal pin of a macro or partition, is still more than 25 um from every group's centre, counting the distance along x plus along y, as a wire runs. The rows mark the logic area. A partition's rows stop at the macros' halos. The top has rows only in the band, and they are cut around the reorder macros, the strips beneath them and the monitor keep-out. So no group stands in the keep-out, under a reorder macro or in the partitions' channels. The pins bring 17 more groups to the top, in the band's lowest rows, for the partition pins that lie up to 18.6 um from the nearest row under ``u_rob_bank0``. The egress ports behind ``u_rob_bank1`` are not counted, because their nets start at their drivers in the channel.

.. list-table:: Spare cells as placed
   :header-rows: 1

   * - level
     - groups
     - cells
     - area (um\ :sup:`2`)
     - furthest row point or pin from a group (um)
   * - ``mud_solver``
     - 39
     - 585
     - 42.6
     - 23.6
   * - ``mud_top``
     - 100
     - 1,500
     - 109.3
     - 24.0
   * - flat, four partitions and the top
     - 256
     - 3,840
     - 279.9
     -

A diamond of 25 um around a point holds 1,250 um\ :sup:`2`, about two groups on the lattice. A change can therefore count on about two spares of each single kind and four of each double kind within reach of one place. A larger change, such as a 16-bit polarity fix, needs a new layout.

The cells are fixed in place and, like their tie nets, marked do-not-touch, so that timing and hold repair, the clock tree, electrical repair and the ECO round neither resize, move, buffer nor remove them. The floorplan writes a census of each spare's name, cell, place and orientation, and every later stage compares the spares with it and stops on any difference. Only the metal-only stage may rewire a spare, and only one that it takes into use.

Unused spares are counted apart from the logic. The hold buffer share and the SLVT share are computed without them, and a spare taken into use counts with the cells that it serves, as a hold buffer if it is one.

The partition keeps release 1.2's outline, a die of 25,635 um\ :sup:`2` within its goal. Its core is sized from the synthesized cells, so the spares' 42.6 um\ :sup:`2` raise its utilization by 0.17 points, to 52.6% as sign-off counts it, under the 53% limit. A larger netlist grows the core with it, and the die goal, at about 4,594 um\ :sup:`2` of synthesized cells, binds before the utilization does. The top keeps its outline.

Metal-only change
~~~~~~~~~~~~~~~~~

The last stage of each level works on the routed base layout and changes wires and vias alone. It reads the level's list of netlist edits in ``eco/``. The edits are mapped in the order of the list, each onto the nearest unused spare of its kind within the reach of 25 um. The reach is counted from the pin that a ``buffer`` or ``load`` edit names, or from the mean place of the pins on the nets that a ``gate`` joins. The spare's tie is cut and it is connected, and only the nets that were touched are routed again, first by an incremental global route and then by the detailed route. The stage never adds, removes, moves or resizes an instance, fillers and taps included, and it compares every instance with the base to prove it.

.. list-table:: Edits
   :header-rows: 1

   * - edit
     - effect
   * - ``buffer PIN KIND``
     - a spare of the kind between a load pin and its net
   * - ``load PIN KIND``
     - a spare buffer's input on the net of a pin, with its output open
   * - ``gate KIND PIN=NET ...``
     - a spare of the kind joined to nets, new ones made
   * - ``connect PIN NET`` and ``disconnect PIN``
     - a pin moved between nets

The stage stops with an error that names the gate when no spare of the kind lies within reach, when the detailed route leaves a violation, when setup or hold at either corner ends below zero on the flow's extraction, and when a bound of the next section is broken. The kit has no antenna rules, so the stage needs no diodes.

The top's layout stages read the partition's views written from the partition's base layout, and the top's sign-off, the flat checks and the hand-off read those of its final layout. A metal-only change of the partition therefore leaves the top's layout as it was, as it would on a chip whose top is already routed, and sign-off of the top judges the change at the partition's pins. The two sets of views are identical while the partition's edit list is empty.

Bounds
~~~~~~

A metal-only change must keep the setup margin that the design relies on and must not lower hold anywhere. Its bounds are judged against the base layout of the same build, at each level's own sign-off, in the flat check and, on the flow's extraction, by the stage itself.

.. list-table:: Bounds of a metal-only change
   :header-rows: 1

   * - figure
     - bound
   * - worst setup slack at SS, in each mode
     - falls by 2 ps at most
   * - setup slack at SS of any end point
     - falls by 5 ps at most, or keeps at least 200 ps
   * - worst hold slack at SS and at FF, in each mode
     - does not fall

The bounds serve edits that raise hold. A change of function asked for later states its own bounds in the stage's settings of its level, since a gate added in series delays every end point behind it. The stage checks hold over every hold end point of its level after the edits, not only at the edited ones, and stops naming each end point that lies below the base's worst. The flat check compares every end point of the base and the final layouts in both modes at both corners, each timed on the flow's extraction. It times the final layouts with the port budgets counted from the register that it chose for the base in the same mode and corner. Both sign-off and the flat check count the budgets from the top register nearest the mean clock arrival, and a metal-only change that moves that mean by a thousandth of a picosecond can hand the role to another register with other early and late arrivals. Every port path then moves at once, by an amount that no wire of the change caused: release 1.3's edits moved the flat check's reference at both corners, which on the flow's extraction took 1.3 ps from every ingress register's hold at FF and 12.8 ps from every output's setup at SS. At each level's own sign-off and in the flat check proper the bounds are read as each times the two layouts, each with its own reference register, so the edits must also cover such a move: the top's sign-off moved its reference at SS, and release 1.3 delays one more port bit, the base's worst at SS, for it; the flat check moved its reference at FF to a register whose clock arrives 1.3 ps earlier, and release 1.3 delays the three ingress data pins that this took below the base's worst. The requirement for hold stays 0 ps, and the goal for hold of the layouts with spares stays +5 ps at SS and at FF, in both modes, at each level and flat.

Slack above 200 ps is not margin that the design relies on. Sign-off's slack already contains the 5% OCV of both clock paths and of the data path, and the 30 ps setup uncertainty, so neither adds to the floor. Two things are not in it. The first is the difference between two timers. The largest in the correlation record is 49 ps, on the top's outputs, where sign-off times the budget's clock more optimistically than the router (run record *Timing correlation*). The second is the SRAM views, which are typical only and taken 10% slower at SS. The kit's own cells are 1.24 to 1.60 times slower at SS than at TT (``BUFx2`` and ``DFFHQNx1``, every entry of their delay tables), so a memory that scales as they do could read up to 0.5 x 218 ps = 109 ps later than timed, and its 50 ps setup could grow by 25 ps. A path that starts at a memory and ends at a port would carry both, 158 ps. The floor stays at 200 ps, which covers that with 42 ps for the difference between the router's extraction and sign-off's. The first bound, of 5 ps against every end point, held such paths too and shut out every hold edit on an end point fed by one path, since a delay there costs setup at SS 2.2 to 6.9 times the hold that it gives at FF (run record *Spare cells and the metal-only stage*).

A delay in series with an end point costs its setup at SS more than twice the hold that it gives at FF. On a port register of the partition an HB1xp67 25 um away gave 38 ps of hold and took 96 ps of setup. The partition's port registers keep only 220 to 243 ps of setup at SS, so they are raised by loads alone: the input of an unused HB1xp67 or HB2xp67 on the register's data net, which in release 1.3 gave 3.4 to 8.4 ps of hold at FF for 10.1 to 19.2 ps of setup at SS in the partition's sign-off. At the top the ingress registers keep 355 to 390 ps in sign-off, and a delay cell in series with the input buffer of a port bit delays all three entries of that bit together, so no entry is left earlier than the others. A delay on one entry's pin alone rerouted the port net and brought the data earlier to its neighbour, whose hold then fell below the base's worst (*Design review*, row H9). Where the other entries of a bit keep a few picoseconds above the base's worst, a delay on one entry's pin serves, and the bound over every end point holds the neighbours: release 1.3's last three edits are of that kind. A flat miss at a partition input that one instance alone shows is mended on the top's side of the pin, in that instance's net.

Base layers
~~~~~~~~~~~

When a level's edit list holds an edit, its ECO configuration makes sign-off compare the final layout with the base layout and accept only a change of wires and vias: the same cells in the same places, fillers included, the same ports, pins, outline and clock tree, and logic that differs only by buffers. The logic is held for edits that add buffers and loads alone, as hold edits do. A functional change asked for later as an ECO on a frozen release gets its own sign-off configuration, whose frozen table leaves the logic out, and equivalence is then proved against the resynthesized RTL with the change as a patch in ``eco/``.

A check of the project's own compares the streamed GDS of the two layouts, which sign-off does not read for the base. Every layer below M1 must be identical, V0 included, and every cell must stand in the same place, while M1 to M9 and the vias V1 to V8 may differ.

Clock
-----

The top's tree starts at the ``clk`` pin and reaches its own flops, both reorder macros and the clock pin of every partition. Inside a partition a tree of its own starts at that pin, and the SRAMs are clocked from the same tree as the flops, not from a separate one for macros. ``clk`` enters near x = 272 um on the north edge. The routes to the partitions' clock pins are about 140 um to ``u_solver1``, 165 um to ``u_solver2``, 270 um to ``u_solver0`` and 295 um to ``u_solver3``, counting the 87 um through the band, and the trunk is balanced so that all four pins see the same arrival. ``u_solver3``'s clock pin lies under ``u_rob_bank0`` and is reached over the strip below the macro, about 12 um from the nearest row. Because the keep-out admits no buffers and no M1 to M4, the western branch is routed around it. The top's own flops are balanced to the mean arrival inside the partitions, and both reorder macros' clock pins are joined to the register tree once it is built, at a planned lead over the flops (see Memory clock). The reorder macros' clock pins lie at the top of the channel, 218 and 238 um from ``clk``.

.. list-table:: Clock insertion at SS, from the ``clk`` pin
   :header-rows: 1

   * - part
     - plan (ps)
   * - trunk to the partition clock pins
     - 150 to 200
   * - tree inside a partition
     - 250
   * - margin
     - 150 to 200
   * - limit
     - 600

Skew budget
~~~~~~~~~~~

Skew is the spread of the latest clock arrivals over every flop and memory clock pin of both levels, flat, and the requirement holds it to 100 ps at each corner. The flat check measures it twice: over every clock pin, which it holds to the limit, and over the flops alone, which it prints without judging, so that the share of the memory clock pins stands apart. Every arrival at a memory clock pin rests on the abstract SRAM models and is an estimate.

.. list-table:: Skew budget across both levels, flat, with the figures of release 1.5 at SS and FF (ps, flat check of run 108)
   :header-rows: 1

   * - part
     - budget
     - SS
     - FF
   * - register spread inside one partition
     - 50
     - 45.5
     - 29.7
   * - offset between the partitions, from the earliest to the latest partition's registers
     - 25
     - 9.8
     - 11.0
   * - the top's registers, balanced to the partitions' mean
     - within the partitions' span
     - 392.3 to 425.5, inside 381.8 to 437.1
     - 228.5 to 255.1, against 233.0 to 273.7
   * - register spread over both levels (flat check, flops alone)
     - 75
     - 55.3
     - 45.2
   * - memory clock lead beyond the earliest register
     - 25
     - 26.1
     - 12.2
   * - skew over every clock pin (flat check)
     - 100
     - 81.4
     - 57.4
   * - left of the limit
     -
     - 18.6
     - 42.6

At SS the memory lead takes 26.1 ps, 1.1 ps over its share, which the register spread, 19.7 ps under its share, makes up. At FF the top's earliest register (in ``u_sinr_fifo``) arrives 4.5 ps before the partitions' earliest, which the flops' spread of 45.2 ps includes. A metal-only change leaves the tree as it is and spends none of the 18.6 ps left at SS.

Memory clock
~~~~~~~~~~~~

Each memory's clock pin leads the mean rising arrival of its own level's flops at SS by 30 ps, and after routing it must lie within 10 ps of that aim on sign-off's parasitics. The lead and the tolerance stand in the memory clock table (``flow/memory_clocks.txt``), which the top's clock and ECO stages and the memory clock check read. The lead is argued from the memories' paths at both corners, with the slacks of the sign-off runs of releases 1.3 and 1.4 (the partition's are the same layout in both):

.. list-table:: Worst slack of the memories' paths against the lead at SS (ps)
   :header-rows: 1

   * - layout
     - lead at SS / FF
     - write setup, SS
     - write hold, FF
     - read setup, SS
     - read hold, FF
   * - partition, releases 1.3 and 1.4
     - 25.3 to 36.2 / 13.7 to 24.0
     - 129.1
     - 12.2
     - 524.5
     - 146.4
   * - top, release 1.3
     - 41.2 to 42.1 / 23.2 to 23.8
     - 250.5
     - 21.4
     - 585.9
     - 160.5
   * - top, release 1.4
     - -27.6 to -26.6 / -18.2 to -17.4
     - 319.9
     - 5.9, with 152 delay cells on the write data
     - 526.1
     - 200.9

Write hold at FF sets the lower bound. The memory's hold time counts from its own clock, and the registers that write it are clocked at the mean, so each picosecond of lead at SS gives about 0.57 ps of write hold at FF (the ratio of the leads at FF and SS). The top's write data took no delay cell in release 1.3 with 21.4 ps of hold at a lead of 42 ps. Its hold without delay cells is therefore 21.4 - 0.57 (42 - L) ps, which reaches the 10 ps that the flow keeps above the hold goal at L = 22 ps. The partition's bound comes from ``u_context.u_ctx_r``, with 12.2 ps at a lead of 31.2 ps, and is 27.5 ps for that memory. Release 1.4's top, with the pins 27 ps late, needed 152 delay cells to hold its write data. Read setup at SS gains the lead as well, but it has more than 500 ps at every lead in the table and sets no bound.

Skew sets the upper bound. Write setup at SS and read hold at FF lose the lead, but each keeps over 100 ps at 60 ps of lead. The memory pins, however, form the early end of the flat skew, and every further picosecond of lead is a picosecond of skew. The skew budget gives the memory lead 25 ps beyond the earliest register, which the layouts put about 10 ps ahead of the mean, so the lead must stay below about 35 ps.

The aim of 30 ps lies between 22 and 35 ps. The tolerance of 10 ps is the check's bar and is wider than that window on both sides. A pin between 20 and 22 ps costs delay cells on its write data but no hold miss, since hold is repaired and checked after routing, and a pin between 35 and 40 ps takes skew that the flat check holds to its limit of 100 ps. The top's stages keep its pins well inside the tolerance, as described below. The partition's layout is release 1.3's. Its stage built the chains with a fixed estimate of 30 ps a buffer, aimed 40 ps ahead, and the pins land 25.3 to 36.2 ps ahead of the mean, 6.1 ps early to 4.7 ps late against the aim. This is within the tolerance, and ``u_ctx_r``, the memory that sets the partition's bound, leads by 31.2 ps, so the partition was not laid out again. The partition's stage still aims at 40 ps and does not read the table, and the memory clock check passes any pin within the tolerance, so no check holds a new partition layout to the window of 27.5 to 35 ps. That stage must aim by the table before the partition is laid out again.

The top's clock stage hangs each reorder memory's clock pin on the register tree through a chain of one to three buffers, once the tree is built. It builds and times every chain from the eight nearest ungated tree nets, with each of three buffer sizes, keeps the one nearest the aim, and repeats the choice with every chain in place until each pin is within 3 ps. Routing read the chains 8 to 9 ps earlier against the mean than placement did in releases 1.3 and 1.4, so the stage aims 8 ps later than the table. That offset is not stable, so the ECO stage, on the routed layout and the flow's extraction, trims each chain whose pin is more than 2 ps off the aim. It tries every mix of the three sizes in LVT and RVT over the chain's buffers, keeps the nearest, routes the changed nets again, and stops with the miss named if a pin is still beyond the table's tolerance. On the trial layouts the flow's extraction read each pin's lead within 0.5 ps of sign-off's. A chain of one buffer that is already the fastest cannot be trimmed earlier, so a pin can remain a few picoseconds late.

Ingress and partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the top's mean arrival with a hold budget of 0, so a port bit's hold depends on how far its ingress register is clocked after the mean. In release 1.4 the registers of every ingress entry arrived after the mean at FF, those of ``u_gram_ingress`` at SS as well, and the port bits and the ingress data pins took 656 delay cells. The clock stage therefore moves the clock gates of ``u_mf_ingress`` and of ``u_gram_ingress`` to an earlier tree net, the three gates of each unit together, directly or through one or two buffers, until their registers lead the mean by the table's ingress lead on placement parasitics. The memory clock check fails if the registers of any entry arrive after the mean at SS or FF.

The lead is a trade. It takes hold from the registers that the ingress registers drive, above all ``u_distributor.out_payload``, whose hold at FF falls by about 0.57 ps for each picosecond of lead. On release 1.4's top, leads of 15, 20 and 25 ps would leave 39, 161 and 238 of those end points under 10 ps. In the trial layouts of this release the top took 1,102 hold buffers with no lead, 860 with leads of 23 to 25 ps at SS, of which 222 sat at ``u_distributor``, and 839 with the table's 13 ps, which lands 12.0 to 14.6 ps ahead at SS. The lead is set at 13 ps and no further.

The tree builder balances the four partitions' clock pins against the insertion of their timing views, and left ``u_solver1``'s pin 7 to 9 ps ahead of the others in the first trial of this release. That partition's memories then formed the early end of the flat skew. The stage times each partition pin where it stands and on every tree net within 80 um, direct or through one or two buffers. A pin that no tree net within reach clocks earlier holds the others to a later mean, so the four are chosen together. Every option's arrival is tried as a common aim, each pin takes its option nearest that aim, and the aim wins that keeps the pins nearest the tree's own mean, each picosecond of spread beyond 3 ps counting twice. A move changes the load on the tree and so the other pins' arrivals, and the choice is made again on the new arrivals, up to three times, until every pin is within 3 ps of the four pins' mean. The stage stops if a pin is still more than 6 ps from that mean. On the layout of the recovery with markers in step, ``u_solver3`` had no earlier net and stood 6.4 ps after the tree's mean of 147.4 ps, and after three passes the pins lay within -2.3 and +3.6 ps of their mean of 154.6 ps. The pins are judged after routing only through the flat skew.

Every top-to-partition signal is registered on both sides and gets one full cycle, which includes the trunk skew. The port registers of a partition lie in its north rows close to its mean clock arrival, so one set of port budgets holds for all four instances.

Scan
----

All flops are replaced by mux-D scan flops, none with an asynchronous reset. The clock gates, instantiated only through ``mud_clock_gate``, are forced open by ``scan_en``. There are eight chains. Chain i enters at ``scan_in[i]``, passes chain i of each partition from ``u_solver0`` to ``u_solver3``, then the top's segment i, and leaves at ``scan_out[i]``. The partitions' scan ports are therefore joined exactly as in the RTL, and only the top's own ports are rewired by stitching. The chains are stitched twice at each level. After the first global placement they follow location alone, so that the placer sees their nets. Once the clock tree is built they are stitched again by clock leaf, because a scan connection between flops of one leaf net meets hold at zero skew, while one between leaves meets it only as far as the tree balances them. Each leaf net is kept whole and sorted by its centroid from west to east, and the sorted flops are cut into eight strips of equal count, so that only the leaves at a strip's edge are split between two chains. In a partition a chain runs south through the leaves of the west half of its strip and north through those of the east half, so that both ends lie near the north edge. At the top segment i crosses strip i from the south edge of the band to the north edge, where the scan pins lie. Within a leaf the flops are taken row by row, every other row reversed. The chain lengths of a level differ by one flop at most. Mode ``shift`` clocks the chains at 100 MHz.

Power grid
----------

A partition uses M1 to M6 for signals. Its supply runs in the M1 and M2 rails and in straps on M5 and M6, and the M6 straps are its supply pins. The top uses M1 to M7 for signals, of which only M7 crosses the partitions. In the band the rails and the M5 and M6 straps repeat the partition's pattern. The mesh above is built one layer pair at a time, because a via stack from M6 straight to M9 leaves M7 pads over the layer's 0.64 um width limit and V6 cuts closer than 45 nm.

.. list-table:: Top supply grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch for each net (um)
     - joined to
   * - M7
     - vertical
     - 0.544
     - 10
     - M6 straps of the band, the partitions and the reorder macros
   * - M8
     - horizontal
     - 1.6
     - 6
     - M7 and M9
   * - M9
     - vertical
     - 1.6
     - 40
     - supply pins

Each reorder macro has its supply only on M4 bars under its own M1 to M4 blockage, so a macro grid covers it: M5 straps of 0.12 um every 4.32 um joined to the M4 bars, M6 straps of 0.288 um every 8.64 um above them, and the core's M7 straps joined to those M6 straps. About three M7 straps of each net cross each macro.

Supply enters through the M9 straps, which are the pins, at a pitch of 40 um for each net, matching the bumps. The reorder macros draw their current through the M7 straps that cross them, about three of each net, and need no M9 strap overhead. A 0.544 um M7 strap has 0.74 ohm/um, so the M7 straps stand 10 um apart and every point of them lies within 3 um of an M8 strap of the same net. M8 and M9 carry no signals, so M8 is made dense, and it spreads the current of each M9 strap across the 40 um between the pins.

The static IR drop limit of 3% of the supply is divided between the levels, because their drops add. A partition is small and is fed along every M6 strap from the mesh above it, so it gets 1%. The top carries the whole current from the bumps through the thin M9 and gets 2%.

.. list-table:: Macro power used for the grid
   :header-rows: 1

   * - macro
     - per macro (mW)
     - count
     - total (mW)
   * - 256 x 128
     - 6
     - 8
     - 48
   * - 64 x 256
     - 5
     - 12
     - 60
   * - 256 x 256
     - 10
     - 2
     - 20
   * - all
     -
     - 22
     - 128

These are estimates for the abstract SRAM models. Cell power comes from the activity of the sustained workload run.

Budgets
-------

Register to register
~~~~~~~~~~~~~~~~~~~~

.. list-table:: One register stage at SS (0.63 V, 100 C)
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1017
   * - setup uncertainty
     - -30
   * - clock on-chip variation, 5% on about 300 ps of unshared tree on each side
     - -30
   * - setup of the capturing flop
     - -28
   * - clock-to-output of the launching flop
     - -100
   * - left for the data path
     - 829
   * - logic, after the 5% data derate
     - 790

An SRAM read has a typical clock-to-output of 218 ps, derated by 10% because the macros have a typical view only. It is registered at once.

Hold buffers
~~~~~~~~~~~~

The flat limit is 10% of the standard-cell area, about 2,000 um\ :sup:`2` for four partitions of about 4,500 um\ :sup:`2` and a top of about 2,600 um\ :sup:`2`. The SRAMs need 50 ps of hold on each of their 4,804 inputs (1,068 in each partition and 532 at the top), and at FF an input needs about 25 to 45 ps of it added. One HB delay cell of the largest size (HB4xp67, 0.102 um\ :sup:`2`) per SRAM input is planned, about 490 um\ :sup:`2`. The top-to-partition ports take about 200 um\ :sup:`2` more. That leaves about two thirds of the allowance for the rest of the design.

Cells
~~~~~

The first estimates were 16,000 cells for the top's own logic, 28,000 for each partition and 128,000 flat. Synthesis of the frozen RTL gives 27,084, 31,834 and 154,420. The table counts each unit's cells in its level's synthesis, grouped by module. Macros are not counted, and every flop becomes a scan flop.

.. list-table:: Cells by unit, ``mud_top`` (partitions as black boxes)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - what sets the size
   * - ``u_mf_chain``
     - 5,685
     - 2,153
     - 265-bit entries, two in each of four taps
   * - ``u_reorder``
     - 5,566
     - 1,143
     - 512 valid and 512 drop flags with their set and clear decode, tag look-ups over 256 entries
   * - ``u_result_chain``
     - 3,257
     - 2,138
     - 265-bit capture and stage registers in four taps
   * - ``u_gram_chain``
     - 3,003
     - 1,129
     - 137-bit entries, two in each of four taps
   * - ``u_egress``
     - 2,618
     - 1,293
     - three 321-bit entries and the 320-bit output register
   * - ``u_sinr``
     - 1,474
     - 387
     - partial products of the diagonal sums and the code look-up
   * - ``u_sinr_fifo``
     - 1,402
     - 1,177
     - 16 entries of 72 bits
   * - ``u_distributor``
     - 1,036
     - 322
     - 265-bit output register, tag counts and recovery
   * - ``u_decoder``
     - 950
     - 456
     - map staging and the 137-bit output register
   * - ``u_mf_ingress``, ``u_gram_ingress``
     - 840, 474
     - 791, 398
     - three entries of 260 and 129 bits
   * - ``u_config``, ``u_reset``
     - 585, 12
     - 287, 3
     - the 266-bit map and its look-up
   * - between units
     - 182
     - 0
     - map look-ups shared by the configuration, decoder and SINR units
   * - total
     - 27,084
     - 11,677
     -

.. list-table:: Cells by unit, ``mud_solver`` at L = 2
   :header-rows: 1

   * - unit
     - cells
     - flops
     - what sets the size
   * - ``u_update``
     - 14,382
     - 2,364
     - two scale-and-add units of four components a cycle (8,835 cells), the q ring, the p word and the gather registers
   * - ``u_lanes``
     - 7,837
     - 1,132
     - two lanes of eight 16 x 8 half products each, the rotating 256-bit vector and the 128-bit window
   * - ``u_recip``
     - 4,912
     - 557
     - the inner product p\ :sup:`H` q, the normalizer, the radix-4 divider and the quotient product
   * - ``u_sequencer``
     - 2,053
     - 523
     - the 32-entry packet table and the 25-stage token line
   * - ``u_ports``
     - 1,632
     - 677
     - the Gram, MF and result port registers
   * - ``u_context``, ``u_loader``
     - 757, 216
     - 0, 12
     - write selects of the context macros, ring pointers
   * - between units
     - 45
     - 1
     - reset stage and shared signals
   * - total
     - 31,834
     - 5,266
     -

The top's first estimate was short by 69%. Its chains and port buffers register every wide word several times over, so the three chains alone take 11,945 cells, 43% of the top's cells are flops, and 6,507 are inverters, many of them behind flops whose only output is inverted. A partition is 14% over its estimate, and the difference lies in the update unit, whose two scale-and-add units handle four components a cycle. Neither figure is a target, and no function was added or removed to meet one.

Every cell count here is an estimate. SLVT cells may make up at most 28% of the cells.
