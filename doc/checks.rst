Project checks
==============

Sign-off judges each level on its own. The targets that it does not measure are held by the project's own checks: the four-state reset, scan shift through every chain, timing and clocks across both levels flat, the hold-buffer count and area and SLVT share of the flat design, the static drop of both levels together, the floorplan, the correlation of each level's sign-off timing with the flat design, the base layers of the metal-only stage's GDS, the timing bounds of that stage in the flat design, the port slacks of each level's hand-off constraints against sign-off's, the memory clock pins and the ingress registers against their aim, the monitor's keep-out, corridor and supply pins in the top's abstract, and a route of the monitor's nets through that abstract. Each check prints one ``PASS`` or ``FAIL`` line per item and a verdict line at the end. ``scripts/judge.sh`` keeps its log under ``build/checks`` and passes only when the command ends with 0 and the log holds the verdict line, so a check that stops early, prints nothing or cannot read an input fails.

.. list-table::
   :header-rows: 1

   * - make target
     - check
     - reads
     - limit
   * - ``check-reset-rtl``
     - ``tb/reset_x_tb.sv`` in the simulator
     - the RTL of both levels
     - no control output unknown once reset has acted
   * - ``check-reset-synth``
     - ``tb/reset_x_tb.sv`` in the simulator
     - the synthesized netlists of both levels
     - as above
   * - ``check-reset-gates``
     - ``tb/reset_x_tb.sv`` in the simulator
     - the layout netlists of both levels, scan chains included
     - as above
   * - ``check-scan``
     - ``tb/scan_shift_tb.sv`` in the simulator
     - the netlists of both levels and their chain table
     - every chain delivers its pattern after its length
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``, one run for each mode and corner, with ``scripts/scan_budgets.tcl`` in mode ``shift``
     - the netlists and parasitics of both levels, the top's SDC, the partition's SDC of mode ``shift``
     - setup at SS and hold at SS and FF at least 0, insertion at most 600 ps, skew at most 100 ps, hold at least the release's goal of 5 ps, and in mode ``shift`` every scan path across a partition's pins within the partition's budgets
   * - ``check-cells``
     - ``scripts/cell_mix.py``
     - the netlists of both levels
     - hold buffers at most 10% of the standard-cell area, SLVT at most 28% of the cells, and release 1.1's goals of at most 11,109 hold buffers and 2.5% of the area. Unused spare cells, named ``spare_*`` with every pin on their group's tie net, are counted apart and in neither share.
   * - ``check-ir``
     - ``scripts/ir_split.py``
     - ``report.json`` of both sign-off runs
     - drop at most 1% in the partition, 2% at the top and 3% together, on each rail
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl``, once for each level
     - the DEF of each level
     - the floorplan and scan targets below
   * - ``check-correlation``
     - ``scripts/correlate.tcl`` for each level, mode and corner and flat, then ``scripts/correlate.py``
     - both sign-off runs, the flat check's reports, ``runs/correlation_causes.tsv``
     - every listed end point timed in both contexts, and every difference over 2 ps from sign-off explained by a row of the causes
   * - ``check-base-layers``
     - ``scripts/check_base_layers.py``, once for each level
     - the GDS of the base layout and of the final one
     - every layer below M1, V0 included, identical, and every cell in the same place; M1 to M9 and V1 to V8 may differ
   * - ``check-eco-bounds``
     - ``scripts/flat_timing.tcl`` on the base and on the final layouts in each mode and corner, then ``scripts/eco_bounds.py``
     - the base and final databases and DEF of both levels, ``eco/endpoints.txt`` if present
     - the bounds of the metal-only stage below, computed only when an edit list holds an edit
   * - ``check-handoff-sdc``
     - ``scripts/port_slacks.tcl`` with each level's own and with its hand-off constraints in each mode at SS, TT and FF, then ``scripts/compare_port_slacks.py`` once for each level (``check-handoff-sdc-solver``, ``check-handoff-sdc-top``)
     - the sign-off run of each level, the hand-off constraints of both levels and, at the top, the partition's hand-off views
     - every end point of sign-off's list on a port path within 0.01 ps of sign-off in the own session, and every port's setup and hold slack within 2 ps of it in the hand-off session, with no port missing from either

``make -k checks`` runs them all and goes on past a failed one. The rules are in ``scripts/checks.mk`` and the simulator and router command lines in ``tools/checks.mk``.

Inputs
------

The checks read the layouts as they stand and never rebuild them. At each level they take the routed stage (``final``) once it exists, else the placed one (``4_place_detail``). ``scripts/level_netlist.tcl`` writes from that database a netlist with the scan ports kept, the table of its scan chains and, for a placed stage, parasitics estimated from the placement. Flat timing and the cell counts switch to sign-off's ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` once both levels have them. ``SIGNOFF_SOLVER`` and ``SIGNOFF_TOP`` name the two sign-off folders and default to ``build/signoff/mud_solver`` and ``build/signoff/mud_top``.

The simulations use the ASAP7 cell models of ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` and the project's memory models in ``tb/models``. The kit ships models of the RVT flavour only, so ``scripts/cell_models.sh`` writes a copy under ``build/checks`` in which the same modules also stand under their LVT and SLVT names.

Four-state reset
----------------

The bench starts ``mud_top`` from unknown state, with every memory unknown and every input known and idle. ``rst_n`` is held low for six cycles and then high for 64. From the fourth edge at which ``rst_n`` is sampled low, when every flop of both levels has seen reset, each of ``in_gram_ready``, ``in_mf_ready``, ``out_valid``, ``out_first`` and ``stat_*`` is sampled after every edge and must be 0 or 1. ``scan_out`` is not judged: in mode ``func`` it shows the last flop of a chain, a data register that reset does not clear, and it is defined only in mode ``shift``, where the scan shift check covers it. The RTL's assertions run too, and they hold from the first reset on, so the RTL run also fails on a ready output that rises while a reset stage is asserted.

Scan shift
----------

``scripts/level_netlist.tcl`` traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through scan flops, buffers and inverters, and at the top through chain ``i`` of ``u_solver0`` to ``u_solver3``. Each ASAP7 scan flop passes on the complement of its scan input, so the table gives each chain's length in flops and whether it delivers its input inverted. The bench holds ``scan_en`` high, shifts a different pseudo-random stream into each of the eight chains at 100 MHz, and compares 128 bits at ``scan_out[i]`` from the cycle after the chain's length on, against the input so delayed and, where the table says so, inverted. The floorplan check holds the chains to their order, balance and coverage.

Flat timing
-----------

Both netlists are linked flat, with each partition's netlist in place of its abstract, and the top's SDC for the mode is read. The partitions' memories take the 10% derate of the partition's own SDC, which the top's file does not name. Each level's parasitics are read, the partition's once under each instance path, and a run fails when more than 1% of the drivers remain without parasitics. One corner is loaded in each session, as sign-off times them. Setup is judged at SS, and hold at SS and FF, in both modes.

A slack whose path starts or ends at a memory rests on that memory's typical-only view. It is printed as an estimate, with the worst slack clear of the memories beside it.

Insertion is the latest arrival of the clock at any flop's or memory's clock pin, from ``clk``, with the late derate. Skew is the spread of those arrivals over both levels, from the earliest to the latest. The spread over the flops' clock pins alone, without the SRAM clock pins, is printed beside it as a note and in ``clock.txt``. It is not judged, and it shows how much of the skew lies in the memory clock chains, which the partition's tree runs ahead of its registers. Until both levels have a tree (the ``clk`` port then drives at most 64 pins), clocks are ideal, and the insertion and skew items fail as not measured.

The port delays of the top's SDC count from the register nearest the mean clock arrival. Sign-off of the top takes the mean over the top's own registers, which is the mean that the integration notes give the chip team. The flat check takes the same mean, over the top's registers and not the partitions', and reads the parasitics before the constraints so that the register is chosen on extracted wires. It may still pick another register nearest the same mean than sign-off, which moves a port path by under 1 ps.

In mode ``shift`` the run also times every scan path that crosses a partition's pins against the partition's own budgets (*Timing constraints*, section Scan hops). ``scripts/scan_budgets.tcl`` reads them from the file that ``PARTITION_SDC`` names, ``constraints/mud_solver.shift.sdc`` by default, and a budget line other than one ``-max`` and one ``-min`` for all inputs and for all outputs fails the run. It takes the mean clock arrival of each partition instance over the registers that ``at_mean_arrival`` counts, rising-edge flops without the memories and clock gates, each midway between its early and late arrival. For each of the eight chains it reads the arrival at ``u_solver0/scan_in``, at both pins of each hop from one instance's ``scan_out`` to the next one's ``scan_in``, and at ``u_solver3/scan_out``, counted from the mean of the instance that owns the pin. A hierarchical pin has no arrival of its own, so the late arrival is read at the first cells beyond the pin and the early one at the cell that drives it.

.. list-table::
   :header-rows: 1

   * - item
     - pin or hop
     - bound
   * - ``scan_budget_setup``
     - a partition's input pin
     - late arrival at most the input's ``-max``
   * - ``scan_budget_setup``
     - a partition's output pin
     - late arrival at most the period less the output's ``-max``
   * - ``scan_budget_hold``
     - a partition's input pin
     - early arrival at least the input's ``-min``
   * - ``scan_budget_hold``
     - a partition's output pin
     - early arrival at least the negated output's ``-min``
   * - ``scan_hop_setup``
     - each hop between two partitions
     - the two ``-max`` together at least the period plus the hop's worst late wire and the sender's mean less the receiver's
   * - ``scan_hop_hold``
     - each hop between two partitions
     - the two ``-min`` together at most the hop's least early wire plus the sender's mean less the receiver's

Each side of a hop prints one item for each bound, named by its worst chain (``scan_budget_setup/shift/SS/u_solver0/scan_in``), and ``scan_budgets.txt`` lists every pin. A pin that is missing, that has no driver or no load beyond it, or a hop that is not one timed path fails its items. On release 1.3's layouts every item passes at SS and FF. The least room is at ``u_solver0``'s scan inputs, whose late arrival is 4205.9 ps against 5000 ps at SS, and on the hop from ``u_solver0`` to ``u_solver1``, which needs 10,259.0 ps of the 11,000 ps that the two budgets give. The items took no measurable time, 7 to 9 s a session with and without them.

When ``ENDPOINTS`` names a file, the run also writes every end point of the session to it as a table separated by tabs, with its worst setup and worst hold slack in ps. The end points are the data pins of the registers (``D``, ``SI`` and ``SE``), the clock gates' enables, the SRAMs' inputs other than ``clk`` and the output ports. The header line names the mode and corner (``endpoint``, ``setup_func_SS_ps``, ``hold_func_SS_ps``), and a slack that the timer does not compute, such as that of a pin held constant by the mode, is written as ``INF``. Names are full hierarchical pin names without escapes, in sorted order, so two runs on layouts with the same instances give the same rows. The file is written only when complete, and the run fails when its worst setup or hold slack differs from the worst path's by more than 0.01 ps, since an end point would then be missing. On the flat design (189,145 cells, 103,545 end points) the file added about 1 s to a session of 4.5 to 5 s with 4 threads.

Cell mix
--------

The standard cells of the top and four times those of the partition are counted, without memories, taps, fill and decap. A hold buffer is an instance that hold repair named ``holdN``, or any ``HB`` delay cell. A spare cell (``spare_<group>_<kind><index>``) whose pins meet no net but its group's tie net ``spare_<group>_lo`` is unused, and is counted apart and in neither share; a spare taken into use counts with the other cells, as a hold buffer if it is an ``HB`` cell. Cell areas are taken from the kit's LEF. SLVT cells are those of the ``_SL`` flavour.

Timing correlation
------------------

``scripts/correlate.py lists`` takes each level's 20 worst setup end points at SS and 20 worst hold end points at SS and FF in both modes from sign-off's ``sta.tsv``, with the three worst at the memories and the flat check's ten worst. ``scripts/correlate.tcl`` times them again in a session of the level, read as sign-off reads it with sign-off's reference register for the port budgets, and in the flat design, read as the flat check reads it, and writes each end point's slack, clock arrivals, data delay, reconvergence credit and derates. ``scripts/correlate.py table`` joins them with sign-off's slack and fails on a missing end point, an unparsed line, or a difference over 2 ps that no row of ``runs/correlation_causes.tsv`` explains. Each row of that file names its cause, whether it lies with a timer or with the context, and the end points it covers.

Hand-off constraints
--------------------

The port budgets of each level count from the register that sign-off's helper finds nearest that level's mean clock arrival, and the hand-off constraints name that register instead (*Integration notes*, section Hand-off views). ``scripts/port_slacks.tcl`` times one level (``LEVEL``) as its sign-off run does: the libraries listed in the run's own script for the mode and corner, the run's netlist and parasitics, the constraints read behind the tree, every clock propagated and the parasitics read again. At the top the partition's hand-off view stands in place of the partition's. The partition is linked on its own and reads no partition view, and a run whose library list holds one is refused as the top's. The script writes each port's worst setup and hold slack, at an output its own and at an input that of the paths that start there. A port held by case analysis (``scan_en``) starts no path and is written as ``untimed``.

Sign-off's ``sta.tsv`` lists every output, but an input only where it starts an end point's worst path, so the session with the level's own constraints stands for sign-off. It must first give sign-off's slack within 0.01 ps at every listed end point whose path starts or ends at a port. The comparison then prints, for each mode, corner and check, the largest difference of the hand-off session from it and the port where it lies, and fails over 2 ps, on a port missing from either session, or on a port timed in one only. Each level is compared on its own, so a failure at one does not hide the other's verdict under ``make -k``. The top's sessions are named by mode and corner (``func.SS``) and the partition's carry its name in front (``mud_solver.func.SS``), in ``reference/`` and ``handoff/`` of ``build/checks/port_slacks``, with ``compare.log`` and ``ports.tsv`` for the top and ``mud_solver.compare.log`` and ``mud_solver.ports.tsv`` for the partition. Both sessions run in OpenROAD, the timer of sign-off, because the router's own timer takes another register as nearest the mean and times output budgets differently (``tools/README.rst``).

Memory clocks
-------------

``scripts/memory_clocks.tcl`` reads one level's sign-off run at one corner as sign-off's timing session does, with the level's own constraints in mode ``func``, and takes the mean rising arrival of the level's own flops, each midway between its early and late arrival, which is the mean that the port budgets count from. Memories, partitions, clock gates and lockup latches are left out of the mean. Each memory's aim is that mean less the level's lead in the memory clock table (``flow/memory_clocks.txt``). At SS every memory's clock pin must lie within the table's tolerance of its aim. At FF the arrivals are written for the record and not judged, because the lead is stated at SS. At the top the registers of each of the six ingress entries (``u_mf_ingress.g_entry[0]`` to ``u_gram_ingress.g_entry[2]``), which take the port bits against the mean with a hold budget of 0, must also arrive no later than the mean, at both corners. Each memory's row in ``build/checks/memory_clocks`` also gives the worst slack of its write and read paths. A missing table entry, file or arrival, a line of the table that is not three words, or a level without a memory fails. ``check-memory-clocks`` runs both levels at SS and FF.

IR split
--------

Each sign-off run reports the worst static drop of ``VDD`` and of ``VSS`` as a share of the supply. The partition's drop is measured from its own supply pins, which the top's grid feeds, so the two add up. The check fails when a report is missing, is of another level or holds no ``ir`` check with both rails.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - level
     - target
   * - utilization
     - partition
     - 45 to 53%, cells with signal pins, taps and macros over the core, as sign-off counts it
   * - sign-off's utilization
     - routed partition
     - sign-off's ``utilisation_pct`` for the same DEF, unchanged since the run began, within 0.5 of the script's figure, and at most 53%
   * - outline
     - partition
     - core height 1.79 to 2.0 times the width
   * - outline
     - top
     - core width 1.7 to 1.9 times the height
   * - partitions
     - top
     - four in a row on the south edge, R0, west to east in order, channels above 0 and at most 12 um
   * - band
     - top
     - from the partitions' north edge to the core's, at least the height of a reorder macro plus 2.16 um (86.16 um)
   * - macros
     - partition
     - the three context macros in a column on the west edge with pins east, the two Gram macros in a column on the east edge with pins west, one orientation in each column
   * - macros
     - top
     - both reorder macros upright (R0 or MY), inside the core and the band with at least 2.16 um between them and the partitions, side by side, the west macro's pins on its east side and the east macro's on its west side, facing one channel
   * - band cells
     - top
     - every standard cell of the top, taps included, at or above the band's south edge
   * - keep-out
     - top
     - 25 x 25 um placement blockage at its place, M1 to M4 blocked, empty
   * - monitor corridor
     - top
     - M5 to M7 blocked over the keep-out, and on each of them a blockage from the keep-out's north edge to the die's, within the keep-out's width and at least 16 M7 tracks (1.024 um) wide
   * - pins
     - both
     - edges, spans and layers of the plan
   * - routing layers
     - both
     - signals up to M6 in the partition and M7 at the top
   * - scan
     - both
     - every flop a scan flop, every SE pin on ``scan_en``, eight chains, each flop on one chain, lengths within one, and at the top every partition ahead of the top's own flops

Sign-off records the digests of its inputs when a run ends, so a layout that the flow rewrites during a run would match the report without being the layout judged. The comparison therefore also requires the DEF to be older than the run's ``.signoff`` marker. On the routed partition of release 1.2, the same DEF as sign-off's own copy, the script gave 52.31% (5481 um2 of cells), against sign-off's 52.31%.

Monitor abstract
----------------

``make handoff`` reads the top's written abstract with ``scripts/check_monitor_lef.py``, which takes the layers' pitch, width and spacing from the kit's technology LEF and their track offsets from the platform's track script. The keep-out is the area that M1 leaves open, which must be one 25 x 25 um rectangle, open on M2 to M4 exactly as on M1. On M5 and M7 it counts the tracks inside the keep-out's width that are free, with their width and spacing, from the keep-out's south edge to the die's north edge, and on M6 the tracks free across the keep-out and across the corridor that those tracks span. Each count must reach 16. Every other layer must be blocked outside the keep-out, and M5 to M7 outside the keep-out and the corridor, within one track. ``VDD`` and ``VSS`` must each have an M5 pin inside the keep-out, of use ``POWER`` and ``GROUND``. A rectangle that is not a plain ``RECT`` line, or a missing layer or size, fails. On release 1.4's abstract it counts 65 M5, 49 M7 and 448 M6 tracks in the corridor, 353 M6 tracks across the keep-out, and six M5 pins of each net.

Monitor route
-------------

``make handoff`` also routes nets through the top's written abstract. The test design ``tests/cases/monitor_route/monitor_route.def`` places ``mud_top`` as a macro at the origin of a die 4.8 um taller than the top. It holds 16 nets, each from a 0.192 um M4 pin inside the keep-out to an M5 pin on the die's north edge above the corridor. ``scripts/check_monitor_route.tcl`` reads the kit's technology LEF, the abstract and the design, makes the platform's tracks, and runs global and detailed routing on M2 to M7. The design must hold at least 16 nets, the router's violation report must exist and be empty, and every net's wires and vias must join its pins. A net's wire segments, widened by half the layer's width, its vias as points on both layers and its pin shapes are grouped where they touch on one layer, and the pins must fall into one group. The router's patches are left out, because they join nothing. A failed global or detailed route, a missing input and a missing report fail the check. On release 1.4's abstract the 16 nets route with 0 violations in under a second, 15 of them north on M5 and one on M7.

Supply wiring at blockages
--------------------------

Detailed routing does not count a violation between supply wiring and a blockage, and names only the first in its log. ``make supply-markers`` lists every violation of the router's own check in the top's final database, with its layer, box and both objects, and ``scripts/supply_markers.py`` then reads the final DEF and GDS around each box. The DEF gives the metal of each net within 0.072 um of the box, the widest spacing of M5 to M7, and via shapes count as the strap's where they lie inside it. The GDS must hold the same metal as the DEF there. A short fails when metal of another net, or a via outside the strap, lies in its box, and a spacing report fails when any metal lies in its gap. ``MARKER_LAYOUT`` and ``MARKER_SOLVER_LEF`` name another layout folder and the partition's abstract. On release 1.4's top all 33 reports lie between a supply strap and the monitor's obstructions, and none is an overlap of metal.

Base layers
-----------

The metal-only stage starts from each level's base layout and may change its wires and vias alone. ``scripts/check_base_layers.py`` reads the GDS of both layouts, which sign-off does not read for the base, and compares them layer by layer and cell by cell in the hierarchy. Every layer below M1 (the front end, the local interconnect and V0) must be identical, with the cell outlines, the die area and the keep-out, and every cell must stand in the same place with the same master. M1 to M9 and V1 to V8 may differ, and the count of their changed shapes is printed. A layer that either file lacks or that the table does not know, a missing file or top cell, and a file that is not GDS all fail. At the top a comparison takes about a minute.

Bounds of the metal-only stage
------------------------------

The edits of this release only raise hold, and each must keep the flat design within these bounds against its base.

.. list-table::
   :header-rows: 1

   * - item
     - modes and corners
     - bound
   * - ``setup_worst``
     - ``func`` and ``shift`` at SS
     - the worst setup slack falls by at most 2 ps
   * - ``setup_endpoints``
     - ``func`` and ``shift`` at SS
     - an end point whose setup slack falls by more than 5 ps keeps at least 200 ps
   * - ``hold``
     - ``func`` and ``shift`` at SS and FF
     - no hold end point lies below the base's worst hold slack
   * - ``endpoints``
     - each mode and corner
     - the base and the final layouts have the same end points, each timed in both or in neither

When neither ``eco/mud_solver.eco`` nor ``eco/mud_top.eco`` holds a line other than a comment, the final layouts equal their bases, and ``check-eco-bounds`` prints a line saying so and passes without computing the bounds. A missing edit list fails it. ``make -f scripts/checks.mk eco-bounds`` computes them in either case.

Each layout pair is given the same inputs. ``scripts/level_netlist.tcl`` writes the netlist of each level from ``base.odb`` or ``final.odb``, and ``flow/extract.tcl`` extracts each level's ``base.def`` or ``final.def`` as the flow extracts the final layouts, the top with the partition's LEF. The flat check then runs with ``ENDPOINTS`` in both modes at SS and FF, on each pair, with every output under ``build/checks/eco_bounds``. A failed item of the flat check does not stop the comparison, because an edit list may be meant to mend one, but a session that writes no end point file does. The final layouts are timed with the port budgets counted from the register that the base's session of the same mode and corner names in its ``reference`` note (``REFERENCE_REGISTER``), because the flat check's own choice, the top register nearest the mean clock arrival, can move to another register with a change of the mean by a thousandth of a picosecond and move every port path at once. A base log without that note, or a named register that the top does not hold, fails the final session.

``scripts/eco_bounds.py`` reads the eight files, each placed by its header, and prints one line for each item. A failed item names up to 20 end points, then a count. A missing or empty file, a line without three fields, an unreadable slack, a repeated end point and a missing mode or corner each fail. The metal-only stage adds and removes no instance, so any difference between the two sets of end points fails and is listed. Rows without a slack take no part in the bounds. When ``eco/endpoints.txt`` exists, one pin name on each line, each of its end points is printed with its setup at SS and its hold at SS and FF in both modes, before and after, and a name that neither layout has fails.

On the layouts with spares, whose edit lists are empty, both pairs gave the same end point files byte for byte, and every fall was 0 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - ``func``
     - ``shift``
   * - end points in each mode and corner
     - 103,545
     - 103,545
   * - worst setup at SS (ps)
     - 30.332
     - 5552.948
   * - worst hold at SS / FF (ps)
     - 13.110 / 7.747
     - 13.110 / 7.760

The check took 105 s with 4 threads on an idle machine: 11 s and 14 s to extract the partition and the top of each pair, under a second for each netlist, and 6 to 7 s for each flat session.

Seen to fail
------------

Each check was run once on a damaged input, and failed.

.. list-table::
   :header-rows: 1

   * - check
     - damaged input
     - result
   * - reset, RTL
     - the reset of ``stat_burst_error`` removed from a copy of the RTL
     - ``unknown in reset cycle 4: stat_burst_error`` and on to the end, ``RESET-X FAIL``
   * - reset, netlists
     - the flop of ``u_egress.out_valid`` fed from its own output in a copy of the synthesized top netlist
     - ``control outputs after reset: 11x00011``, ``67 cycles with an unknown control output``, ``RESET-X FAIL``
   * - scan
     - one scan input of the partition tied low in a copy of the netlist
     - ``chain 0: 3883 flops inverted, 63 of 128 bits delivered``, ``SCAN FAIL``
   * - scan
     - the length of chain 3 one too high in a copy of the chain table
     - ``chain 3: 3889 flops, 69 of 128 bits delivered``, ``SCAN FAIL``
   * - flat timing
     - the period cut to 700 ps in a copy of the top's SDC
     - ``FAIL setup/func/SS -284.8 ps``
   * - flat timing
     - the partition's parasitics given for the top
     - ``FAIL parasitics/func/FF 3268 drivers without parasitics``
   * - cell mix
     - every combinational cell of the partition made SLVT
     - ``FAIL slvt 69.57% flat (at most 28%)``
   * - memory clocks
     - release 1.4's top (run 86), whose reorder memories lag the registers' mean
     - ``FAIL memory_clocks u_reorder.u_rob_bank0.u_macro at 404.33 ps, aim 347.68 ps, miss +56.64 ps, beyond 10 ps``, ``FAIL ingress_clock u_gram_ingress.g_entry[1]`` at SS and every ``u_mf_ingress`` entry at FF, ``MEMORY CLOCKS FAIL``
   * - cell mix
     - every buffer and inverter of the partition named as a hold buffer
     - ``FAIL hold_area 10.59% flat (at most 10%)``
   * - IR split
     - reports with 2.4% at the top on ``VDD``
     - ``FAIL mud_top/VDD`` and ``FAIL total/VDD 3.220%``
   * - IR split
     - the two reports swapped
     - ``FAIL run ... reports 'mud_top', not mud_solver``
   * - floorplan
     - a context macro unmirrored, one flop cut out of its chain and one signal pin moved to M4 in a copy of the placed partition
     - ``FAIL macros/fakeram7_64x256``, ``FAIL pins/signal``, ``FAIL scan/chain4``, ``FAIL scan/coverage``
   * - floorplan
     - the last channel widened to 14 um and M3 opened over the keep-out in a copy of the placed top
     - ``FAIL partitions ... channel of 14.06 um``, ``FAIL keep_out M3 is open over the keep-out``
   * - floorplan
     - release 1.3's placed top, without the monitor corridor
     - ``FAIL monitor_corridor M5 is open over the keep-out; no M5 corridor from the keep-out to the north edge`` and the same for M6 and M7
   * - monitor abstract
     - release 1.3's hand-off LEF of the top
     - ``FAIL corridor_M5 0 tracks free``, ``FAIL corridor_M7 0 tracks free``, ``FAIL supply_VDD 0 M5 rectangles``, ``FAIL supply_VSS 0 M5 rectangles``, ``MONITOR LEF FAIL``
   * - monitor route
     - release 1.3's hand-off LEF of the top
     - global routing ends with congestion, ``FAIL global_route``, ``MONITOR ROUTE FAIL``
   * - monitor route
     - the M4 run of ``sense[0]`` to the corridor cut from the routed DEF, and one violation in the report
     - ``FAIL violations  1``, ``FAIL nets  15 of 16 nets join their pins, open: sense[0]``
   * - supply wiring at blockages
     - a short box across both the ``VSS`` and ``VDD`` M5 straps at x 171.148 to 171.460 um, and a spacing gap over the ``VDD`` strap at x 188.620 um
     - ``FAIL marker_1 ... metal of VDD,VSS in the box``, ``FAIL marker_2 ... metal in the gap``, ``SUPPLY MARKERS FAIL``
   * - floorplan
     - a sign-off report without the figure, and one of another layout
     - ``FAIL utilization/signoff``
   * - floorplan
     - release 1.1's placed top, whose band is 81.3 um high with the reorder macros in a column at the east edge
     - ``FAIL band 81.30 um above the partitions, at least 86.16``, ``FAIL macros/fakeram7_256x256`` (``u_rob_bank0`` reaches 4.86 um and ``u_rob_bank1`` 91.02 um below the band's strip, the macros do not stand side by side, pins not facing each other), ``FAIL band_cells 9221 cells below the band``
   * - floorplan
     - a copy of the check that expects five partitions on each chain, on the placed top
     - ``FAIL scan/chain0 ... comes before the last partition``
   * - flat timing
     - a missing file named for the top's parasitics, and no parasitics where they are required
     - ``FAIL run no file ... for TOP_SPEF``, ``FAIL run the parasitics of both levels are required``
   * - flat reports
     - the top's sign-off folder empty
     - ``FAIL run no file ...`` in each of the four runs, exit 2
   * - hand-off views
     - a build folder without ``final.odb``, and the partition's views missing at the top
     - exit 1 on the missing database and on the missing timing views, no view written
   * - cell mix
     - the netlists of release 1.0
     - ``FAIL hold_cells_goal 22218 hold buffers flat (at most 11109)``, ``FAIL hold_area_goal 4.59%``
   * - correlation
     - a results file cut short, one corner's results left out, and no causes file
     - ``CORRELATE FAIL`` with ``is cut short``, ``56 endpoints missing from the results`` and ``57 differences above 2.0 ps have no cause``
   * - correlation
     - release 1.1's first top (run 34), before the causes named its full-adder chains
     - ``FAIL correlate 7 differences above 2.0 ps have no cause``
   * - flat timing
     - the partition's parasitics given for the top, on the layouts with spare cells
     - ``FAIL parasitics/func/FF 4044 drivers with loads and without parasitics``, ``FAIL hold_goal/func/FF -40.1 ps, at least 5 ps``
   * - cell mix
     - the spare ``spare_3_hb10`` joined to a net in a copy of the partition's netlist
     - 681 hold buffers and 584 unused spares in the partition, against 680 and 585
   * - correlation
     - the main branch's first layouts with spare cells (run 63), before the causes named the SINR FIFO's pair fields
     - ``FAIL correlate 4 differences above 2.0 ps have no cause``
   * - base layers
     - one inverter resized and one filler replaced by a NAND gate in a copy of the partition's base layout (``tests/base_layers/run.sh``)
     - ``FAIL placement/mud_solver`` naming both instances, ``FAIL base/active``, ``base/LIG``, ``base/LISD``, ``base/V0`` and ``base/SDT``, ``BASE LAYERS FAIL``
   * - sign-off summary
     - an OPEN verdict, a report older than the run, an empty exit status and a failed own check
     - ``FAIL`` for each, exit 1
   * - metal-only bounds
     - hand-written end point files (``tests/eco_bounds/run.sh``) in which the worst setup of ``func`` falls 3 ps, an end point falls 10 ps to 150 ps, and two hold end points of ``shift`` at FF fall below the base's worst of 7.8 ps
     - ``FAIL setup_worst/func fell 3.000 ps``, ``FAIL setup_endpoints/func`` naming ``u_solver0/u_ports.res_tag[7]$_SDFF_PP0_/D 160.000 to 150.000 ps``, ``FAIL hold/shift/FF`` naming both, ``ECO BOUNDS FAIL``; the good pair passes
   * - metal-only bounds
     - a missing, an empty and a malformed final file, a final file with four end points fewer and one more, and a listed end point that neither layout has (``tests/eco_bounds/run.sh``)
     - ``FAIL input/final`` for each file, ``FAIL endpoints/shift/SS`` naming all five, ``FAIL endpoint_list``, ``ECO BOUNDS FAIL``
   * - metal-only bounds
     - a copy of the check's folder whose base log of ``func`` at FF lacks its ``reference`` note
     - ``eco_bounds/final.func.FF: FAIL (no port budget reference in ...)``, make error, no flat session
   * - flat timing
     - ``REFERENCE_REGISTER`` naming a register that the top does not hold
     - ``FAIL run the given reference register u_nonexistent.q$_DFF_P_/CLK is no top register of clk``, ``FLAT TIMING FAIL``, exit 1, no end point file
   * - metal-only bounds
     - the final partition's netlist cut short in the check's folder
     - ``FAIL (exit 1, no end point file ...)`` for ``final.func.SS``, make error, no comparison
   * - flat timing
     - a copy of the check whose end point file leaves out the registers' data pins and the timer's own end points
     - ``FAIL run the end point list's worst setup slack is 129.089 ps, the worst path's 30.332 ps``, no file written
   * - flat timing
     - the partition's shift budgets of release 1.3, 4000 ps each way, on release 1.3's layouts
     - ``FAIL scan_budget_setup/shift/SS/u_solver0/scan_in 4205.9 ps ... at most 4000.0`` and ``FAIL scan_hop_setup`` on each of the three hops (``8000.0 in all, at least 10259.0`` for ``u_solver0-u_solver1``), ``FLAT TIMING FAIL (4)``, and the same four at FF
   * - flat timing
     - a copy of the partition's shift SDC whose input budget names ``[get_ports scan_in*]``
     - ``FAIL run unparsed port budget in ...``, ``FLAT TIMING FAIL``
   * - flat timing
     - ``u_solver2/scan_in[3]`` tied low in a copy of the top's netlist
     - ``FAIL scan_budget_setup/shift/SS/u_solver1/scan_out no timed path from u_solver1/scan_out[3] to u_solver2/scan_in[3]``, the same for hold and for ``u_solver2/scan_in``, ``FAIL scan_hop_setup ... 1 of 8 chains not measured`` and its hold item, ``FLAT TIMING FAIL (6)``
   * - hand-off constraints
     - release 1.3's hand-off constraints, one file for each mode
     - ``FAIL func.TT hold 737 ports, largest difference -2.321 ps at in_mf_data[89]``, the same in mode ``shift``, ``HANDOFF SDC FAIL``
   * - hand-off constraints
     - a hand-off session cut short, and one without ``out_data[17]`` whose end line counts the ports left
     - ``FAIL port slacks ... is cut short: no end line``, ``FAIL func.SS setup out_data[17] is missing from the hand-off session``, ``HANDOFF SDC FAIL``
   * - hand-off constraints
     - a reference session timed in the router
     - ``FAIL func.SS reference 3056 end points of sign-off's list at ports, largest distance 50.168 ps``, ``HANDOFF SDC FAIL``
   * - hand-off constraints
     - a hand-off file that does not exist
     - ``FAIL port_slacks no file build/handoff/mud_top.func.slow.sdc``, ``PORT SLACKS FAIL``, exit 1
   * - hand-off constraints
     - release 1.4's partition file of mode ``func`` at SS with the input budget raised by 5 ps (564.49 ps)
     - ``FAIL mud_solver.func.SS setup 690 ports, largest difference -5.000 ps at rst_n``, ``HANDOFF SDC FAIL``; the other eleven sessions of the partition pass
   * - hand-off constraints
     - the partition's session given the top's sign-off run
     - ``FAIL port_slacks ... reads the partition view ... so it is no run of mud_solver``, exit 1, no session file

The insertion and skew items have failed only as not measured so far. Their measured path was first run on the routed partition alone, where it gave 269.8 ps and 43.5 ps at SS, the same latest arrival as the router's own clock report. On the layouts with spares the flat skew is 87.2 ps at SS and 60.1 ps at FF, and over the flops alone it is 61.0 ps and 43.4 ps, so the earliest SRAM clock pin adds 26.2 ps and 16.7 ps.
