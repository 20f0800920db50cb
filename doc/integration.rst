Integration notes
=================

Jungfrau-MUD is one of four detectors in the baseband SoC, one for each 50 MHz carrier. Each detector sits between the combiner, which abuts its west edge and drives the Gram and MF streams, and the soft demapper, which lies across the die from its east edge and takes the egress stream. The detector is delivered as the hardened top ``mud_top`` with four placed copies of ``mud_solver``, on a die of 543.888 x 302.4 um. Ports, formats and behaviour are specified in *Interface and behaviour*, and the floorplan and budgets are derived in *Architecture and floorplan*.

Release 1.5 keeps the RTL and the bench, the partition's layout of release 1.3 with its eleven metal-only edits, and the top's floorplan and placement of release 1.4. The top is laid out again from that placement with a new clock stage, so the outline, the pins, the partitions, the keep-out and the corridor are unchanged. The reorder macros are now clocked ahead of the top's registers, the ingress registers lead the registers' mean, and the four partitions' clock pins are balanced. The top needs no metal-only edit, so its final layout is its base layout. The hand-off check now times the partition's constraints as well as the top's, and a trial route takes monitor nets through the top's abstract. Each partition is 119.88 x 213.84 um and the top's die is 543.888 x 302.4 um, with both reorder macros upright in the band above the partitions. Every figure below is that of release 1.5, from its ``make signoff`` on a clean checkout (run 108), which gave SIGNOFF PASS on ``mud_solver`` and on ``mud_top``, and from the own checks of the same run, unless a table names another run. Among those checks is the flat run, which times both levels together with the parasitics that sign-off extracted. The runs are numbered as in *Runs*. A figure that rests on the abstract SRAM models, on the power taken for them or on their typical-only timing view is marked as an estimate.

Outline and pins
----------------

The four partitions stand in a row along the south edge, and the top's own logic lies in the band above them, from y = 214.92 to 301.32 um. Both reorder macros stand upright at the east end of the band and face each other across a channel of 20.52 um, which holds the egress registers. The channels between the partitions and the 30.6 um strip east of ``u_solver3`` have no rows, so no cell of the top lies below the band.

.. list-table:: Outline of ``mud_top``, release 1.5
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 0 to 543.888
     - 0 to 302.4
   * - core
     - 1.728 to 542.16
     - 1.08 to 301.32
   * - ``u_solver0`` to ``u_solver3``, R0, 119.88 x 213.84 each
     - from 1.728, 131.712, 261.696 and 391.68, 10.104 apart
     - 1.08 to 214.92
   * - band
     - 1.728 to 542.16
     - 214.92 to 301.32
   * - ``u_reorder.u_rob_bank0``, MY, pins east
     - 455.14 to 488.39
     - 217.296 to 301.296
   * - ``u_reorder.u_rob_bank1``, R0, pins west
     - 508.91 to 542.16
     - 217.296 to 301.296

Every pin lies on the die edge. The pin shapes and their exact positions are those of ``mud_top.lef``.

.. list-table:: Signal pins of ``mud_top``, release 1.5
   :header-rows: 1

   * - interface
     - pins, in order along the edge
     - edge
     - layer
     - count
     - pin centres (um)
     - pitch (um)
   * - MF stream
     - ``in_mf_data[0]`` to ``[255]``, ``in_mf_first``, ``in_mf_last``, ``in_mf_ready``, ``in_mf_slot[0]``, ``[1]``, ``in_mf_valid``, south to north
     - west (x = 0)
     - M4
     - 262
     - y = 220.572 to 295.740
     - 0.288
   * - Gram stream
     - ``in_gram_data[0]`` to ``[127]``, ``in_gram_last``, ``in_gram_ready``, ``in_gram_valid``, south to north
     - west (x = 0)
     - M6
     - 131
     - y = 216.528 to 299.728
     - 0.640
   * - egress
     - ``out_data[0]`` to ``[319]``, ``out_first``, ``out_valid``, ``out_ready``, south to north
     - east (x = 543.888)
     - M6
     - 323
     - y = 216.912 to 299.344
     - 0.256
   * - clock, reset, scan and status
     - ``scan_in[0]`` to ``[7]``, ``rst_n``, ``clk``, ``scan_en``, ``stat_burst_error``, ``stat_gram_error``, ``stat_reset``, ``stat_resync``, ``scan_out[0]`` to ``[7]``, west to east
     - north (y = 302.4)
     - M5
     - 23
     - x = 262.476 to 281.484 (``clk`` at 270.252)
     - 0.864

Both ingress groups and the egress group lie within the band. The egress pins have no M4 shape, because ``u_rob_bank1`` stands against the core's east edge and blocks M1 to M4 just inside it. Their wires cross the macro on M6 to the egress registers in the channel. Thirty of them lie on the tracks of the M6 straps of the macro's own grid and are routed with a jog or on M7 over the macro. The supply pins are the M9 straps described under Supply.

Each partition has its 692 signal pins on M5 along its north edge, with centres 0.144 um apart, and its supply pins on its M6 straps. Its abstract blocks M1 to M6 over its whole outline.

.. list-table:: Signal pins of ``mud_solver``, as in ``mud_solver.lef`` of release 1.5
   :header-rows: 1

   * - pins, west to east
     - count
     - pin centres, from the partition's west edge (um)
   * - ``res_*``
     - 267
     - x = 10.188 to 48.492
   * - ``mf_*``
     - 267
     - x = 48.636 to 86.940
   * - ``clk``, ``rst_n``
     - 2
     - x = 87.084 and 87.228
   * - ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 17
     - x = 87.372 to 89.676
   * - ``gram_*``
     - 139
     - x = 89.820 to 109.692

Within a group the pins follow the order of their names. ``u_rob_bank0`` stands over 63.46 to 96.71 um of ``u_solver3``'s north edge, and the top reaches the 231 pins under it in the 2.38 um strip between the partition and the macro.

Signals are routed on M1 to M7 and the supply mesh takes M7 to M9, so the detector uses all layers over its whole outline and the chip cannot route across it, except in the monitor's keep-out and corridor.

Monitor keep-out and corridor
-----------------------------

The chip's process and thermal monitor gets a 25 x 25 um keep-out in the band and a corridor from it to the detector's north edge. The keep-out holds no cells of the detector and no rails, and the detector has no signal wiring in it on M1 to M7. The corridor holds no signal wiring of the detector on M5 to M7, and the detector's cells below it are wired on M1 to M4 only. The supply straps that cross both areas stay, and the M5 straps over the keep-out are the monitor's supply pins.

.. list-table:: Keep-out and corridor of ``mud_top``
   :header-rows: 1

   * - area
     - x (um)
     - y (um)
     - open layers in ``mud_top.lef``
   * - keep-out
     - 169.372 to 194.372
     - 245.62 to 270.62
     - M1 to M7, and the implant and well layers
   * - corridor
     - 188.764 to 191.952
     - 270.62 to 302.4
     - M5 to M7

The keep-out's centre (181.872, 258.12 um) lies 0.576 um east of one third of the die width and in the middle of the band. The corridor is the widest window over the keep-out that no M5 or M7 strap of the detector runs along, so every track in it is free from the keep-out's south edge to the die's north edge.

.. list-table:: Free tracks for the monitor
   :header-rows: 1

   * - layer
     - direction
     - pitch (um)
     - free tracks
     - straps that stay, as obstructions of the LEF
   * - M5
     - vertical
     - 0.048
     - 65 in the corridor, from the keep-out's south edge to the north edge
     - none in the corridor; over the keep-out six ``VDD`` and six ``VSS`` straps, which are supply pins
   * - M6
     - horizontal
     - 0.064
     - 448 across the corridor, 353 across the keep-out
     - four pairs across the corridor and three across the keep-out, 0.288 um wide, at a pitch of 8.64 um
   * - M7
     - vertical
     - 0.064
     - 49 in the corridor, from the keep-out's south edge to the north edge
     - none in the corridor; five straps over the keep-out, 0.544 um wide

.. list-table:: Supply pins of the monitor, M5, each 0.12 x 25 um from y = 245.62 to 270.62 um
   :header-rows: 1

   * - net
     - strap centres (um)
   * - ``VDD``
     - x = 171.4, 175.72, 180.04, 184.36, 188.68, 193.0
   * - ``VSS``
     - x = 171.208, 175.528, 179.848, 184.168, 188.488, 192.808

The chip team places the monitor and its sense wiring in the keep-out on M1 to M4, takes its supply from the M5 pins with vias from M4, and routes its readout nets up from M4 in the keep-out and north through the corridor on M5 or M7, with M6 for a jog between them, to the die's north edge at y = 302.4 um. The corridor reaches the north edge 70 um west of the detector's own pins there. No net of the chip may cross the detector elsewhere, because the abstract blocks every other part of M1 to M9. A check of the written abstract, run by ``make handoff``, holds the keep-out, the corridor's free tracks and both supply pins (*Own checks*). A second one routes 16 trial nets from M4 pins in the keep-out through the corridor to the north edge on the abstract, and all of them route with no violation (hand-off check of run 108). The router reports 33 supply straps at the blockages of the keep-out and the corridor in the top's layout, which it does not count as violations. They are listed in the run record *Monitor nets through the top's abstract*, and none of them is an overlap of metal.

Clock
-----

``clk`` is the only functional clock, 983.04 MHz (1017.25 ps) in mode ``func`` and 100 MHz (10 ns) in mode ``shift``. It must be the same clock that the combiner and the demapper use for their port registers, with no asynchronous crossing at any port. The tree of the top runs from the ``clk`` pin to its own flops, to both reorder macros and to the clock pins of the four partitions, and each partition has a tree of its own from its clock pin.

The port budgets count from the mean clock arrival at the detector's registers, taken at each corner on its own. That reference is the mean over the top's own registers, as sign-off of ``mud_top`` measures it with the ``clk`` pin driven by a BUFx4, and the top's port registers are placed near it. The combiner's launching registers and the demapper's capturing registers must be clocked at the same arrival, counted from the same edge of the chip's clock at the detector's ``clk`` pin.

.. list-table:: Mean clock arrival at the top's registers, from the ``clk`` pin, as sign-off of ``mud_top`` takes it (run 108)
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - farthest port register from the mean (ps)
   * - SS (0.63 V, 100 C)
     - 380.6
     - 17.6
   * - TT
     - 281.4
     - 14.9
   * - FF
     - 226.2
     - 13.1

Sign-off counts the budgets of each corner from the register clock pin nearest that corner's mean, and the hand-off constraints name that pin for each mode and corner (``u_result_chain.capture[93]`` at SS, ``u_result_chain.capture[33]`` at TT and ``u_decoder.out_payload[29]`` at FF). Timed with those files on sign-off's parasitics, every port's setup and hold slack equals sign-off's within 0.001 ps in both modes at all three corners (hand-off check of run 108).

Sign-off holds the port registers of each level within 5% of the period (50.9 ps) of that level's mean. The partition budgets count that much, and also up to 100 ps of skew between a band register and the partition that it feeds. The measured figures lie well inside both.

.. list-table:: Clock skew and insertion against the budgets' assumptions (run 108)
   :header-rows: 1

   * - item
     - assumed (ps)
     - measured (ps)
   * - port registers of the top, from its mean, worst corner
     - 50.9
     - 17.6 (sign-off, SS)
   * - port registers of the partition, from its mean, worst corner
     - 50.9
     - 27.8 (sign-off, SS)
   * - spread of the latest arrivals over the top's flops, flat, SS and FF
     -
     - 33.2 and 26.5
   * - spread of the latest arrivals over one partition's flops, flat, SS and FF
     -
     - 45.5 and 29.7
   * - mean arrivals of the four partitions' flops against each other, flat, SS and FF
     - 100
     - 9.3 and 10.3
   * - insertion, latest flop or memory clock pin of both levels, SS
     - at most 600
     - 437.1
   * - insertion, latest flop or memory clock pin of both levels, FF
     - at most 600
     - 273.7
   * - skew over both levels, flops and memory clock pins, SS
     - at most 100
     - 81.4 (estimate), 55.3 over flops alone
   * - skew over both levels, flops and memory clock pins, FF
     - at most 100
     - 57.4 (estimate), 45.2 over flops alone

The latest arrival lies at both corners at a flop of ``u_solver3`` (``u_ports.res_tag[7]`` at SS and ``u_update.p_new[148]`` at FF). The earliest lies at both corners at a context macro of ``u_solver2`` (``u_context.u_ctx_x``), because the memories of each partition are clocked ahead of its registers' mean, to give their inputs hold and their read paths setup. The skew over all clock pins is therefore an estimate at both corners, and the skew over flops alone is given beside it. *Architecture and floorplan*, section Clock, splits it into a budget.

The top clocks both reorder macros ahead of its own registers in the same way, with a planned lead of 30 ps at SS. The memory clock check of run 108 puts their clock pins 26.7 and 27.6 ps ahead of the registers' mean at SS and 15.2 and 16.4 ps ahead at FF, and the write data into them hold at least 12.1 ps at FF with no delay cell (estimates). The registers of the six ingress entries are clocked 12.0 to 14.6 ps ahead of the mean at SS and 3.4 to 6.8 ps ahead at FF, which lowers the delay that the stream inputs need for the budgets' hold minimum of 0.

The flat run meets setup and hold at both corners in both modes, with a worst setup slack of 30.3 ps at SS (in ``u_solver1``) and a worst hold slack of 30.2 ps at SS (``in_gram_valid``) and 8.3 ps at FF (a scan input of ``u_result_chain``), neither of them at a memory.

Hold
----

Hold is repaired at each level with delay cells, which the cell mix check counts as hold buffers. Because the scan chains are stitched by clock leaf once the tree is built (see Scan), most scan connections join two flops of one leaf net and need no delay cell. Release 1.5's layouts hold 3,595 hold buffers flat, 0.85% of the standard-cell area. Among them are 36 used spare HB cells, 9 in each partition, which the partition's metal-only edits put in series with a data pin or hang on a data net as a load. The edits use 44 spares in all, the two BUF and INV loads in each partition included. Every level holds at least +5 ps of hold at SS and FF in both modes, flat too.

.. list-table:: Hold buffers, cell mix check of run 108
   :header-rows: 1

   * - level
     - hold buffers
     - of them used HB spares
   * - ``mud_solver``, each instance
     - 689
     - 9
   * - ``mud_top``, its own logic
     - 839
     - 0
   * - detector, flat
     - 3,595
     - 36
   * - share of the standard-cell area, flat
     - 0.85%
     -

The top's 839 hold buffers are 739 delay cells that its hold repair placed and 100 input buffers that the repair sized to HB cells. Counted by the end points that each one feeds through the buffers behind it, in the layout of run 108, they lie as follows:

.. list-table:: Hold buffers of ``mud_top`` by what they feed, run 108
   :header-rows: 1

   * - path
     - hold buffers
   * - stream input ports to the ``u_mf_ingress`` registers
     - 641
   * - stream input ports to the ``u_gram_ingress`` registers
     - 92
   * - ``u_distributor``
     - 4
   * - write data of both reorder macros
     - 0
   * - other scan inputs
     - 59
   * - other data inputs (30 of them in ``u_sinr``)
     - 43

The ingress paths take the most, because the port budgets' minimum of 0 holds each stream input from the top's mean clock arrival. The write data of the reorder macros need none, because the macros are clocked ahead of the result chain that writes them. The run record *Memory clock, ingress lead and partition pins* gives the trials behind these counts.

Spare cells and late changes
----------------------------

Both levels hold groups of spare cells, which a late change can take into use with new wires and vias alone. They are physical cells like taps and fillers, and stand in neither the RTL nor the synthesized netlist. A partition holds 39 groups and the top 100, 3,840 cells and 279.9 um\ :sup:`2` flat. The release's edits use 11 of them in each partition and none at the top, which leaves 3,796 unused flat (277.1 um\ :sup:`2`). Every point of the rows, and every signal pin of a macro or partition, lies within 25 um of a group, counted along x plus along y. *Architecture and floorplan*, section Spare cells, gives the mix of a group and the rules of placement.

In the netlists and the GDS a spare is an instance named ``spare_<group>_<kind><index>``. While unused, its inputs sit on the tie net ``spare_<group>_lo`` of its group and its outputs are open. A timer sees no path through an unused spare, and an equivalence check of the netlist sees dead logic. The hand-off views contain the spares of both levels.

A change at chip level that needs the detector to change follows these steps:

#. The change is written as netlist edits of the level concerned in ``eco/mud_solver.eco`` or ``eco/mud_top.eco``, one edit a line (``buffer``, ``load``, ``gate``, ``connect``, ``disconnect``), named by the instance pins and nets of the routed netlist.
#. ``make`` rebuilds the base layouts from the committed scripts, and the metal-only stage maps each added gate onto the nearest unused spare of its kind, rewires it and routes only the nets it touched. It stops and names the gate when no spare of that kind lies within 25 um, and stops on any violation of the detailed route or on negative slack.
#. The stage also stops when the change breaks a bound against the base: the worst setup slack at SS may fall by 2 ps at most, an end point whose setup slack falls by more than 5 ps must keep 200 ps, and the worst hold slack at SS and FF may not fall at all. It names every hold end point below the base's worst. The flat check holds every end point of both levels to the same bounds, with the port budgets of both layouts counted from the base's reference register, and ``make signoff`` runs it whenever an edit list holds an edit. The flat check proper, and each level's sign-off, count the budgets from the register nearest the mean clock arrival, which an edit can move to another register and so move every port path by a picosecond or so without an edit on it. These bounds serve edits that raise hold; a change of function states its own setup bounds in the stage's settings of its level, since a gate in series delays every end point behind it.
#. An edit that raises hold at a port register adds delay on the register's only path, and costs more setup at SS than it gives hold at FF. The release raises the partition's port registers by loads alone (a spare's input on the data net, 4.2 to 9.7 ps of hold for 10.8 to 20.4 ps of setup on the flow's extraction), since they keep only about 225 ps of setup. At the top a delay cell at a bit's input buffer moves all three entries of the bit together, but release 1.4's 14 such edits, applied to release 1.5's base, took six ingress end points below 200 ps of setup at SS and were stopped by the stage's bound (run record *Memory clock, ingress lead and partition pins*). Release 1.5's base meets its hold goals without them, so the top has no edit. A delay on one register's pin alone can reroute a port net and bring the data earlier to a neighbour, which the bound over every end point catches.
#. Sign-off's frozen table compares the result with the base layout of the same build, and the base-layer check compares the two GDS files. Only wires and vias may differ. An edit to the partition changes all four instances, so a fix for one instance is made at the top, on that instance's side of the pins.
#. The top is laid out on the views of the partition's base layout, so an edit to the partition leaves the top's layout as it is, and only the top's sign-off and the flat check see the partition's final views. The hand-off's partition views are those of the final layout, which are the views that the top's sign-off timed.
#. A change of function also needs its RTL as a patch in ``eco/``, its own sign-off configuration and its equivalence proved against the resynthesized patch.

A change that needs a register, more spares of one kind than lie within reach, or a new cell of any kind needs a new layout of the base layers.

Port budgets
------------

Every budget below counts from the mean arrival of the Clock section, at each corner on its own. It is a requirement on the neighbours' port registers. The chip's clock tree must clock the combiner's launching registers and the demapper's capturing registers so that their clock-to-output, wire and setup fit within the budget when measured from that mean arrival. Any difference between their clock arrival and the detector's mean counts against the budget.

.. list-table:: Outside delay allowed at the ports of ``mud_top``, mode ``func``
   :header-rows: 1

   * - ports
     - direction
     - maximum (ps)
     - minimum (ps)
     - drive and load
   * - ``in_gram_*``, ``in_mf_*`` inputs
     - in
     - 400
     - 0
     - BUFx4, 4 fF
   * - ``in_gram_ready``, ``in_mf_ready``
     - out
     - 400
     - 0
     - 4 fF
   * - ``out_ready``
     - in
     - 510
     - 0
     - BUFx4, 10 fF
   * - ``out_*``
     - out
     - 510
     - 0
     - 10 fF
   * - ``rst_n``, ``stat_*``, ``scan_*``
     - in and out
     - 406.9 (40% of the period)
     - 0
     - BUFx4, 4 fF

A maximum is the part of the period that the outside logic and wire may take. For an input, a minimum of 0 means that the outside may change the data as early as the mean clock arrival and the detector still holds it. For an output, it means that the outside may ask for no hold time beyond that arrival. In mode ``shift`` every port gets 40% of the 10 ns period (4000 ps). All port paths meet these budgets in the top's sign-off of run 108, at all three corners and in both modes.

Every stream input reaches its port registers through an input buffer and, where hold repair needed it, delay cells, with no logic on the way. Every stream output is driven by a register through an output buffer. The one exception is ``out_ready``, which reaches the enable of the egress output clock gate (``u_egress.u_out_gate``) through logic as well as its registers. A clock gate is clocked at the head of its branch and its enable needs about 90 ps of setup, so this path keeps less margin than the other inputs, +89.2 ps at SS in the top's sign-off of run 108, and the combiner's side must not take more than the 510 ps budget there.

Partition port budgets
----------------------

The chip does not drive the partitions, but a flat timing run or an ECO at the chip sees their ports. Every signal between the top and a partition is registered on both sides and gets one full cycle, which includes the skew of the clock trunk. The partition's SDC view splits that cycle at the partition's pins, and one set of budgets holds for all four instances. The budgets count from the partition's own mean clock arrival, 229.3, 170.7 and 138.2 ps from its ``clk`` pin at SS, TT and FF as its sign-off takes them (run 108), and the partition's hand-off constraints name the register nearest that mean at each corner.

.. list-table:: ``mud_solver`` budgets, from its mean clock arrival
   :header-rows: 1

   * - ports
     - mode
     - maximum
     - minimum
     - drive and load
   * - inputs except ``clk``
     - ``func``
     - 559.49 ps (55%)
     - 0
     - BUFx4
   * - outputs
     - ``func``
     - 508.63 ps (50%)
     - 0
     - 10 fF
   * - inputs except ``clk``
     - ``shift``
     - 5000 ps (50%)
     - 0
     - BUFx4
   * - outputs
     - ``shift``
     - 6000 ps (60%)
     - 0
     - 10 fF

Each side of a port path is costed at the slow corner with the derates of sign-off. The top's side of an input counts the uncertainty (30 ps), the full 100 ps of skew allowed between the band register and the partition's mean, the variation of the unshared clock path (35 ps), the band register's clock-to-output (76 ps), and its wire and buffer to the partition's pin (60 ps). The partition's side counts its own uncertainty (30 ps), clock variation (25 ps), input buffer and wire (50 ps), a port register up to 50.9 ps early against its mean, and setup (43 ps). An output is costed the same way in the other direction. The spare of each direction is then split evenly between the two sides and the result rounded to a share of the period. The items are derived in *Timing constraints*, section Partition budgets.

.. list-table:: Derivation at SS, ``T = 1017.25`` ps
   :header-rows: 1

   * - direction
     - top side (ps)
     - partition side (ps)
     - spare (ps)
     - outside delay at the partition (ps)
     - spare left at the partition and at the top (ps)
   * - top to partition
     - 301
     - 199
     - 517
     - 301 + 517 / 2, about 560, set to 559.49
     - 259 and 258
   * - partition to top
     - 268
     - 258
     - 491
     - 268 + 491 / 2, about 514, set to 508.63
     - 251 and 241

The trunk skew is counted at its limit, so an instance whose trunk arrives later than the others only moves within that allowance, and the budgets are the same for ``u_solver0`` to ``u_solver3``. In the flat run of run 108 the mean arrivals of the four partitions' registers lie within 9.3 ps of each other at SS and 10.3 ps at FF, ``u_solver2`` being the earliest. The derivation assumes that an input reaches only the data pins of its port registers, with no clock gate enabled straight from a port.

In mode ``shift`` the chains pass from one partition to the next with no register between them, so the budgets of the sending output and the receiving input share one 10 ns cycle with the top's wire and the skew between the two instances. The outside parts add up to 11,000 ps, 1,000 ps more than the period, and the worst hop needs 256.7 ps of them at SS for wire and skew (``u_solver2`` to ``u_solver3``). The input budget also covers the top's own 4000 ps at ``scan_in`` and its wire to ``u_solver0``, which arrives 4208.0 ps after ``u_solver0``'s mean at SS. The flat check of run 108 holds every hop and every scan pin to both partitions' budgets at SS and FF (*Timing constraints*, section Scan hops).

Reset
-----

``rst_n`` is synchronous and active low, so the chip must synchronize its reset to ``clk`` before the pin. A low level of one cycle is a full reset. The detector has one reset domain. It pipelines the reset inside, so that every flop of both levels leaves reset on the same edge, and its ready outputs stay low until the whole pipeline is released. The edge-by-edge timing is given in *Interface and behaviour*, section Reset.

The combiner need not be reset with the detector. It keeps sending, and the detector discards both streams until it can resume at a slot start. Results still in flight at the reset are lost and produce no egress word.

Configuration every slot
------------------------

The combiner must send a configuration packet at the start of every slot, ahead of the slot's first Gram packet. After a reset the detector solves nothing until it has accepted a configuration packet, and it resumes only at a slot marker that follows one. A configuration packet is also decoded and applied during recovery from an error, while Gram packets are discarded. Sending it every slot therefore limits the loss after an error to the rest of that slot, and after a reset to the rest of that slot and to every slot whose first Gram packet the detector had already accepted before the reset, and to one more slot when the Gram stream was exactly 16 packets ahead at the reset.

Slot numbers and markers
------------------------

Every Gram packet carries its slot's 2-bit number, and the first Gram packet of a slot also carries the first-of-slot flag. The first RE of the slot carries ``in_mf_first`` with the same number on ``in_mf_slot``. The combiner must advance the number by one each slot, modulo 4, and every slot must hold at least six Gram packets. During recovery the detector compares each MF marker with the number of the next slot start in its SINR FIFO and resumes only where they are equal, so it never pairs one slot's REs with another slot's matrices while every marker carries its own slot's number. A marker with another number is discarded with its slot where it stands in step with that slot's first Gram packet (*Interface and behaviour*, section Resynchronization). The Gram stream may run ahead of the MF stream by up to 16 Gram packets, and the detector never needs it to run further ahead, nor the MF stream to run ahead of it, to recover.

Egress and ``out_first``
------------------------

Every accepted RE returns one 320-bit word, in arrival order. ``out_first`` is high on the word of the first RE of each slot. REs discarded after an error produce no word, so the demapper must realign its RE count on ``out_first`` and not on a count of words since reset. The egress never drops a word for backpressure. ``out_ready`` may be held low for any time. The detector then stalls the MF stream once its 512 tags are in use, and the Gram stream once the 16-entry SINR FIFO is full.

Status flags
------------

.. list-table::
   :header-rows: 1

   * - flag
     - kind
     - set by
     - cleared by
   * - ``stat_gram_error``
     - sticky
     - a malformed packet on the Gram stream
     - reset, or bit 32 of a configuration packet
   * - ``stat_burst_error``
     - sticky
     - an MF burst that does not match its Gram packet
     - reset, or bit 32 of a configuration packet
   * - ``stat_reset``
     - sticky
     - a reset of the detector
     - bit 32 of a configuration packet
   * - ``stat_resync``
     - live
     - discarding REs and Gram packets up to a slot start on which both streams agree
     - leaving resynchronization

The flags are synchronous to ``clk``. The chip can collect the sticky flags in a status register and raise an interrupt on them. ``stat_resync`` is high for as long as data are being discarded.

Scan
----

``scan_en`` selects shift for every scan flop and is also the test enable of every clock gate. There are eight chains. Chain i enters at ``scan_in[i]``, passes chain i of ``u_solver0``, ``u_solver1``, ``u_solver2`` and ``u_solver3`` in that order, then segment i of the top, and leaves at ``scan_out[i]``. All flops of both levels are on the chains. At each level the chains are stitched by clock leaf once the clock tree is built, so that most scan connections join two flops of one leaf net. The order of the flops along a chain is therefore that of the layout's netlist and not that of the RTL. The chains of each level are balanced to within one flop. Mode ``shift`` clocks the chains at 100 MHz, so the longest chain, 4,096 flops, loads in 40.96 us. Capture runs at the functional clock with ``scan_en`` low, which mode ``func`` times.

.. list-table:: Chains, counted by the checks of run 108
   :header-rows: 1

   * - chain
     - each partition (flops)
     - top segment (flops)
     - total (flops)
     - ``scan_out[i]`` inverted
   * - 0
     - 658
     - 1,459
     - 4,091
     - yes
   * - 1
     - 658
     - 1,460
     - 4,092
     - no
   * - 2
     - 658
     - 1,459
     - 4,091
     - yes
   * - 3
     - 659
     - 1,460
     - 4,096
     - no
   * - 4
     - 658
     - 1,460
     - 4,092
     - no
   * - 5
     - 658
     - 1,459
     - 4,091
     - yes
   * - 6
     - 658
     - 1,460
     - 4,092
     - no
   * - 7
     - 659
     - 1,460
     - 4,096
     - no
   * - all
     - 5,266
     - 11,677
     - 32,741
     -

Where the table says so, a chain delivers the complement of its input at ``scan_out[i]``, because the number of inverting stages along it is odd. The scan shift check of run 108 passed 128 bits through each of the eight chains of the flat netlist and read all of them back.

Supply
------

``VDD`` and ``VSS`` enter on M9 straps, which are the detector's supply pins. Each strap is 1.6 um wide and runs the full core height, from y = 1.071 to 301.329 um. The straps of each net are 40 um apart, matching the bump pitch, and the two nets alternate 20 um apart.

.. list-table:: M9 supply pins, release 1.5
   :header-rows: 1

   * - net
     - straps
     - strap centres (um)
   * - ``VDD``
     - 13
     - x = 36.728 + 40 k, k = 0 to 12 (36.728 to 516.728)
   * - ``VSS``
     - 14
     - x = 16.728 + 40 k, k = 0 to 13 (16.728 to 536.728)

The M9 pattern starts 15 um east of the core's west edge (x = 1.728 um), and the M7 straps start 5.528 um east of it, ``VSS`` at x = 7.256 + 10 k and ``VDD`` at 12.256 + 10 k. The reorder macros have their supply only on M4 under their own blockage, so each is fed through a grid of its own (M5 straps on its M4 bars and M6 straps above them), which the M7 straps that cross the macro join to the mesh. One M9 strap of each net crosses each macro, and a ``VSS`` strap at x = 496.728 um runs along the channel between them.

.. list-table:: Supply straps over the reorder macros, strap centres in um
   :header-rows: 1

   * - macro
     - M9 ``VDD``
     - M9 ``VSS``
     - M7 ``VDD``
     - M7 ``VSS``
   * - ``u_rob_bank0`` (x = 455.14 to 488.39)
     - 476.728
     - 456.728
     - 462.256, 472.256, 482.256
     - 457.256, 467.256, 477.256, 487.256
   * - ``u_rob_bank1`` (x = 508.91 to 542.16)
     - 516.728
     - 536.728
     - 512.256, 522.256, 532.256
     - 517.256, 527.256, 537.256

.. list-table:: Supply grid of ``mud_top``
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
     - the M6 straps of the band, of the partitions and of the reorder macros' grid
   * - M8
     - horizontal
     - 1.6
     - 6
     - M7 and M9
   * - M9
     - vertical
     - 1.6
     - 40
     - the supply pins

A partition has its supply in the M1 and M2 rails and in straps on M5 and M6, and its M6 straps are its supply pins, which the top's M7 straps meet. The static drop limit of 3% of the supply is shared between the levels, because their drops add. A partition gets 1% and the top 2%.

.. list-table:: Static IR drop at the workload's power (estimate), run 108
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
   * - ``mud_solver``, from its M6 supply pins
     - 1%
     - 0.433% (3.03 mV)
     - 0.431% (3.02 mV)
   * - ``mud_top``, from its M9 supply pins
     - 2%
     - 0.843% (5.90 mV)
     - 0.901% (6.31 mV)
   * - both levels together, IR split check
     - 3%
     - 1.276%
     - 1.332%

Each drop is static, as a share of the 0.7 V supply, and is computed with an ideal supply on all supply pins of its level, at the power of the workload below. The drop in the chip's grid and bumps above the M9 straps is not included, so the chip must feed every strap of both nets. The figures are estimates, because the macros' share of the power is.

Power
-----

Power is that of the sustained workload of the testbench, at TT in mode ``func`` with ``clk`` at 1.018 ns. The activity comes from a run without cell delays, so glitch power is left out. The top's run counts each of the four partitions with the power of the partition's own run, which is that of ``u_solver0`` under the top's workload, the partition that carries the most PRBs.

.. list-table:: Power at the workload (estimate), run 108
   :header-rows: 1

   * - item
     - total (mW)
     - of which macros (mW)
   * - ``mud_solver``, each instance
     - 51.90
     - 41.01
   * - ``mud_top``, its own logic and the two reorder macros
     - 30.15
     - 25.55
   * - detector, the top with four partitions
     - 237.73
     - 189.57

The instance power is broken down below by kind of cell (``scripts/power_breakdown.py``, which meets sign-off's totals to 0.000%). The clock network holds the clock gates, the tree buffers and the memories' clock chains, and the hold cells are the delay cells of hold repair. The memories take about 80% of the total.

.. list-table:: Workload power by kind of cell (estimate), run 108
   :header-rows: 1

   * - kind
     - ``mud_top``, own (mW)
     - ``mud_solver``, each (mW)
     - detector (mW)
     - share of the detector
   * - clock network
     - 1.733
     - 1.762
     - 8.782
     - 3.7%
   * - registers
     - 2.273
     - 4.604
     - 20.688
     - 8.7%
   * - combinational
     - 0.558
     - 4.504
     - 18.575
     - 7.8%
   * - hold cells
     - 0.039
     - 0.018
     - 0.110
     - under 0.1%
   * - memories
     - 25.548
     - 41.006
     - 189.573
     - 79.7%
   * - total
     - 30.151
     - 51.895
     - 237.729
     - 100%

Estimates
---------

The SRAMs are abstract models. Sign-off counts each macro with the power of its own model at the workload, about 2.8 mW, and adds the power taken for the grid, 6 mW per 256 x 128, 5 mW per 64 x 256 and 10 mW per 256 x 256 (128 mW for the 22 macros). All power and IR drop figures are therefore estimates. The macros also have a typical-only timing view, derated by 10% at both corners, so the slack of every path that starts or ends at an SRAM and every clock arrival at an SRAM clock pin is an estimate. The flat run's insertion and skew include the 22 SRAM clock pins, and a figure measured at one of them is marked.

Hand-off views
--------------

``make handoff`` writes the 30 views of both levels into ``build/handoff`` from their final layouts. Each view is written again only when the content of its sources changes. The views of ``mud_solver`` are needed only to time or check the detector flat, with the partition's netlist and parasitics under each of ``u_solver0`` to ``u_solver3``.

.. list-table::
   :header-rows: 1

   * - file
     - contents and use
   * - ``mud_top.gds``
     - layout of the detector with the four partitions merged in, for the chip's GDS merge
   * - ``mud_top.lef``
     - abstract for placement and routing at the chip: outline, signal pins with their layers, ``VDD`` and ``VSS`` pins on the M9 straps and on the M5 straps over the monitor keep-out, and obstructions. Every layer in use is blocked over the whole outline, except that M1 to M7 and the implant layers are left open over the keep-out and M5 to M7 over the monitor corridor, with the straps that cross both blocked (section Monitor keep-out and corridor).
   * - ``mud_top_slow.lib``, ``mud_top_typical.lib``, ``mud_top_fast.lib``
     - timing models at SS, TT and FF, for timing the chip with the detector as one cell. Each is written in a session with its corner alone, from the ``func`` constraints without ``set_driving_cell``.
   * - ``mud_top.v``
     - routed netlist without tap and fill cells, the partitions as instances of ``mud_solver``, for gate-level simulation and equivalence checks at the chip
   * - ``mud_top_slow.spef``, ``mud_top_typical.spef``, ``mud_top_fast.spef``
     - parasitics of the detector's own routing, with couplings. The kit has one extraction model, so the three files are copies of one extraction.
   * - ``mud_top.func.slow.sdc``, ``.func.typical.sdc``, ``.func.fast.sdc``, ``.shift.slow.sdc``, ``.shift.typical.sdc``, ``.shift.fast.sdc``
     - constraints of each mode at SS, TT and FF, with the clock propagated. Sign-off times each corner in a session of its own and counts the port budgets from the register clock pin nearest the mean clock arrival at that corner, and each file names the pin of its corner. The files of one mode differ only in that pin, so a timer that loads several corners in one session must take each corner's budgets from its own file. Timed on the netlist and parasitics of the top's sign-off run, every port's setup and hold slack equals sign-off's within 0.001 ps in both modes at all three corners (hand-off check of run 108).
   * - ``mud_solver.gds``, ``.lef``, ``.v``, ``_slow.lib`` to ``_fast.lib``, ``_slow.spef`` to ``_fast.spef``, ``.func.slow.sdc`` to ``.shift.fast.sdc``
     - the same set for the partition, from its final layout. The top's layout stages read the views of the partition's base layout, and the partition keeps release 1.3's eleven metal-only edits, so its base and final timing views differ. The top's sign-off, the flat check and the hand-off read the final views, so the top is signed off against the partition views that are handed off. The partition's constraints files name ``u_update.x_new[63]``, ``x_new[67]`` and ``x_new[50]`` at SS, TT and FF, the registers of its own sign-off, and on that run's netlist and parasitics every port's setup and hold slack equals the one that the partition's own constraints give, to 0.000 ps in both modes at all three corners (hand-off check of run 108).

Times in the SDC files are in ps and capacitances in fF, as in the ASAP7 cell libraries, so a timer must read a cell library before the memories' views, which are in ns. The logs and content stamps of the views are kept in ``build/handoff/work``.

``make flat-reports`` writes the flat timing and clock reports of both levels into ``build/flat``, from the netlists and extracted parasitics of the two sign-off runs. Each report names its inputs and marks every figure that rests on the abstract SRAM models as an estimate.
