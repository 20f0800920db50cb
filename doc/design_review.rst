Design review
=============

Before design work began, the plan was checked against the requirements by following concrete cases through it. The cases covered area and pin counts against the floorplan, timing across the level boundary and both corners, clock and supply, and hazards of the design itself in normal traffic, at its limits and when modes change. Only faults that a failing case shows are listed. Rows R1 to R13 are from the first pass, and S1 to S5 from a second pass over the plan. Rows F1 to F8 are from a review of the changed top floorplan, with the reorder macros in a column at the east edge, against the requirements and the plan alone. Rows G1 to G4 are from a review of the derivative outline of release 1.2, with partitions of 1:1.80 and both reorder macros in the band, before its layout. Rows H1 to H8 are from a review of the spare cells, the metal-only stage and the base-layer comparison of release 1.3, against the requirements and the plan alone. Row H9 records a fault of the metal-only stage that its first hold edits showed, with the bounds that replaced its first one. Rows J1 to J5 are from a reading of release 1.3's hand-off as chip integration reads it. Rows K1 to K6 are from a review of release 1.5's memory clock lead, ingress lead and partition pin balance against the requirements and the plan, before its layout. Rows L1 to L3 record faults of release 1.5 found by following legal combiners through the recovery and by reading the partition's clock stage against the plan. Row L4 records a fault of release 1.6 found by following a malformed packet through the recovery, and row L5 a fault of release 1.7 found by following the same packet with a combiner that sends each burst after its Gram packet. Row L6 records two faults of release 1.8 found by following a second unmarked slot after a reset and a marker with a later slot's number. Each fix is now part of *Architecture and floorplan* or *Interface and behaviour*.

Bench runs are named by their ``+test`` plusarg. The loop assertions and the ``out_first`` and ``stat_`` checks hold in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At L = 2 with four chains sharing the lanes, a chain's loop takes 128 cycles. With two chains at the allowed 72 cycles the four partitions reach 36.4 M RE/s, below the 38.304 M RE/s of a carrier.
     - serious
     - L chains take turns on the lanes in rounds of 64 cycles. At L = 2 the loop gets 64 cycles, because the partition with 34 PRBs overruns its slot with a loop longer than 66. The required 72 remains the outer bound.
     - loop assertions (64 at L = 2, and 72), throughput figure of ``+test=workload``
   * - R2
     - Two packets ahead of the one being solved, the loader targets the bank that the lanes are reading. A single-port macro cannot serve both, and one access is lost.
     - serious
     - A lane read always wins, and a loader write waits for a cycle in which its bank is idle. At L = 4 it waits for the end of the PRB.
     - ``+test=gram_ahead``, assertion that no bank is read and written in one cycle
   * - R3
     - Bursts are matched to packets only by counting REs. If the detector is reset without the combiner, or a packet is lost, or a burst is short, all later REs are solved with another PRB's matrix and SINR, and no output reveals it.
     - serious
     - Slot and burst boundaries are marked by ``in_mf_first`` and ``in_mf_last`` and checked for each burst. A mismatch raises a sticky ``stat_`` flag, and both streams are dropped until the next slot marker.
     - ``+test=errors``, ``+test=reset_mid`` (the combiner is not reset)
   * - R4
     - The partitions come out of reset after the top. A result that was in flight is written into the freshly cleared reorder buffer, the egress then runs one tag lap behind for good, and the input streams report ready before the partitions can take anything.
     - serious
     - A reset pipeline releases both levels on one edge, and no ready output is high while any of its stages is asserted.
     - ``+test=reset_mid`` and ``+test=reset_pulse,reset_stall,egress_stall`` (a reset of one cycle, and one while the egress stalls), each with an access in the first cycle after the reset
   * - R5
     - A synchronous reset does not reach flops behind a closed clock gate, so for example the reorder buffer's valid bits can keep old or unknown values.
     - serious
     - ``mud_clock_gate`` opens while its local reset is asserted.
     - four-state reset simulation (no control output unknown after reset), ``+test=reset_mid``
   * - R6
     - With S below 4 a burst has 12 S REs, but the distributor, the partition and the SINR FIFO all count to 48, and every RE after the group is misplaced.
     - serious
     - Each Gram packet carries its S, and every count derives from it.
     - ``+test=config`` (S = 1, 2 and 3 in one slot)
   * - R7
     - The partition's signal pins were planned on M6. M6 runs horizontally, so none of its tracks reaches the north edge from outside.
     - serious
     - Signal pins move to M5, which is vertical. The M6 straps carry the supply pins.
     - ``scripts/check_floorplan.tcl`` (pin sides and layers)
   * - R8
     - Utilization was defined with the macros taken out of both cells and core. Sign-off includes them, and a partition sized to 53% that way reads about 75% there.
     - serious
     - The plan adopts sign-off's figure and resizes the outlines to about 109 x 207 um (1:1.9) for a partition and about 472 x 262 um for the top.
     - ``scripts/check_floorplan.tcl``, against sign-off's figure for the partition
   * - R9
     - The formula for the band left it open whether margins were included, and the outline in the plan did not agree with it.
     - minor
     - The usable band is defined without margins and comes to 0.32 W + 12 um at 1:1.9, about 47 um, where the turned reorder macros need 40 um.
     - ``scripts/check_floorplan.tcl``
   * - R10
     - The 4,804 SRAM inputs each need 50 ps of hold. Fixed with ordinary buffers, they could use half or more of the hold-buffer area allowed.
     - minor
     - The flow may use the HB delay cells, and the budget carries one for each SRAM input, about 490 um\ :sup:`2`.
     - flat hold-buffer area script
   * - R11
     - 850 ps of logic per stage was planned without the flops' clock-to-output and setup times at SS.
     - minor
     - 790 ps of logic per stage.
     - placed timing at SS (runs/ record), sign-off timing
   * - R12
     - The default map sends the last PRB of a group and the first of the next to ``u_solver0``, and the MF stream stops for up to one burst at each group boundary.
     - minor
     - No change. ``u_solver0`` loses no time, being the busiest partition, and the other three have time to spare.
     - throughput figure of ``+test=workload``, whose slot crosses a group boundary
   * - R13
     - Turned by 90 degrees, a 256 x 256 fakeram has its M4 pins in a row under its own M4 blockage, accessible only from M5. Nothing showed whether the router can reach them.
     - risk
     - Route the turned macros on trial at the first top floorplan. The trial found no pin access in either turned orientation, so the macros stand upright in a column at the east end of the core, which made the top wider and the band about 80 um high; a trial route of that floorplan finished with no violations.
     - runs/ record of the reorder macros' pin access
   * - S1
     - If the Gram stream is ahead when a reset or burst error occurs, the next Gram marker can belong to a later slot than the next MF marker. Resuming at both then solves one slot's REs with the matrices of the following slot.
     - serious
     - A 2-bit slot number is carried in every Gram header and on ``in_mf_slot``. In recovery the detector compares each MF marker with the next slot start in its SINR FIFO, resumes only where the numbers are equal, and discards the stream that is behind (L1, L2).
     - ``+test=errors`` (slot number mismatch, Gram stream 16 packets ahead at a burst error), ``+test=reset_mid``
   * - S2
     - A short MF burst leaves stale entries in the Gram rings and the SINR FIFO, and the detector can hang waiting for REs that never come.
     - serious
     - After an error a short burst is completed with padding REs whose results are dropped, and so is every Gram packet that leaves the SINR FIFO without its burst, so each ring keeps its pairing and needs no flush.
     - ``+test=errors`` (short burst with the Gram stream ahead), ``+test=gram_ahead``
   * - S3
     - During recovery a configuration packet is thrown away with the Gram packets, and after a reset the detector runs on its reset values instead of the combiner's configuration.
     - serious
     - Configuration packets are still applied while Gram packets are dropped. After a reset, solving restarts only at a slot marker that comes after an accepted configuration, and the combiner repeats its configuration at the start of every slot.
     - ``+test=errors`` (configuration sent during recovery), ``+test=reset_pulse,reset_stall,egress_stall`` (reset at a configuration packet)
   * - S4
     - After REs are discarded the demapper cannot tell where the next slot begins.
     - serious
     - ``out_first`` marks the word of the first RE of each slot.
     - ``out_first`` check in every run, ``+test=errors``, ``+test=reset_mid``
   * - S5
     - The plan gave port budgets without a reference point on the clock. Taken from the clock pin, the several hundred picoseconds of insertion inside the detector would be charged to one side only.
     - serious
     - Every budget is measured from the mean clock arrival at the detector's registers, per corner (``at_mean_arrival``). The integration notes make this a requirement on the combiner's and demapper's port registers.
     - sign-off timing of ``mud_top`` (port budgets, both corners)
   * - F1
     - The band is 81.3 um high and an upright 256 x 256 macro is 84 um, so the column reaches below the band and the lower reorder macro stands wholly beside ``u_solver3``, outside the north band that the requirements give the top's macros. No outline at 1.8:1 with partitions of about 1:2 fits an upright macro in the band.
     - serious
     - Kept as a departure in release 1.1. Closed in release 1.2: the partition is 1:1.80 at the same die area, which gives a band of 86.4 um, and both macros stand upright in it, facing each other across one channel at the east end (G1 to G4).
     - floorplan check (band, macros, band cells) and top sign-off of release 1.2 (runs 50 and 51)
   * - F2
     - The plan joined the M7 straps to M6 straps over the reorder macros that it never planned. The macros have their supply only on M4 bars under their own blockage, so the lower macro, outside the band's grid, had no planned supply path.
     - serious
     - The plan now gives the macro grid that the flow builds (M5 straps joined to the M4 bars, M6 straps, and the core's M7 straps joined to those).
     - top sign-off (grid, ir)
   * - F3
     - The Pins section still gave 45 um band edges and the egress on M4 and M6, while M4 at the east end is the macro's blockage. At 45 um the 323 egress pins would not fit on M6.
     - moderate
     - Edges restated as 81.3 um with their capacities; the egress (320 data, ``out_first``, ``out_valid``, ``out_ready``) is on M6 only.
     - floorplan check (pin sides and layers); top sign-off (routing)
   * - F4
     - The stated parts of the width add up to 520.05 um against a 529.0 um core, so the 12 um channel east of ``u_solver3`` could not be checked, and no die size or margins were given.
     - moderate
     - The plan gives every coordinate of the outline as built. The channel east of ``u_solver3`` was 12.0 um. In release 1.2 the width left by the partition row is a 30.6 um strip east of ``u_solver3`` under the reorder macros, with no rows.
     - floorplan check (channel widths, band cells)
   * - F5
     - Below the column a strip about 45 x 131 um is neither band nor partition, and the plan did not say what it holds.
     - moderate
     - The top's floorplan removes the rows under the column, so no cell can be placed there.
     - top sign-off (placement); plan, section Floorplan
   * - F6
     - The clock route lengths in the plan (100 and 200 um) no longer matched the floorplan, and the reorder macros' clock pins had no arrival target, although both limits count macro clock pins.
     - moderate
     - The plan gives the routes of the built floorplan. The macros' clock pins are joined to the register tree, so they are timed and counted with the flops.
     - flat clock check (insertion and skew over every flop and macro clock pin)
   * - F7
     - The plan counted 1,046 pins for one reorder macro, which has 523 signal pins.
     - minor
     - Corrected.
     - plan, section Floorplan
   * - F8
     - The keep-out's place across the band's height was not stated. At the band's south edge it would take the register sites above ``u_solver1``'s pins.
     - minor
     - The plan gives its coordinates. It is centred in the band, 28 um above the band's south edge.
     - floorplan check (keep-out)
   * - G1
     - The 16.2 um channel between the facing reorder macros holds only about 1,024 um\ :sup:`2` of rows once the taps' 2 um halos beside both macros are taken off. The egress entries and reorder state, about 900 um\ :sup:`2` in release 1.1, would fill 89% of it against the top's placement density of 0.65, and at least 250 um\ :sup:`2` would be pushed west across ``u_rob_bank0``.
     - moderate
     - The channel is 20.52 um, with 16.5 x 84.2 um (about 1,390 um\ :sup:`2`) of rows. The plan states the row area.
     - top placement and global route of release 1.2 (run 43: cells in the channel, no overflow)
   * - G2
     - The outline search had no floor on the aspect. With 0.7% more synthesized cells it chose 1:1.73, at 4,600 um\ :sup:`2` 1:1.30, and beyond that it stopped only because the height fell below the width.
     - minor
     - The search stops with an error below 1:1.79, the floorplan check's limit. The plan states that the outline holds up to about 4,594 um\ :sup:`2` of synthesized cells.
     - partition floorplan with a growth of 1.25 (stops with the error); floorplan check (outline)
   * - G3
     - The plan and the script counted the taps into the growth of 1.22, which excludes them. With the 77 um\ :sup:`2` of taps the expected utilization is about 52.7%, 0.3 points under the limit, not half a point.
     - minor
     - Plan and script corrected, with the expected figure.
     - floorplan check (utilization and sign-off's utilisation_pct)
   * - G4
     - Figures of the changed plan were stale or too strong: the macros' clock pins are 218 and 238 um from ``clk``, a partition has about 68 um between its macro columns, and 30 of the 323 egress pins lie on the tracks of the macro grid's M6 straps over ``u_rob_bank1`` and cannot cross it on M6 alone. Several documents still described the column of release 1.1.
     - minor
     - Figures corrected. The egress is allowed a jog or M7 over the macro. The documents describe the outline of release 1.2.
     - plan, section Floorplan; top routing of release 1.2
   * - H1
     - The metal-only stage stopped when any setup end point fell by more than 5 ps. A gate added in series, such as a qualifier or a polarity fix, delays every end point behind it by more than that even with hundreds of picoseconds of slack, so no functional change could pass. The stop rules also left out hold.
     - serious
     - The stage stops when setup or hold at either corner ends below zero. The bound on a fall of setup is a setting, 5 ps for edits that only raise hold, and a functional change sets its own. The kit has no antenna rules. The census covers name, cell, place and orientation, and only the metal-only stage rewires a spare, one that it takes into use.
     - the stage's stops on bad edit lists and the three attempts at the ten worst hold end points (run record of the spare cells)
   * - H2
     - With the hold goal of +5 ps left to the metal-only stage, a repair that aims at 0 ps could leave more end points between 0 and +5 ps than the spares within reach can serve, and a flat miss in one instance of the partition, whose layout all four share, could not be mended inside it without changing all four.
     - serious
     - The base keeps release 1.2's hold repair, which aims above 5 ps at each level and left no end point under the goal at either level or flat (run 63). A flat miss at a partition input that one instance alone shows is mended on the top's side of that instance's pin. The partition's stage runs before its sign-off and before the top is built on its views.
     - sign-off of each level and the flat check of the release (run record of the spare cells)
   * - H3
     - Sign-off's frozen table kept the logic, so a functional metal-only change such as an XOR polarity fix would fail it. The plan did not say where the edits live, and its own GDS comparison left unclear whether V0 counts as a base layer.
     - serious
     - The logic is kept for hold edits, which are buffers and loads. A functional change asked for later as an ECO gets its own sign-off configuration without it, and is proved against the resynthesized RTL with the change as a patch in ``eco/``. The edit lists stand in ``eco/``. The own check compares the streamed GDS, which sign-off does not read for the base, and treats every layer below M1, V0 included, as a base layer.
     - plan, section Spare cells; base-layer check and its bad input (run record of the spare cells)
   * - H4
     - The reach had no reference point, and coverage was proved for row points only. A top edit at a ``u_solver3`` pin under ``u_rob_bank0``, 18.6 um from the nearest row, could find its spare 43 um away, and SRAM pins behind the halos were not counted.
     - moderate
     - The reach counts from the pin that an edit names, or from the mean of the joined nets' pins. The groups also cover every signal pin of the macros and partitions, which adds 17 groups in the band's lowest rows. The plan states the capacity within reach, about two spares of each single kind and four of each double kind, and that edits are mapped in the order of the list.
     - floorplan of each level (reach of row points and pins); the stage's stop beyond reach
   * - H5
     - The plan's utilization headroom was stale once the spares were added, and mixed the sized core with the built one.
     - moderate
     - Restated from sign-off's figure with the spares, 52.6%. The core is sized from the synthesized cells, so a larger netlist grows the core, and the die goal binds first at about 4,594 um\ :sup:`2` of synthesized cells.
     - partition sign-off (placement) of the release
   * - H6
     - Each group's tie cell drives 24 inputs on a net marked do-not-touch. Against a fanout limit under 24 every tie net would fail and no repair could mend it.
     - moderate
     - Kept. Sign-off's fanout, slew and capacitance checks pass with the 256 tie nets in place, and the plan says so.
     - sign-off of each level (electrical)
   * - H7
     - 3,840 unused RVT spares would dilute the SLVT share and the hold buffer share if counted with the logic, so a design over a limit could pass.
     - minor
     - The cell mix check counts unused spares apart, by name and tie net, and a spare in use with the cells it serves.
     - cell mix check, and its run on a netlist with one spare in use
   * - H8
     - The power figure of 238.1 mW that the plan quoted as a limit had no stated source.
     - minor
     - Stated as the project's power goal, release 1.0's workload figure, which each release stays below. The workload power of the release is measured with the spares in place.
     - partition and top sign-off (power) of the release
   * - H9
     - A delay cell in series with ``u_gram_ingress.g_entry[2].value[99]/D`` took the port net ``in_gram_data[99]`` to a spare 25 um away. The rerouted net brought the data earlier to the neighbouring entry ``g_entry[1].value[99]``, and the flat check's worst hold at FF fell from +7.7 to +5.8 ps, the top's own from +6.6 to +5.7 ps. The stage judged setup over every end point but hold only at the edited ones. Its setup bound of 5 ps on every end point also refused every hold edit on an end point fed by one path, though such end points kept 260 ps or more.
     - major
     - The stage compares the worst hold slack at each corner, over every end point of its level, with the base's and stops naming each end point below it. The flat check compares every end point of the base and final layouts in both modes at both corners. The setup bound is restated: the worst slack falls by 2 ps at most, and an end point that falls by more than 5 ps keeps 200 ps. Hold edits at the top delay a port bit at its input buffer, so that all its entries move together.
     - the stage's stop on a copy of the partition, with a load on ``_61269_/A`` (``u_ports.beat_data[113]`` from 8.2 to 8.1 ps); the flat bounds check of runs 66, 67 and 74 (release 1.3), over every end point of both layouts in both modes at SS and FF, where ``g_entry[1].value[99]`` rose with its bit from +9.1 to +34.4 ps at FF; in run 74 three delays on single pins moved the other entries of their bits, ``g_entry[0].value[181]`` and ``g_entry[2].value[181]`` from +11.1 and +11.5 to +9.6 and +9.9 ps at FF, above the base's worst of +7.7
   * - J1
     - The top's abstract opened M1 to M4 over the monitor keep-out and blocked every layer elsewhere, M5 and above over the keep-out included, and the keep-out had no rails and no supply pin. The monitor could be placed, but neither its readout nets nor its supply could leave or enter the hole.
     - serious
     - A corridor on M5 to M7 runs from the keep-out to the north edge in the widest window that no M5 or M7 strap runs along, 3.188 um with 65 M5, 448 M6 and 49 M7 free tracks. The top keeps its signal wiring off M5 to M7 there and over the keep-out, and the abstract opens both and offers the M5 straps over the keep-out as ``VDD`` and ``VSS`` pins (*Architecture and floorplan*, section Monitor corridor).
     - the floorplan check's corridor item in CI, and the check of the written abstract in ``make handoff``, both seen to fail on release 1.3's views (runs 81 and 86)
   * - J2
     - The partition's shift budgets took 4000 ps outside on every input and output. The top's own ``scan_*`` ports take 4000 ps too, so the top's scan inputs reached ``u_solver0`` 205.9 ps after the partition's budget allowed. A hop between two partitions has no register, and the sender and the receiver each kept 6000 ps inside, 12,000 ps plus wire in a 10,000 ps cycle. *Timing constraints* counted this as 4000, 4000 and 2000 ps for the top, which read the SDC backwards.
     - major
     - Inputs take 5000 ps and outputs 6000 ps outside in mode ``shift``, minimums 0. The input budget covers the top's 4000 ps and its wire to ``u_solver0``, and on each hop the two outside parts give 11,000 ps against the period plus the hop's wire and skew, at most 10,259.0 ps.
     - the flat check's scan budget items at SS and FF, which fail on release 1.3's budgets (run 83) and pass in run 86; the partition's sign-off of run 86
   * - J3
     - The integration notes described release 1.2, not the views handed off. They gave release 1.2's mean arrivals, said that the partition's views handed off were those that the top was built with, said that every stream port was registered with no logic before the flop, though ``out_ready`` reaches the egress clock gate's enable through logic and release 1.3 put delay cells at eight ingress input buffers, and named one reference register for all corners in the hand-off SDC, which moved port slacks by up to 2.3 ps at TT against sign-off.
     - moderate
     - The notes are written again from release 1.4's runs, with the mean arrival of each corner as sign-off takes it, the views that the top's layout read and those handed off, ``out_ready`` and the delay cells named. The hand-off holds one constraints file for each mode and corner, each naming sign-off's register of that corner.
     - the hand-off check in ``make signoff``, which fails on release 1.3's files (run 84) and passes in run 86 within 0.001 ps
   * - J4
     - The hand-off's counts disagreed with the runs. The 3,599 hold buffers were said to include the 58 used spares, though the flat count rose by 50 (9 in each partition and 14 at the top) and 58 counts the BUF and INV loads too. The partition's eleven loads (on ten end points) were called ten, and the top's hold buffers 840 against 843 in run 74. Both pending rows quoted release 1.1's report lines.
     - minor
     - The counts are restated from release 1.4's cell mix check and edit lists, and both pending rows quote release 1.4's reports.
     - cell mix check and sign-off of release 1.4 (run 86)
   * - J5
     - The argument for the 200 ps setup floor of the metal-only stage counted the 5% OCV and the 30 ps setup uncertainty, which sign-off's slack already subtracts.
     - minor
     - Restated from what the slack does not contain: the largest difference between two timers, 49 ps, and the SRAM views, whose typical delays are taken only 10% slower at SS while the kit's cells are up to 1.60 times slower, up to 109 ps on a read and 25 ps on a setup. A path with both carries 158 ps, so the floor stays at 200 ps.
     - *Architecture and floorplan*, section Bounds; the flat bounds check of release 1.4 (run 86)
   * - K1
     - The tolerance of 10 ps admits leads of 20 to 40 ps, wider than the bounds. At 20 ps the top's write hold at FF without delay cells is 21.4 - 0.57 x 22 = 8.9 ps, under the flow's 10 ps margin. The upper bound of about 40 ps first given assumed the earliest register 15 ps ahead of the mean, but the layouts put it about 10 ps ahead, so the bound is 35 ps, and a pin at 40 ps stands 30 ps beyond the earliest register, 5 ps over its share of the skew budget.
     - moderate
     - The bounds are restated as 22 and 35 ps. The tolerance stays at 10 ps as the check's bar, and the plan states what a pin costs at each edge: delay cells on the write data below 22 ps, skew that the flat check holds to 100 ps above 35 ps. The ECO stage trims the top's chains to 2 ps of the aim on the routed layout.
     - ``check-memory-clocks`` in ``make signoff``, seen to fail on release 1.4's top (run 97); the flat timing check's skew item
   * - K2
     - The lower bound was taken from the top's paths alone. The partition's worst write hold, at ``u_context.u_ctx_r``, is 12.2 ps at FF with a lead of 31.2 ps at SS, and stays above 10 ps only down to about 27.5 ps.
     - minor
     - The partition's bound of 27.5 ps is stated. Its layout of release 1.3 is kept, because ``u_ctx_r`` leads by 31.2 ps and every pin is within the tolerance. A new partition layout is held to 27.5 to 35 ps.
     - ``check-memory-clocks`` for the partition (misses -6.1 to +4.7 ps, run 97 and the release's run)
   * - K3
     - The clock stage aimed the chains 8 ps later than the table on placement parasitics, an offset that changed sign with the chosen source net. Nothing measured the chains after routing or corrected them, so a pin could land outside the tolerance and only the check after sign-off would show it.
     - moderate
     - The ECO stage times each memory pin on the routed layout with the flow's extraction, which read the leads within 0.5 ps of sign-off's in the trials, resizes the chain's buffers to the mix nearest the aim, routes the changed nets again, and stops with the miss named beyond the tolerance. The offset only seeds the first choice.
     - the ECO stage's ``memory clock`` lines; ``check-memory-clocks`` on the release's sign-off run
   * - K4
     - The ingress check first judged each unit's mean at SS alone. On release 1.4's top it passed ``u_mf_ingress`` at 0.44 ps ahead at SS, though the unit is 2.68 ps behind the mean at FF, where port hold binds (``in_mf_data[139]`` keeps 6.5 ps), and a unit's mean could hide one entry's gate lagging.
     - moderate
     - The check judges the registers of each of the six entries at SS and at FF, and fails any that arrive after the mean. It does not judge them against the table's lead, which is stated on placement parasitics.
     - ``check-memory-clocks``, which fails on release 1.4's top at three entries at SS and all six at FF (run 97)
   * - K5
     - No bound holds the ingress lead from above. On release 1.4's top, leads of 15, 20 and 25 ps at SS would leave 39, 161 and 238 end points driven by the ingress registers under 10 ps of hold at FF, so too much lead moves delay cells downstream instead of removing them.
     - minor
     - The plan states the trade with the trial layouts' hold buffers (1,102 with no lead, 860 at 23 to 25 ps with 222 at ``u_distributor``, 839 at 12 to 15 ps) and sets the lead at 13 ps. The check does not bound it from above, since sign-off's hold at FF and the hold-buffer goal judge the outcome.
     - sign-off's timing at FF and the cell mix check
   * - K6
     - The partition pin stage stops only when a moved pin stays more than 6 ps from the four pins' mean, twice its 3 ps, and that mean includes the early pin. No check judges the pins after routing, and release 1.4's pins spread by 9.8 ps at SS.
     - minor
     - The plan states the 6 ps stop. The pins are judged after routing through the flat skew only; the 25 ps share of the offset between partitions is not judged by a check of its own.
     - the flat timing check's skew item; none for the offset between partitions
   * - L1
     - Recovery held a first-of-slot Gram header unconsumed and an MF marker, each waiting for the other. A combiner that sends a burst only after its packet, or keeps its Gram stream within 16 packets, then stopped for good after a reset (the first packet's 17 beats never accepted), after a missing marker, and after a long burst with the next slot's packets already accepted.
     - serious
     - The Gram stream is accepted in recovery as in normal operation, and packets leave the SINR FIFO in order, paired or discarded with padding REs. A packet that is not first of slot is discarded for each burst that the MF stream ends, and a first-of-slot packet waits for its marker until the MF stream has ended 2 bursts (17 after a reset, 16 with the FIFO full and a header offered) more than packets were discarded.
     - ``+test=errors``, the tests of the recovery cases with the error and with a reset, and the combiner modes that send each burst after its packet and hold the Gram stream within 16 packets
   * - L2
     - The flush dropped every accepted first-of-slot packet, so the next Gram marker could lie three slot starts after the MF marker in slots of six or seven packets, which a 2-bit difference reads as the Gram stream behind. One slot's REs were then solved with another slot's matrices, with no flag raised. The same followed when the Gram stream ran past slot starts while a marker was held, such as before a configuration after a reset.
     - serious
     - No packet leaves the SINR FIFO unseen. Each marker is compared with the next slot start from the FIFO's pairing head on, using the slot number that every Gram packet carries, and the credit keeps that head within 16 packets of the MF stream after a reset and two after an error. A difference of 3 against a packet that is not first of slot reads as the marker two slots behind until the first resumption after a reset.
     - the same tests, each checking every word against its own RE's packet and that no port stands still with work left
   * - L3
     - The plan held a new partition layout to a memory clock lead of 27.5 to 35 ps, but the partition's clock stage aims at 40 ps without reading the memory clock table, and the memory clock check passes any pin within 10 ps of the table's 30 ps.
     - minor
     - The plan states that no check holds that window and that the partition's stage must aim by the table before the partition is laid out again. The delivered partition and the flat skew are not affected.
     - none; listed as open in the README
   * - L4
     - A malformed packet that reaches no partition (a bad header, such as a PRB index above 132, or a bad configuration packet) kept its place in the pairing order only in normal operation. In resynchronization it only lowered the credit, and a burst error before pairing reached it cleared its place. Its burst was then solved with the next Gram packet's matrix and SINR codes, with only ``stat_gram_error`` raised, after a reset, after a burst error, and in normal operation with a burst error first.
     - serious
     - Such a packet takes effect at its own place in the pairing order in every mode, as row L5 gives. A burst error leaves it waiting at its place.
     - ``+test=gap_reset``, ``gap_short_burst`` and ``gap_long_burst``, each also with the packet's S unlike the next packet's (``*_symbols``), each checking every word against its own RE's packet
   * - L5
     - The fix of row L4 stopped the acceptance of the Gram stream at such a packet until pairing had reached its place. In resynchronization the head packet leaves only on the credit or against a held marker, and a combiner that sends each burst after its Gram packet ends no burst of a packet that the detector holds back. The detector and the combiner then waited for each other for good, after a reset or a burst error with a missing marker, with a burst that lacks ``in_mf_last``, or with the credit one low from a bad configuration packet.
     - serious
     - The Gram stream is never held for such a packet. The decoder counts these packets since its last accepted Gram header, and that header's SINR FIFO entry carries the count, so they take effect at the pairing head ahead of that entry, or at the FIFO's tail when no header follows. Only one of the Gram kind lowers the credit. After a reset the full-FIFO bound of 16 counts the credit with those packets added back, in case the combiner sent no burst for one. After a missed marker a packet that is not first of slot leaves a full FIFO at a credit of 0, which also mends the same wait in an unmarked slot of more than 16 packets after a reset with no malformed packet at all.
     - ``+test=gap_hold_reset`` and ``gap_hold_reset_early`` (a missing marker after a reset, with bursts sent after the header), ``gap_hold_marker``, ``gap_hold_unended`` and ``gap_hold_configs`` (after a burst error, with bursts sent after the whole packet), ``gap_hold_no_burst`` (a malformed Gram packet without a burst ahead of an unmarked slot of 20 packets after a reset), ``reset_missing_packet_first`` (the same slot without the malformed packet), ``gap_ahead_of_slot`` (three malformed Gram packets between slots after a burst error) and ``gap_at_tail`` (one reached at the FIFO's tail), each checking every word against its own RE's packet
   * - L6
     - Two legal inputs still left the detector and the combiner waiting for each other for good. After a reset, a second unmarked slot start in a row, in slots of more than 16 packets, kept the bound of 2 at the head while a combiner that sends each burst after its packet had ended the bursts of all 16 packets in the SINR FIFO. A marker with a later slot's number at a slot start was held, and the head was discarded up to a slot start with that number, a whole slot past the MF stream, which a combiner that keeps its Gram stream within 16 packets never lets it reach in slots of 40, or two slot starts on in slots of 8, where the wrong bursts were then paired.
     - serious
     - After a missed marker, until a marker has been compared, a first-of-slot packet leaves a full FIFO at a credit of 0, as any other packet does, and that slot is lost when its marker was still to come. A marker that stands in step with a first-of-slot packet, in normal operation or at a waiting slot start with the credit at 0 or 1, is taken to carry a wrong number and is discarded with the packet, so the head stays level with the MF stream. An MF stream that misses whole slots looks the same, so its next marker discards the head packet at every difference until a slot start matches, and the slot after the missed ones is lost, as *Interface and behaviour* states.
     - ``+test=reset_missing_twice_header`` and ``reset_missing_twice_packet`` (two unmarked slots of 20 after a reset, bursts after the header or the whole packet), ``reset_owed_marker`` (the same after a reset that leaves a slot start's burst owed), ``marker_next_slot_*`` (slots of 40, a marker one slot ahead), ``marker_later_slot_*`` (slots of 8, two slots ahead), ``marker_ahead_short``, ``marker_ahead_long`` and ``marker_ahead_reset`` (a marker one slot ahead of a waiting slot start after a short burst, a long burst and a reset), ``marker_before_cut``, ``marker_before_gap``, ``marker_before_gap_recovery``, ``marker_before_gaps``, ``marker_twice_ahead`` and ``marker_after_missed_slots`` (the doubt that follows, ended by malformed slot starts, a negative credit and missed slots), each with the Gram stream held within 16 packets where a wait could follow and each checking every word against its own RE's packet
