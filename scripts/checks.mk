include tools/checks.mk
CHECK_THREADS ?= 4

# checks of the targets that sign-off does not measure; run them all with
# make -k checks, which goes on past a failed one
CHECKS = build/checks
JUDGE = scripts/judge.sh
CHECK_RTL = $(sort $(wildcard rtl/common/*.sv rtl/solver/*.sv rtl/top/*.sv))
MEMORY_MODELS = $(sort $(wildcard tb/models/*.v))

# layout stage that the netlist checks read at each level, the routed one
# once it exists; the databases are read as they stand and never rebuilt here
stage_of = $(if $(wildcard build/$(1)/final.odb),final,4_place_detail)
SOLVER_STAGE ?= $(call stage_of,mud_solver)
TOP_STAGE ?= $(call stage_of,mud_top)

# sign-off runs, whose final netlists and extracted parasitics the flat
# checks take once both levels have them
SIGNOFF_SOLVER ?= build/signoff/mud_solver
SIGNOFF_TOP ?= build/signoff/mud_top
SIGNOFF_FILES = $(foreach run,$(SIGNOFF_SOLVER) $(SIGNOFF_TOP),$(run)/layout/final.v $(run)/parasitics/SS.spef $(run)/parasitics/FF.spef)
FLAT_SIGNED = $(if $(filter-out $(wildcard $(SIGNOFF_FILES)),$(SIGNOFF_FILES)),,yes)

.PHONY: checks check-reset check-reset-rtl check-reset-synth check-reset-gates check-scan check-flat-timing \
    check-cells check-ir check-floorplan check-correlation check-base-layers check-eco-bounds eco-bounds check-handoff-sdc check-memory-clocks

checks: check-reset check-scan check-flat-timing check-cells check-ir check-floorplan check-correlation check-base-layers \
    check-eco-bounds check-handoff-sdc check-memory-clocks

# simulation models and netlists
$(CHECKS)/cells.v: scripts/cell_models.sh
	scripts/cell_models.sh $@

# a stamp of each database, rewritten only when the database changes
define database_stamp
$(CHECKS)/$(1).sha: CHECKS_FORCE
	@mkdir -p $$(@D)
	@{ echo $(2); sha256sum build/$(1)/$(2).odb 2>&1; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call database_stamp,mud_solver,$(SOLVER_STAGE)))
$(eval $(call database_stamp,mud_top,$(TOP_STAGE)))

.PHONY: CHECKS_FORCE

$(CHECKS)/mud_solver.v $(CHECKS)/mud_solver.chains $(CHECKS)/mud_solver.spef &: $(CHECKS)/mud_solver.sha scripts/level_netlist.tcl
	$(JUDGE) $(CHECKS)/mud_solver.netlist.log 'NETLIST PASS' env DATABASE=build/mud_solver/$(SOLVER_STAGE).odb \
	    NETLIST_OUT=$(CHECKS)/mud_solver.v CHAINS_OUT=$(CHECKS)/mud_solver.chains SPEF_OUT=$(CHECKS)/mud_solver.spef \
	    $(CHECK_LAYOUT) scripts/level_netlist.tcl

$(CHECKS)/mud_top.v $(CHECKS)/mud_top.chains $(CHECKS)/mud_top.spef &: $(CHECKS)/mud_top.sha $(CHECKS)/mud_solver.chains scripts/level_netlist.tcl
	$(JUDGE) $(CHECKS)/mud_top.netlist.log 'NETLIST PASS' env DATABASE=build/mud_top/$(TOP_STAGE).odb \
	    PARTITION_CHAINS=$(CHECKS)/mud_solver.chains \
	    NETLIST_OUT=$(CHECKS)/mud_top.v CHAINS_OUT=$(CHECKS)/mud_top.chains SPEF_OUT=$(CHECKS)/mud_top.spef \
	    $(CHECK_LAYOUT) scripts/level_netlist.tcl

GATES = $(CHECKS)/mud_solver.v $(CHECKS)/mud_top.v

# four-state reset, on the RTL, the synthesized netlists and the netlists
# of the layout stage
SYNTHESIZED = build/synth/mud_solver/mud_solver.v build/synth/mud_top/mud_top.v

check-reset: check-reset-rtl check-reset-synth check-reset-gates

check-reset-rtl: $(CHECKS)/cells.v
	$(JUDGE) $(CHECKS)/reset_rtl.log 'RESET-X PASS' \
	    $(CHECK_SIMULATE) --top reset_x_tb $< $(MEMORY_MODELS) $(CHECK_RTL) tb/reset_x_tb.sv

check-reset-synth: $(CHECKS)/cells.v
	$(JUDGE) $(CHECKS)/reset_synth.log 'RESET-X PASS' \
	    $(CHECK_SIMULATE) --top reset_x_tb $< $(MEMORY_MODELS) $(SYNTHESIZED) tb/reset_x_tb.sv

check-reset-gates: $(CHECKS)/cells.v $(GATES)
	$(JUDGE) $(CHECKS)/reset_gates.log 'RESET-X PASS' \
	    $(CHECK_SIMULATE) --top reset_x_tb $< $(MEMORY_MODELS) $(GATES) tb/reset_x_tb.sv

# scan shift through the eight chains of the flat design
check-scan: $(CHECKS)/cells.v $(GATES) $(CHECKS)/mud_top.chains
	$(JUDGE) $(CHECKS)/scan.log 'SCAN PASS' \
	    $(CHECK_SIMULATE) --top scan_shift_tb $< $(MEMORY_MODELS) $(GATES) tb/scan_shift_tb.sv +chains=$(CHECKS)/mud_top.chains

# flat timing of both levels, in each mode at each corner
# parasitics of a level: the flow's extraction at its final stage, else an
# estimate from the placement of the stage read
spef_of = $(if $(filter final,$(2)),build/$(1)/final.spef,$(CHECKS)/$(1).spef)
words_of = $(if $(filter final,$(2)),extracted by the flow,estimated from $(2))

SIGNED_INPUTS = TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v SOLVER_NETLIST=$(SIGNOFF_SOLVER)/layout/final.v \
    TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(2).spef SOLVER_SPEF=$(SIGNOFF_SOLVER)/parasitics/$(2).spef \
    PARASITICS="extracted by sign-off"

ifeq ($(FLAT_SIGNED),yes)
FLAT_INPUTS = $(SIGNED_INPUTS)
FLAT_DEPENDS =
else
FLAT_INPUTS = TOP_NETLIST=$(CHECKS)/mud_top.v SOLVER_NETLIST=$(CHECKS)/mud_solver.v \
    TOP_SPEF=$(call spef_of,mud_top,$(TOP_STAGE)) SOLVER_SPEF=$(call spef_of,mud_solver,$(SOLVER_STAGE)) \
    PARASITICS="top $(call words_of,mud_top,$(TOP_STAGE)), partition $(call words_of,mud_solver,$(SOLVER_STAGE))"
FLAT_DEPENDS = $(GATES)
endif

# the release's hold goal in ps, above the requirement's 0 ps
HOLD_GOAL = 5

# the partition's constraints, whose budgets of mode shift the scan hops
# between partitions are held to
PARTITION_SDC_func = constraints/mud_solver.func.sdc
PARTITION_SDC_shift ?= constraints/mud_solver.shift.sdc

define flat_timing
check-flat-timing-$(1)-$(2): $(FLAT_DEPENDS)
	$$(JUDGE) $$(CHECKS)/flat/$(1).$(2).log 'FLAT TIMING PASS' env MODE=$(1) CORNER=$(2) SDC=constraints/mud_top.$(1).sdc \
	    PARTITION_SDC=$$(PARTITION_SDC_$(1)) HOLD_GOAL=$(HOLD_GOAL) REPORTS=$$(CHECKS)/flat/$(1).$(2) $(FLAT_INPUTS) $$(CHECK_LAYOUT) scripts/flat_timing.tcl

check-flat-timing: check-flat-timing-$(1)-$(2)
.PHONY: check-flat-timing-$(1)-$(2)
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_timing,$(mode),$(corner)))))

# flat reports for hand-off, from sign-off's netlists and extracted
# parasitics alone, with the same items judged
FLAT_REPORTS = build/flat

define flat_report
flat-report-$(1)-$(2):
	$$(JUDGE) $(FLAT_REPORTS)/$(1).$(2).log 'FLAT TIMING PASS' env MODE=$(1) CORNER=$(2) SDC=constraints/mud_top.$(1).sdc \
	    PARTITION_SDC=$$(PARTITION_SDC_$(1)) HOLD_GOAL=$(HOLD_GOAL) REPORTS=$(FLAT_REPORTS)/$(1).$(2) REQUIRE_PARASITICS=1 $(SIGNED_INPUTS) $$(CHECK_LAYOUT) scripts/flat_timing.tcl

flat-reports: flat-report-$(1)-$(2)
.PHONY: flat-report-$(1)-$(2)
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_report,$(mode),$(corner)))))
.PHONY: flat-reports

# hold buffers and slvt share, flat
ifeq ($(FLAT_SIGNED),yes)
check-cells:
	$(JUDGE) $(CHECKS)/cells.log 'CELL MIX PASS' scripts/cell_mix.py \
	    --top $(SIGNOFF_TOP)/layout/final.v --solver $(SIGNOFF_SOLVER)/layout/final.v
else
check-cells: $(GATES)
	$(JUDGE) $(CHECKS)/cells.log 'CELL MIX PASS' scripts/cell_mix.py \
	    --top $(CHECKS)/mud_top.v --solver $(CHECKS)/mud_solver.v
endif

# static drop of partition and top together
check-ir:
	$(JUDGE) $(CHECKS)/ir.log 'IR SPLIT PASS' scripts/ir_split.py \
	    --solver $(SIGNOFF_SOLVER)/report.json --top $(SIGNOFF_TOP)/report.json

# floorplan and scan structure of each level; the routed partition is also
# held to sign-off's own utilization figure for the same layout
define floorplan_check
check-floorplan-$(1):
	$$(JUDGE) $$(CHECKS)/floorplan.$(1).log 'FLOORPLAN PASS' env LEVEL=$(1) DEF=build/$(1)/$(2).def $(3) \
	    openroad -exit -no_splash -threads $$(CHECK_THREADS) scripts/check_floorplan.tcl

check-floorplan: check-floorplan-$(1)
.PHONY: check-floorplan-$(1)
endef

$(eval $(call floorplan_check,mud_solver,$(SOLVER_STAGE),$(if $(filter final,$(SOLVER_STAGE)),SIGNOFF_REPORT=$(SIGNOFF_SOLVER)/report.json)))
$(eval $(call floorplan_check,mud_top,$(TOP_STAGE),))

# metal-only change of each level: the final GDS keeps every layer below M1
# and every cell placement of the base GDS
define base_layer_check
check-base-layers-$(1):
	$$(JUDGE) $$(CHECKS)/base_layers.$(1).log 'BASE LAYERS PASS' scripts/check_base_layers.py --threads $$(CHECK_THREADS) \
	    $(1) build/$(1)/base.gds build/$(1)/final.gds

check-base-layers: check-base-layers-$(1)
.PHONY: check-base-layers-$(1)
endef

$(foreach level,mud_solver mud_top,$(eval $(call base_layer_check,$(level))))

# timing correlation: each level's worst end points from its own sign-off
# run, timed again in a session of that level and in the flat design on the
# same netlists and parasitics; the table fails on an end point that is
# missing and on a difference over 2 ps that no row of the causes explains
CORRELATION ?= $(CHECKS)/correlation
CORRELATION_CAUSES ?= runs/correlation_causes.tsv
CORRELATION_VIEWS ?= build/mud_solver
CORRELATION_RUNS = SIGNOFF_SOLVER=$(SIGNOFF_SOLVER) SIGNOFF_TOP=$(SIGNOFF_TOP) VIEWS=$(CORRELATION_VIEWS)
CORRELATION_LEVELS = $(foreach level,mud_solver mud_top,$(foreach mode,func shift,$(foreach corner,SS FF,$(CORRELATION)/level/$(level).$(mode).$(corner).tsv)))
CORRELATION_FLAT = $(foreach mode,func shift,$(foreach corner,SS FF,$(CORRELATION)/flat/mud_top.$(mode).$(corner).tsv))

# the lists take sign-off's twenty worst of each kind, the three worst at
# the memories, and the flat check's ten worst
$(CORRELATION)/lists/done: check-flat-timing
	@mkdir -p $(@D)
	$(JUDGE) $(CORRELATION)/lists.log 'CORRELATE PASS' scripts/correlate.py lists \
	    --solver $(SIGNOFF_SOLVER) --top $(SIGNOFF_TOP) --flat $(CHECKS)/flat --out $(@D)
	touch $@

define correlation_session
$(CORRELATION)/$(1)/$(2).$(3).$(4).tsv: $(CORRELATION)/lists/done scripts/correlate.tcl
	@mkdir -p $$(@D)
	$$(JUDGE) $(CORRELATION)/$(1)/$(2).$(3).$(4).log 'CORRELATE DONE' env CONTEXT=$(1) LEVEL=$(2) MODE=$(3) CORNER=$(4) \
	    ENDPOINTS="$(5)" RESULTS=$$@ PATHS=$(CORRELATION)/$(1)/$(2).$(3).$(4).paths $(CORRELATION_RUNS) $(6) \
	    $$(CHECK_LAYOUT) scripts/correlate.tcl
endef

# a level as its sign-off run timed it, with the same port budget reference;
# the flat design as the flat check times it
$(foreach level,mud_solver mud_top,$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call correlation_session,level,$(level),$(mode),$(corner),$(CORRELATION)/lists/$(level).$(mode).$(corner).tsv,REFERENCE=signoff)))))
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call correlation_session,flat,mud_top,$(mode),$(corner),$(CORRELATION)/lists/mud_solver.$(mode).$(corner).tsv $(CORRELATION)/lists/mud_top.$(mode).$(corner).tsv,REFERENCE=top SPEF_FIRST=1))))

check-correlation: $(CORRELATION_LEVELS) $(CORRELATION_FLAT)
	$(JUDGE) $(CORRELATION)/table.log 'CORRELATE PASS' scripts/correlate.py table --lists $(CORRELATION)/lists \
	    --level $(CORRELATION_LEVELS) --flat $(CORRELATION_FLAT) --causes $(CORRELATION_CAUSES) \
	    --csv $(CORRELATION)/table.csv --rst $(CORRELATION)/table.rst --summary $(CORRELATION)/summary.rst
.PHONY: check-correlation

# bounds of the metal-only stage, flat: each layout pair is given the same
# netlist writer and the same extraction, then the end point slacks of the
# flat check in each mode and corner are compared
ECO_BOUNDS = $(CHECKS)/eco_bounds
ECO_LISTS = eco/mud_solver.eco eco/mud_top.eco
ECO_MISSING = $(filter-out $(wildcard $(ECO_LISTS)),$(ECO_LISTS))
ECO_EDITS = $(strip $(if $(ECO_MISSING),,$(shell grep -h -v -e '^[[:space:]]*\#' -e '^[[:space:]]*$$' $(ECO_LISTS))))
ECO_ENDPOINTS ?= eco/endpoints.txt
CHECK_EXTRACT = openroad -exit -no_splash -threads $(CHECK_THREADS)

# one partition abstract for the top of both pairs, so that the extraction
# differs only where the layouts do
ECO_SOLVER_LEF ?= build/mud_solver/mud_solver.lef

define eco_stage
$(ECO_BOUNDS)/$(1)/mud_solver.v $(ECO_BOUNDS)/$(1)/mud_solver.chains &: build/mud_solver/$(1).odb scripts/level_netlist.tcl
	$$(JUDGE) $(ECO_BOUNDS)/$(1)/mud_solver.netlist.log 'NETLIST PASS' env DATABASE=build/mud_solver/$(1).odb \
	    NETLIST_OUT=$(ECO_BOUNDS)/$(1)/mud_solver.v CHAINS_OUT=$(ECO_BOUNDS)/$(1)/mud_solver.chains \
	    $$(CHECK_LAYOUT) scripts/level_netlist.tcl

$(ECO_BOUNDS)/$(1)/mud_top.v $(ECO_BOUNDS)/$(1)/mud_top.chains &: build/mud_top/$(1).odb $(ECO_BOUNDS)/$(1)/mud_solver.chains scripts/level_netlist.tcl
	$$(JUDGE) $(ECO_BOUNDS)/$(1)/mud_top.netlist.log 'NETLIST PASS' env DATABASE=build/mud_top/$(1).odb \
	    PARTITION_CHAINS=$(ECO_BOUNDS)/$(1)/mud_solver.chains \
	    NETLIST_OUT=$(ECO_BOUNDS)/$(1)/mud_top.v CHAINS_OUT=$(ECO_BOUNDS)/$(1)/mud_top.chains \
	    $$(CHECK_LAYOUT) scripts/level_netlist.tcl

$(ECO_BOUNDS)/$(1)/mud_solver.spef: build/mud_solver/$(1).def flow/extract.tcl
	@mkdir -p $$(@D)
	rm -f $$@; EXTRACT_DEF=$$< EXTRACT_SPEF=$$@.part $$(CHECK_EXTRACT) flow/extract.tcl > $(ECO_BOUNDS)/$(1)/mud_solver.extract.log 2>&1
	test -s $$@.part && mv $$@.part $$@

$(ECO_BOUNDS)/$(1)/mud_top.spef: build/mud_top/$(1).def $(ECO_SOLVER_LEF) flow/extract.tcl
	@mkdir -p $$(@D)
	rm -f $$@; EXTRACT_DEF=$$< EXTRACT_LEFS=$(ECO_SOLVER_LEF) EXTRACT_SPEF=$$@.part \
	    $$(CHECK_EXTRACT) flow/extract.tcl > $(ECO_BOUNDS)/$(1)/mud_top.extract.log 2>&1
	test -s $$@.part && mv $$@.part $$@
endef

# A failed item of the flat check does not stop the comparison, since an
# edit list may be meant to mend one; only a session that writes no end
# point file does.
#
# The final layouts are timed with the port budgets counted from the
# register that the base's session chose in the same mode and corner. The
# flat check takes the top register nearest the mean clock arrival, and a
# metal-only change that moves the mean by a thousandth of a picosecond can
# hand that role to a register whose early and late arrivals differ from the
# first one's by a picosecond or more, which moves every port budget at once
# and is no effect of the edit on any path. A base log without the line
# fails the comparison.
eco_reference = $$$$(sed -n 's/^note  reference  port budgets count from \([^,]*\), .*/\1/p' $(ECO_BOUNDS)/base/$(1).$(2).log)
define eco_flat
$(ECO_BOUNDS)/$(1)/$(2).$(3).tsv: $(foreach file,mud_solver.v mud_top.v mud_solver.spef mud_top.spef,$(ECO_BOUNDS)/$(1)/$(file)) \
    scripts/flat_timing.tcl scripts/scan_budgets.tcl constraints/mud_top.$(2).sdc $$(PARTITION_SDC_$(2)) $(if $(filter final,$(1)),$(ECO_BOUNDS)/base/$(2).$(3).tsv)
	$(if $(filter final,$(1)),reference=$(call eco_reference,$(2),$(3)); \
	if [ -z "$$$$reference" ]; then echo "eco_bounds/final.$(2).$(3): FAIL (no port budget reference in $(ECO_BOUNDS)/base/$(2).$(3).log)"; exit 1; fi;) \
	rm -f $$@; timeout $$$${CHECK_SECONDS:-1800} env MODE=$(2) CORNER=$(3) SDC=constraints/mud_top.$(2).sdc \
	    PARTITION_SDC=$$(PARTITION_SDC_$(2)) REPORTS=$(ECO_BOUNDS)/$(1)/$(2).$(3) \
	    $(if $(filter final,$(1)),REFERENCE_REGISTER="$$$$reference") \
	    TOP_NETLIST=$(ECO_BOUNDS)/$(1)/mud_top.v SOLVER_NETLIST=$(ECO_BOUNDS)/$(1)/mud_solver.v \
	    TOP_SPEF=$(ECO_BOUNDS)/$(1)/mud_top.spef SOLVER_SPEF=$(ECO_BOUNDS)/$(1)/mud_solver.spef REQUIRE_PARASITICS=1 \
	    PARASITICS="extracted from the $(1) layouts' DEF" ENDPOINTS=$$@ \
	    $$(CHECK_LAYOUT) scripts/flat_timing.tcl > $(ECO_BOUNDS)/$(1)/$(2).$(3).log 2>&1; \
	status=$$$$?; verdict=$$$$(grep -E '^FLAT TIMING' $(ECO_BOUNDS)/$(1)/$(2).$(3).log); \
	if [ -s $$@ ]; then \
	    echo "eco_bounds/$(1).$(2).$(3): $$$$(tail -n +2 $$@ | wc -l) end points, $$$${verdict:-no flat verdict}"; \
	else \
	    echo "eco_bounds/$(1).$(2).$(3): FAIL (exit $$$$status, no end point file, see $(ECO_BOUNDS)/$(1)/$(2).$(3).log)"; exit 1; \
	fi
endef

$(foreach stage,base final,$(eval $(call eco_stage,$(stage))))
$(foreach stage,base final,$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call eco_flat,$(stage),$(mode),$(corner))))))

ECO_DUMPS = $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_BOUNDS)/$(1)/$(mode).$(corner).tsv))

eco-bounds: $(call ECO_DUMPS,base) $(call ECO_DUMPS,final)
	$(JUDGE) $(CHECKS)/eco_bounds.log 'ECO BOUNDS PASS' scripts/eco_bounds.py \
	    --base $(call ECO_DUMPS,base) --final $(call ECO_DUMPS,final) $(if $(wildcard $(ECO_ENDPOINTS)),--endpoints $(ECO_ENDPOINTS))

ifneq ($(ECO_MISSING),)
check-eco-bounds:
	@echo "eco_bounds: FAIL (no edit list $(ECO_MISSING))"; exit 1
else ifneq ($(ECO_EDITS),)
check-eco-bounds: eco-bounds
else
check-eco-bounds:
	@echo "eco_bounds: the edit lists hold no edit, so the final layouts equal their bases; the bounds were not computed"
endif

# port slacks of each level's hand-off constraints against those of its own
# constraints, in each mode and corner of that level's sign-off run, on the
# run's netlist and parasitics, at the top with the partition's hand-off
# timing views; the session with the own constraints must first give
# sign-off's slack at every end point that the run lists on a port path
#
# Both sessions run in OpenROAD, the timer of sign-off. The router's timer
# picks another register nearest the mean clock arrival and times output
# budgets and gates with joint inputs its own way, so on release 1.3 it
# missed sign-off's listed slacks by up to 50 ps.
SIGNOFF_TIMER = openroad -exit -no_splash -threads $(CHECK_THREADS)
PORT_SLACKS ?= $(CHECKS)/port_slacks
HANDOFF ?= build/handoff
PORT_MODES = func shift
PORT_CORNERS = SS TT FF
handoff_sdc_of = $(HANDOFF)/$(1).$(2).$(word 2,$(subst :, ,$(filter $(3):%,SS:slow TT:typical FF:fast))).sdc

# the top's sessions keep their names of release 1.4; the partition's
# carry its name in front
session_of = $(if $(filter mud_top,$(1)),,$(1).)$(2).$(3)

define port_slack_session
$(PORT_SLACKS)/$(2)/$(call session_of,$(1),$(3),$(4)).tsv: scripts/port_slacks.tcl $(5)
	@mkdir -p $$(@D)
	rm -f $$@; $$(JUDGE) $(PORT_SLACKS)/$(2)/$(call session_of,$(1),$(3),$(4)).log 'PORT SLACKS DONE' \
	    env LEVEL=$(1) MODE=$(3) CORNER=$(4) SDC=$(5) SIGNOFF_RUN=$(6) VIEWS=$(HANDOFF) RESULTS=$$@ \
	    $$(SIGNOFF_TIMER) scripts/port_slacks.tcl
endef

signoff_run_of = $(if $(filter mud_top,$(1)),$(SIGNOFF_TOP),$(SIGNOFF_SOLVER))

$(foreach level,mud_solver mud_top,$(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(eval $(call port_slack_session,$(level),reference,$(mode),$(corner),constraints/$(level).$(mode).sdc,$(call signoff_run_of,$(level)))))))
$(foreach level,mud_solver mud_top,$(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(eval $(call port_slack_session,$(level),handoff,$(mode),$(corner),$(call handoff_sdc_of,$(level),$(mode),$(corner)),$(call signoff_run_of,$(level)))))))

port_sessions_of = $(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(call session_of,$(1),$(mode),$(corner)).tsv))
PORT_SESSIONS = $(call port_sessions_of,mud_top)
SOLVER_PORT_SESSIONS = $(call port_sessions_of,mud_solver)

.PHONY: check-handoff-sdc-solver check-handoff-sdc-top

check-handoff-sdc: check-handoff-sdc-solver check-handoff-sdc-top

check-handoff-sdc-solver: $(addprefix $(PORT_SLACKS)/reference/,$(SOLVER_PORT_SESSIONS)) $(addprefix $(PORT_SLACKS)/handoff/,$(SOLVER_PORT_SESSIONS))
	$(JUDGE) $(PORT_SLACKS)/mud_solver.compare.log 'HANDOFF SDC PASS' scripts/compare_port_slacks.py \
	    --reference $(addprefix $(PORT_SLACKS)/reference/,$(SOLVER_PORT_SESSIONS)) \
	    --handoff $(addprefix $(PORT_SLACKS)/handoff/,$(SOLVER_PORT_SESSIONS)) --table $(PORT_SLACKS)/mud_solver.ports.tsv

check-handoff-sdc-top: $(addprefix $(PORT_SLACKS)/reference/,$(PORT_SESSIONS)) $(addprefix $(PORT_SLACKS)/handoff/,$(PORT_SESSIONS))
	$(JUDGE) $(PORT_SLACKS)/compare.log 'HANDOFF SDC PASS' scripts/compare_port_slacks.py \
	    --reference $(addprefix $(PORT_SLACKS)/reference/,$(PORT_SESSIONS)) \
	    --handoff $(addprefix $(PORT_SLACKS)/handoff/,$(PORT_SESSIONS)) --table $(PORT_SLACKS)/ports.tsv

# memory clock pins against their aim, the lead of the memory clock table
# over the registers' mean arrival, at each level on its sign-off run's
# parasitics; SS is judged against the table's tolerance, FF is recorded
MEMORY_CLOCKS ?= $(CHECKS)/memory_clocks
memory_clock_run = $(if $(filter mud_top,$(1)),$(SIGNOFF_TOP),$(SIGNOFF_SOLVER))

define memory_clock_session
$(MEMORY_CLOCKS)/$(1).$(2).tsv: scripts/memory_clocks.tcl flow/memory_clocks.txt
	@mkdir -p $$(@D)
	rm -f $$@; $$(JUDGE) $(MEMORY_CLOCKS)/$(1).$(2).log 'MEMORY CLOCKS PASS' env LEVEL=$(1) CORNER=$(2) \
	    SIGNOFF_RUN=$(call memory_clock_run,$(1)) VIEWS=$(HANDOFF) AIMS=flow/memory_clocks.txt RESULTS=$$@ \
	    $$(SIGNOFF_TIMER) scripts/memory_clocks.tcl
endef

$(foreach level,mud_solver mud_top,$(foreach corner,SS FF,$(eval $(call memory_clock_session,$(level),$(corner)))))

check-memory-clocks: $(foreach level,mud_solver mud_top,$(foreach corner,SS FF,$(MEMORY_CLOCKS)/$(level).$(corner).tsv))
