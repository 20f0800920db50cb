Integration notes
=================

Jungfrau-MUD is one of four detectors in the baseband SoC, one for each 50 MHz carrier. Each detector sits between the combiner, which abuts its west edge and drives the Gram and MF streams, and the soft demapper, which lies across the die from its east edge and takes the egress stream. The detector is delivered as the hardened top ``mud_top`` with four placed copies of ``mud_solver``, on a die of 545.508 x 303.21 um. Ports, formats and behaviour are specified in *Interface and behaviour*, and the floorplan and budgets are derived in *Architecture and floorplan*.

The figures in these notes are those of the final layouts of release 1.1. They come from the whole sign-off run of ``mud_solver`` (run 36) and of ``mud_top`` (run 37), both SIGNOFF PASS, and from the own checks on the files of these two runs (run 38). Among those checks is the flat run, which times both levels together with the parasitics that sign-off extracted. The runs are numbered as in *Runs*. Release 1.1 keeps the floorplan, pins, RTL and constraints of release 1.0. Its layouts have new clock trees, scan chains stitched by clock leaf once the tree is built and far fewer hold buffers, and the partition's timing views are written from the same extraction as sign-off's. The release build from a clean checkout (runs 39 to 41) gave the same GDS at both levels, file for file, so every figure here is also that of release 1.1. A figure that rests on the abstract SRAM models, on the power taken for them or on their typical-only timing view is marked as an estimate.

Outline and pins
----------------

The four partitions stand in a row along the south edge, and the top's own logic lies in the band above them, from y = 220.86 to 302.13 um, with the reorder macros in a column at the east end. Every pin lies on the die edge. The pin shapes and their exact positions are those of ``mud_top.lef``.

.. list-table:: Signal pins of ``mud_top``, as built in the layout of run 37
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
     - y = 223.932 to 299.100
     - 0.288
   * - Gram stream
     - ``in_gram_data[0]`` to ``[127]``, ``in_gram_last``, ``in_gram_ready``, ``in_gram_valid``, south to north
     - west (x = 0)
     - M6
     - 131
     - y = 224.080 to 298.960
     - 0.576
   * - egress
     - ``out_data[0]`` to ``[319]``, ``out_first``, ``out_valid``, ``out_ready``, south to north
     - east (x = 545.508)
     - M6
     - 323
     - y = 230.608 to 292.432
     - 0.192
   * - clock, reset, scan and status
     - ``scan_in[0]`` to ``[7]``, ``rst_n``, ``clk``, ``scan_en``, ``stat_burst_error``, ``stat_gram_error``, ``stat_reset``, ``stat_resync``, ``scan_out[0]`` to ``[7]``, west to east
     - north (y = 303.21)
     - M5
     - 23
     - x = 263.244 to 282.252 (``clk`` at 271.020)
     - 0.864

Both ingress groups and the egress group lie within the band. The egress pins have no M4 shape, because the upper reorder macro blocks M1 to M4 just inside the east edge, so their wires reach the egress registers over the macro on M6. The supply pins are the M9 straps described under Supply.

Signals are routed on M1 to M7 and the supply mesh takes M7 to M9, so the detector uses all layers over its whole outline and the chip cannot route across it.

Monitor keep-out
----------------

The chip's process and thermal monitor gets a 25 x 25 um keep-out in the band.

.. list-table:: Keep-out, as built in the layout of run 37
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - keep-out
     - 169.912 to 194.912
     - 248.995 to 273.995
   * - centre
     - 182.412
     - 261.495

The centre lies 0.576 um east of one third of the die width and in the middle of the band. The keep-out holds no cells of the detector, and the detector has no wiring in it on M1 to M4, which are left to the monitor and its sense wiring. Above M4 the detector's signal wiring and supply mesh may cross it.

Clock
-----

``clk`` is the only functional clock, 983.04 MHz (1017.25 ps) in mode ``func`` and 100 MHz (10 ns) in mode ``shift``. It must be the same clock that the combiner and the demapper use for their port registers, with no asynchronous crossing at any port. The tree of the top runs from the ``clk`` pin to its own flops, to both reorder macros and to the clock pins of the four partitions, and each partition has a tree of its own from its clock pin.

The port budgets count from the mean clock arrival at the detector's registers, taken at each corner on its own. That reference is the mean over the top's own registers, as sign-off of ``mud_top`` measures it with the ``clk`` pin driven by a BUFx4, and the top's port registers are placed near it. The combiner's launching registers and the demapper's capturing registers must be clocked at the same arrival, counted from the same edge of the chip's clock at the detector's ``clk`` pin.

.. list-table:: Mean clock arrival at the top's registers, from the ``clk`` pin, run 37
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - farthest port register from the mean (ps)
   * - SS (0.63 V, 100 C)
     - 377.7
     - 20.7
   * - TT
     - 279.8
     - 11.9
   * - FF
     - 225.1
     - 9.0

Sign-off holds the port registers of each level within 5% of the period (50.9 ps) of that level's mean. The partition budgets count that much, and also up to 100 ps of skew between a band register and the partition that it feeds. The measured figures lie well inside both.

.. list-table:: Clock skew and insertion against the budgets' assumptions
   :header-rows: 1

   * - item
     - assumed (ps)
     - measured (ps)
     - run
   * - port registers of the top, from its mean, worst corner
     - 50.9
     - 20.7
     - 37
   * - skew among the registers of the top
     -
     - 35.0
     - 37
   * - port registers of the partition, from its mean, worst corner
     - 50.9
     - 18.5
     - 36
   * - skew among the registers of the partition
     -
     - 27.3
     - 36
   * - insertion, latest flop or memory clock pin of both levels, SS
     - at most 600
     - 431.1 (estimate), 425.3 at a flop
     - 38
   * - insertion, latest flop or memory clock pin of both levels, FF
     - at most 600
     - 270.0
     - 38
   * - skew over both levels, flops and memory clock pins, SS
     - at most 100
     - 73.7 (estimate), 47.2 over flops alone
     - 38
   * - skew over both levels, flops and memory clock pins, FF
     - at most 100
     - 52.8 (estimate), 40.6 over flops alone
     - 38

At SS the latest arrival lies at the clock pin of the upper reorder macro (``u_reorder.u_rob_bank0``), so the insertion at SS is an estimate. The latest flop at SS is ``u_egress.out_first``. At FF the latest arrival lies at a flop of ``u_solver0`` (``u_ports.res_data[212]``), so that figure rests on no SRAM model. The memories of each partition are clocked ahead of its registers to give their inputs more hold margin, and the earliest arrival lies at the clock pin of a Gram macro in ``u_solver1`` at both corners. The skew over all clock pins is therefore an estimate, and the skew over flops alone is given beside it. The flat run also meets setup and hold at both corners in both modes, with a worst setup slack of 31.8 ps at SS and a worst hold slack of 4.4 ps at FF, the latter on the input ``in_mf_data[242]``.

Hold
----

Hold is repaired at each level with delay cells, which the cell mix check counts as hold buffers. Because the scan chains are stitched by clock leaf once the tree is built (see Scan), most scan connections join two flops of one leaf net and need no delay cell. The layouts of runs 36 and 37 hold 3,661 hold buffers flat, 0.81% of the standard-cell area, against 22,218 and 4.59% in release 1.0.

.. list-table:: Hold buffers, cell mix check of run 38, and of run 19 for release 1.0
   :header-rows: 1

   * - level
     - release 1.1
     - release 1.0
   * - ``mud_solver``, each instance
     - 793
     - 2,729
   * - ``mud_top``, its own logic
     - 489
     - 11,302
   * - detector, flat
     - 3,661
     - 22,218
   * - share of the standard-cell area, flat
     - 0.81%
     - 4.59%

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

A maximum is the part of the period that the outside logic and wire may take. For an input, a minimum of 0 means that the outside may change the data as early as the mean clock arrival and the detector still holds it. For an output, it means that the outside may ask for no hold time beyond that arrival. In mode ``shift`` every port gets 40% of the 10 ns period (4000 ps). Every stream port is registered directly inside the detector, with no logic between the pin and the flop. All port paths meet these budgets in run 37, at all three corners and in both modes.

Partition port budgets
----------------------

The chip does not drive the partitions, but a flat timing run or an ECO at the chip sees their ports. Every signal between the top and a partition is registered on both sides and gets one full cycle, which includes the skew of the clock trunk. The partition's SDC view splits that cycle at the partition's pins, and one set of budgets holds for all four instances.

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
   * - all ports except ``clk``
     - ``shift``
     - 4000 ps (40%)
     - 0
     - BUFx4, 10 fF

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

The trunk skew is counted at its limit, so an instance whose trunk arrives later than the others only moves within that allowance, and the budgets are the same for ``u_solver0`` to ``u_solver3``. In the flat run of run 38 the mean arrivals at the four partitions' flops lie within 10.8 ps of each other at SS and 12.0 ps at FF, ``u_solver1`` being the earliest, and no flop of the top is more than 36.1 ps at SS from the mean of any partition. The derivation assumes that an input reaches only the data pins of its port registers, with no clock gate enabled straight from a port.

Reset
-----

``rst_n`` is synchronous and active low, so the chip must synchronize its reset to ``clk`` before the pin. A low level of one cycle is a full reset. The detector has one reset domain. It pipelines the reset inside, so that every flop of both levels leaves reset on the same edge, and its ready outputs stay low until the whole pipeline is released. The edge-by-edge timing is given in *Interface and behaviour*, section Reset.

The combiner need not be reset with the detector. It keeps sending, and the detector discards both streams until it can resume at a slot start. Results still in flight at the reset are lost and produce no egress word.

Configuration every slot
------------------------

The combiner must send a configuration packet at the start of every slot, ahead of the slot's first Gram packet. After a reset the detector solves nothing until it has accepted a configuration packet, and it resumes only at a slot marker that follows one. A configuration packet is also decoded and applied during recovery from an error, while Gram packets are discarded. Sending it every slot therefore limits the loss after a reset or an error to the rest of that slot, and to the next slot as well when the Gram stream had already run ahead past its start.

Slot numbers and markers
------------------------

The first Gram packet of a slot carries the first-of-slot flag and a 2-bit slot number, and the first RE of the slot carries ``in_mf_first`` with the same number on ``in_mf_slot``. The combiner must advance the number by one each slot, modulo 4. The detector resumes only at a Gram marker and an MF marker with equal numbers, so it never pairs one slot's REs with another slot's matrices. The Gram stream may run ahead of the MF stream by up to 16 Gram packets.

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
     - discarding the streams up to a matching pair of slot markers
     - leaving resynchronization

The flags are synchronous to ``clk``. The chip can collect the sticky flags in a status register and raise an interrupt on them. ``stat_resync`` is high for as long as data are being discarded.

Scan
----

``scan_en`` selects shift for every scan flop and is also the test enable of every clock gate. There are eight chains. Chain i enters at ``scan_in[i]``, passes chain i of ``u_solver0``, ``u_solver1``, ``u_solver2`` and ``u_solver3`` in that order, then segment i of the top, and leaves at ``scan_out[i]``. All flops of both levels are on the chains. At each level the chains are stitched by clock leaf once the clock tree is built, so that most scan connections join two flops of one leaf net. The order of the flops along a chain is therefore that of the layout's netlist and not that of the RTL. The chains of each level are balanced to within one flop. Mode ``shift`` clocks the chains at 100 MHz, so the longest chain, 4,096 flops, loads in 40.96 us. Capture runs at the functional clock with ``scan_en`` low, which mode ``func`` times.

.. list-table:: Chains, counted by the checks of run 38 on the layouts of runs 36 and 37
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

Where the table says so, a chain delivers the complement of its input at ``scan_out[i]``, because the number of inverting stages along it is odd. The scan shift check of run 38 passed 128 bits through each of the eight chains of the flat netlist and read all of them back.

Supply
------

``VDD`` and ``VSS`` enter on M9 straps, which are the detector's supply pins. Each strap is 1.6 um wide and runs the full core height, from y = 1.071 to 302.139 um. The straps of each net are 40 um apart, matching the bump pitch, and the two nets alternate 20 um apart.

.. list-table:: M9 supply pins, as built in the layout of run 37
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

The pattern is offset so that one strap of each net, ``VDD`` at 516.728 um and ``VSS`` at 536.728 um, crosses the reorder column (x = 510.53 to 543.78 um). The reorder macros have their supply only on M4 under their own blockage, so they are fed through a grid of their own, and these two straps feed it from directly above.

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

.. list-table:: Static IR drop at the workload's power (estimate)
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - run
   * - ``mud_solver``, from its M6 supply pins
     - 1%
     - 0.434% (3.04 mV)
     - 0.431% (3.02 mV)
     - 36
   * - ``mud_top``, from its M9 supply pins
     - 2%
     - 1.029% (7.20 mV)
     - 0.697% (4.88 mV)
     - 37
   * - both levels together
     - 3%
     - 1.462%
     - 1.128%
     - 38, IR split check

Each drop is static, as a share of the 0.7 V supply, and is computed with an ideal supply on all supply pins of its level, at the power of the workload below. The drop in the chip's grid and bumps above the M9 straps is not included, so the chip must feed every strap of both nets. The figures are estimates, because the macros' share of the power is.

Power
-----

Power is that of the sustained workload of the testbench, at TT in mode ``func`` with ``clk`` at 1.018 ns. The activity comes from a run without cell delays, so glitch power is left out. The top's run counts each of the four partitions with the power of the partition's own run, which is that of ``u_solver0`` under the top's workload, the partition that carries the most PRBs.

.. list-table:: Power at the workload (estimate)
   :header-rows: 1

   * - item
     - total (mW)
     - of which macros (mW)
     - run
   * - ``mud_solver``, each instance
     - 51.95
     - 41.01
     - 36
   * - ``mud_top``, its own logic and the two reorder macros
     - 30.14
     - 25.55
     - 37
   * - detector, the top with four partitions
     - 237.93
     - 189.59
     - 37

The instance power of runs 36 and 37 is broken down below by kind of cell. The clock network holds the clock gates, the tree buffers and the memories' clock chains, and the hold cells are the delay cells of hold repair. The hold cells draw 0.142 mW against 0.501 mW in release 1.0, while the registers draw 0.282 mW more, so the detector's total falls only from 238.10 to 237.93 mW. The memories take about 80% of it in both releases.

.. list-table:: Workload power by kind of cell (estimate), runs 36 and 37, and run 20 for release 1.0
   :header-rows: 1

   * - kind
     - ``mud_top``, own (mW)
     - ``mud_solver``, each (mW)
     - detector (mW)
     - share of the detector
     - detector, release 1.0 (mW)
   * - clock network
     - 1.575
     - 1.801
     - 8.779
     - 3.7%
     - 8.883
   * - registers
     - 2.241
     - 4.651
     - 20.845
     - 8.8%
     - 20.563
   * - combinational
     - 0.753
     - 4.455
     - 18.571
     - 7.8%
     - 18.561
   * - hold cells
     - 0.012
     - 0.033
     - 0.142
     - 0.1%
     - 0.501
   * - memories
     - 25.555
     - 41.009
     - 189.593
     - 79.7%
     - 189.592
   * - total
     - 30.136
     - 51.949
     - 237.930
     - 100%
     - 238.100

Estimates
---------

The SRAMs are abstract models. Sign-off counts each macro with the power of its own model at the workload, about 2.8 mW, and adds the power taken for the grid, 6 mW per 256 x 128, 5 mW per 64 x 256 and 10 mW per 256 x 256 (128 mW for the 22 macros). All power and IR drop figures are therefore estimates. The macros also have a typical-only timing view, derated by 10% at both corners, so the slack of every path that starts or ends at an SRAM and every clock arrival at an SRAM clock pin is an estimate. The flat run's insertion and skew include the 22 SRAM clock pins, and a figure measured at one of them is marked.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from their final layouts. Each view is written again only when the content of its sources changes. The views of ``mud_solver`` are needed only to time or check the detector flat, with the partition's netlist and parasitics under each of ``u_solver0`` to ``u_solver3``.

.. list-table::
   :header-rows: 1

   * - file
     - contents and use
   * - ``mud_top.gds``
     - layout of the detector with the four partitions merged in, for the chip's GDS merge
   * - ``mud_top.lef``
     - abstract for placement and routing at the chip: outline, signal pins with their layers, ``VDD`` and ``VSS`` pins on the M9 straps, and obstructions. Every layer in use is blocked over the whole outline, except that M1 to M4 and the implant layers are left open over the monitor keep-out, where the chip places the monitor and its sense wiring.
   * - ``mud_top_slow.lib``, ``mud_top_typical.lib``, ``mud_top_fast.lib``
     - timing models at SS, TT and FF, for timing the chip with the detector as one cell. Each is written in a session with its corner alone, from the ``func`` constraints without ``set_driving_cell``.
   * - ``mud_top.v``
     - routed netlist without tap and fill cells, the partitions as instances of ``mud_solver``, for gate-level simulation and equivalence checks at the chip
   * - ``mud_top_slow.spef``, ``mud_top_typical.spef``, ``mud_top_fast.spef``
     - parasitics of the detector's own routing, with couplings. The kit has one extraction model, so the three files are copies of one extraction.
   * - ``mud_top.func.sdc``, ``mud_top.shift.sdc``
     - constraints of the two modes, with the clock propagated. The port budgets count from the register clock pin that lies nearest the mean clock arrival at all three corners, which the file names. Sign-off takes the mean of each corner on its own, so a port slack timed with these files can differ from sign-off's by a picosecond or two.
   * - ``mud_solver.gds``, ``.lef``, ``.v``, ``_slow.lib`` to ``_fast.lib``, ``_slow.spef`` to ``_fast.spef``, ``.func.sdc``, ``.shift.sdc``
     - the same set for the partition. Its LEF and timing models are the views that the top was built with.

Times in the SDC files are in ps and capacitances in fF, as in the ASAP7 cell libraries, so a timer must read a cell library before the memories' views, which are in ns. The logs and content stamps of the views are kept in ``build/handoff/work``.

``make flat-reports`` writes the flat timing and clock reports of both levels into ``build/flat``, from the netlists and extracted parasitics of the two sign-off runs. Each report names its inputs and marks every figure that rests on the abstract SRAM models as an estimate.
