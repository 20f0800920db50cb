Integration notes
=================

Jungfrau-MUD is one of four detectors in the baseband SoC, one for each 50 MHz carrier. Each detector sits between the combiner, which abuts its west edge and drives the Gram and MF streams, and the soft demapper, which lies across the die from its east edge and takes the egress stream. The detector is delivered as the hardened top ``mud_top`` with four placed copies of ``mud_solver``. Its outline is about 472 x 262 um until the first synthesis sets it. Ports, formats and behaviour are specified in *Interface and behaviour*, and the floorplan and budgets are derived in *Architecture and floorplan*.

Clock
-----

``clk`` is the only functional clock, 983.04 MHz (1017.25 ps) in mode ``func`` and 100 MHz in mode ``shift``. It must be the same clock that the combiner and the demapper use for their port registers, with no asynchronous crossing at any port. The detector's tree is built to reach every flop and macro clock pin within 600 ps of its ``clk`` pin, with at most 100 ps of skew.

Port budgets
------------

Every budget below counts from the detector's mean clock arrival at its registers, taken at each corner on its own (the reference that sign-off's ``at_mean_arrival`` selects). It is a requirement on the neighbours' port registers. The chip's clock tree must clock the combiner's launching registers and the demapper's capturing registers so that their clock-to-output, wire and setup fit within the budget when measured from that mean arrival. Any difference between their clock arrival and the detector's mean counts against the budget.

.. list-table:: Outside delay allowed at the ports, mode ``func``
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
     - 407 (40% of the period)
     - 0
     - BUFx4, 4 fF

A maximum is the part of the period that the outside logic and wire may take. For an input, a minimum of 0 means that the outside may change the data as early as the mean clock arrival and the detector still holds it. For an output, it means that the outside may ask for no hold time beyond that arrival. In mode ``shift`` every port gets 40% of the 10 ns period. Every stream port is registered directly inside the detector, with no logic between the pin and the flop.

Reset
-----

``rst_n`` is synchronous and active low, so the chip must synchronize its reset to ``clk`` before the pin. A low level of one cycle is a full reset. The detector pipelines the reset inside, so that every flop of both levels leaves reset on the same edge, and its ready outputs stay low until the whole pipeline is released. The edge-by-edge timing is given in *Interface and behaviour*, section Reset.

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

``scan_en`` selects shift for every scan flop and is also the test enable of every clock gate. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, each through the top's own segment and then through the four partitions from west to east.

Floorplan and keep-out
----------------------

Ingress pins lie on the west edge and egress pins on the east edge, both within the north band, on M4 and M6. ``clk``, ``rst_n``, ``scan_*`` and ``stat_*`` lie near the centre of the north edge. The detector routes signals up to M7 and carries its supply mesh on M8 and M9, fed from M9 pins at a pitch of about 40 um. The process and thermal monitor gets a 25 x 25 um keep-out in the band, centred one third of the width from the west edge. It holds no cells and no detector wiring on M1 to M4, which are left to the monitor's sense wiring.

Estimates
---------

Power figures are estimates. The SRAMs are abstract models, and their power is taken as 6 mW per 256 x 128, 5 mW per 64 x 256 and 10 mW per 256 x 256, 128 mW in all for the 22 macros. The cells' power comes from the activity of the sustained workload run. Timing through an SRAM rests on a typical-only view, derated by 10% at both corners, and is marked as an estimate wherever it is reported. The static IR drop is held to 1% inside each partition and 2% at the top, 3% in all at these power figures.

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
     - parasitics of the detector's own routing, with couplings. The kit has one extraction model, so the three files agree but for rounding.
   * - ``mud_top.func.sdc``, ``mud_top.shift.sdc``
     - constraints of the two modes, with the clock propagated. The port budgets count from the register clock pin that lies nearest the mean clock arrival at all three corners, which the file names. Sign-off takes the mean of each corner on its own, so a port slack timed with these files can differ from sign-off's by a picosecond or two.
   * - ``mud_solver.gds``, ``.lef``, ``.v``, ``_slow.lib`` to ``_fast.lib``, ``_slow.spef`` to ``_fast.spef``, ``.func.sdc``, ``.shift.sdc``
     - the same set for the partition. Its LEF and timing models are the views that the top was built with.

Times in the SDC files are in ps and capacitances in fF, as in the ASAP7 cell libraries, so a timer must read a cell library before the memories' views, which are in ns. The logs and content stamps of the views are kept in ``build/handoff/work``.

``make flat-reports`` writes the flat timing and clock reports of both levels into ``build/flat``, from the netlists and extracted parasitics of the two sign-off runs. Each report names its inputs and marks every figure that rests on the abstract SRAM models as an estimate.
