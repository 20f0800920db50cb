include tools/tools.mk
include tools/checks.mk
CHECK_THREADS ?= 4

PICTURE = openroad -exit -no_splash -threads $(THREADS)
EXTRACT = openroad -exit -no_splash -threads $(THREADS)
PLATFORM = $(FLOW_HOME)/platforms/asap7

SOLVER_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/solver/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
SOLVER_SDC ?= constraints/mud_solver.func.sdc
TOP_SDC ?= constraints/mud_top.func.sdc
SOLVER_PARAMETERS ?=

.PHONY: all synth floorplan power place cts route final gds abstract handoff pictures ci-flow trial-route signoff flat-reports test FORCE
.DELETE_ON_ERROR:

all: gds handoff

# content stamps
# a stamp is rewritten only when the listed files or words change, so a
# stage runs again on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
# each level is synthesized from a copy of its sources, which the
# equivalence check reads too, so that both see the same text
build/synth/mud_solver.sha: FORCE
	$(call stamp,$(SYNTH_TOOL_VERSION) $(SOLVER_PARAMETERS),tools/synth.tcl $(SOLVER_SDC) $(SOLVER_RTL))

build/synth/mud_top.sha: FORCE
	$(call stamp,$(SYNTH_TOOL_VERSION),tools/synth.tcl $(TOP_SDC) $(TOP_RTL) $(SOLVER_TOP_RTL))

SOLVER_TOP_RTL = $(filter %/mud_solver.sv,$(SOLVER_RTL))

define copy_sources
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(1) $(@D)/rtl/
	ls $(@D)/rtl/*.sv > $(@D)/files.txt
endef

build/synth/mud_solver/mud_solver.v: build/synth/mud_solver.sha
	$(call copy_sources,$(SOLVER_RTL))
	$(SYNTHESIZE) top=mud_solver out=$(@D) sdc=$(SOLVER_SDC) files=$(@D)/files.txt \
	    $(addprefix param=,$(SOLVER_PARAMETERS)) > $(@D).log 2>&1

build/synth/mud_top/mud_top.v: build/synth/mud_top.sha
	$(call copy_sources,$(TOP_RTL) $(SOLVER_TOP_RTL))
	$(SYNTHESIZE) top=mud_top out=$(@D) sdc=$(TOP_SDC) files=$(@D)/files.txt \
	    blackbox=mud_solver > $(@D).log 2>&1

synth: build/synth/mud_solver/mud_solver.v build/synth/mud_top/mud_top.v

# layout stages, the same for both levels
FLOW_COMMON = flow/common.tcl flow/spares.tcl flow/corners.tcl flow/$(1)/setup.tcl $(LAYOUT_HOOKS)

define layout_level
build/$(1)/1_floorplan.sha: build/synth/$(1)/$(1).v $(3) FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/floorplan.tcl flow/outline.tcl signoff/mud_solver.limits.toml signoff/mud_top.limits.toml flow/scan_swap.tcl $(2) build/synth/$(1)/$(1).v $(3))

build/$(1)/1_floorplan.odb: build/$(1)/1_floorplan.sha
	rm -f build/$(1)/1_floorplan.log; $(LAYOUT_ENV_$(1)) NETLIST=build/synth/$(1)/$(1).v PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/1_floorplan.log flow/$(1)/floorplan.tcl > /dev/null

build/$(1)/2_power.sha: build/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/pdn.tcl build/$(1)/1_floorplan.odb)

build/$(1)/2_power.odb: build/$(1)/2_power.sha
	rm -f build/$(1)/2_power.log; $(LAYOUT_ENV_$(1)) PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/2_power.log flow/$(1)/pdn.tcl > /dev/null

build/$(1)/4_place_detail.sha: build/$(1)/2_power.odb FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl $(2) build/$(1)/2_power.odb $(4))

build/$(1)/4_place_detail.odb: build/$(1)/4_place_detail.sha
	rm -f build/$(1)/4_place.log; $(LAYOUT_ENV_$(1)) PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/4_place.log flow/$(1)/place.tcl > /dev/null

build/$(1)/checks.ok: build/$(1)/4_place_detail.odb
	rm -f build/$(1)/checks.log; $(LAYOUT_ENV_$(1)) LEVEL=$(1) STAGE=4_place_detail PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/checks.log flow/check_placed.tcl > /dev/null
	touch $$@

build/$(1)/4_place_detail.v: build/$(1)/4_place_detail.odb
	rm -f build/$(1)/netlist.log; LEVEL=$(1) STAGE=4_place_detail NETLIST_OUT=$$@ $$(LAYOUT) -log build/$(1)/netlist.log flow/netlist.tcl > /dev/null

build/$(1)/5_cts.sha: build/$(1)/4_place_detail.odb FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/cts.tcl flow/clock_sinks.tcl flow/scan_chains.tcl $(CTS_INPUTS_$(1)) $(2) build/$(1)/4_place_detail.odb $(4))

build/$(1)/5_cts.odb: build/$(1)/5_cts.sha
	rm -f build/$(1)/5_cts.log; $(LAYOUT_ENV_$(1)) PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/5_cts.log flow/$(1)/cts.tcl > /dev/null

build/$(1)/7_detail_route.sha: build/$(1)/5_cts.odb FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/route.tcl $(2) build/$(1)/5_cts.odb $(4))

build/$(1)/7_detail_route.odb: build/$(1)/7_detail_route.sha
	rm -f build/$(1)/7_route.log; $(LAYOUT_ENV_$(1)) LEVEL=$(1) PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/7_route.log flow/route.tcl > /dev/null

# the eco round on the routed database writes the base layout
build/$(1)/base.sha: build/$(1)/7_detail_route.odb FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/eco.tcl flow/eco.tcl $(ECO_INPUTS_$(1)) $(2) build/$(1)/7_detail_route.odb $(4))

build/$(1)/base.odb build/$(1)/base.def &: build/$(1)/base.sha
	rm -f build/$(1)/8_eco.log; $(LAYOUT_ENV_$(1)) PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/8_eco.log flow/$(1)/eco.tcl > /dev/null

# the metal-only stage on the base writes the final views
build/$(1)/final.sha: build/$(1)/base.odb FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/metal_eco.tcl flow/metal_eco.tcl eco/$(1).eco $(2) build/$(1)/base.odb $(4))

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: build/$(1)/final.sha
	rm -f build/$(1)/9_metal_eco.log; $(LAYOUT_ENV_$(1)) PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/9_metal_eco.log flow/$(1)/metal_eco.tcl > /dev/null

build/$(1)/final.gds: build/$(1)/final.def flow/gds.py $(5)
	python3 flow/gds.py $(1) build/$(1)/final.def $$@ $(PLATFORM)/KLayout/asap7.lyt $(GDS_LEFS) $(6) -- $(GDS_CELLS) $(5) > build/$(1)/gds.log

# the base layout's GDS, which the base-layer check compares with the final one
build/$(1)/base.gds: build/$(1)/base.def flow/gds.py $(5)
	python3 flow/gds.py $(1) build/$(1)/base.def $$@ $(PLATFORM)/KLayout/asap7.lyt $(GDS_LEFS) $(6) -- $(GDS_CELLS) $(5) > build/$(1)/base_gds.log

floorplan-$(1): build/$(1)/1_floorplan.odb
power-$(1): build/$(1)/2_power.odb
place-$(1): build/$(1)/4_place_detail.odb
cts-$(1): build/$(1)/5_cts.odb
route-$(1): build/$(1)/7_detail_route.odb
final-$(1): build/$(1)/final.def
gds-$(1): build/$(1)/final.gds build/$(1)/base.gds
floorplan: floorplan-$(1)
power: power-$(1)
place: place-$(1)
cts: cts-$(1)
route: route-$(1)
final: final-$(1)
gds: gds-$(1)
.PHONY: floorplan-$(1) power-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1)
endef

# the top's memory clock chains are built to the memory clock table and
# trimmed on the routed layout; the partition's layout predates them and
# keeps its own stage
CTS_INPUTS_mud_top = flow/memory_clock.tcl flow/memory_clocks.txt
ECO_INPUTS_mud_top = flow/clock_sinks.tcl flow/memory_clock.tcl flow/memory_clocks.txt

# cells for the layouts, and the partition's views for the top
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_256x256,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CORNERS = slow typical fast
SOLVER_VIEWS = build/mud_solver/mud_solver.lef $(foreach corner,$(CORNERS),build/mud_solver/mud_solver_$(corner).lib)

BASE_SOLVER_VIEWS = $(subst build/mud_solver/,build/mud_solver/base_views/,$(SOLVER_VIEWS))

# the top is laid out on the views of the partition's base layout, so that a
# metal-only change of the partition leaves the top's layout as it was; its
# sign-off, the flat checks and the hand-off take the final views
LAYOUT_ENV_mud_top = SOLVER_VIEWS=build/mud_solver/base_views

$(eval $(call layout_level,mud_solver,$(SOLVER_SDC),,,,))
$(eval $(call layout_level,mud_top,$(TOP_SDC),$(BASE_SOLVER_VIEWS),$(BASE_SOLVER_VIEWS),build/mud_solver/final.gds,build/mud_solver/mud_solver.lef))

# parasitics of each final layout as sign-off extracts them, which the
# partition's views, the top's timing view and the hand-off are timed on or
# copied from; the kit's rules hold one model, which serves every corner
build/mud_solver/extracted.spef: build/mud_solver/final.def flow/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl > build/mud_solver/extract.log 2>&1

build/mud_top/extracted.spef: build/mud_top/final.def build/mud_solver/mud_solver.lef flow/extract.tcl
	EXTRACT_DEF=$< EXTRACT_LEFS=build/mud_solver/mud_solver.lef EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl > build/mud_top/extract.log 2>&1

# partition views for the top, from the final layout: the lef with the slow
# view, then the others, each in a session with its corner alone
build/mud_solver/abstract.sha: build/mud_solver/final.odb build/mud_solver/extracted.spef FORCE
	$(call stamp,$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,mud_solver) flow/abstract.tcl $(SOLVER_SDC) build/mud_solver/final.odb build/mud_solver/extracted.spef)

$(SOLVER_VIEWS) &: build/mud_solver/abstract.sha
	$(foreach corner,$(CORNERS),rm -f build/mud_solver/abstract.$(corner).log && LEVEL=mud_solver CORNER=$(corner) \
	    PNR_SDC=$(SOLVER_SDC) $(LAYOUT) -log build/mud_solver/abstract.$(corner).log flow/abstract.tcl > /dev/null &&) true

# the same views of the partition's base layout, for the top's layout stages
build/mud_solver/base.spef: build/mud_solver/base.def flow/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl > build/mud_solver/base_extract.log 2>&1

build/mud_solver/base_views.sha: build/mud_solver/base.odb build/mud_solver/base.spef FORCE
	$(call stamp,$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,mud_solver) flow/abstract.tcl $(SOLVER_SDC) build/mud_solver/base.odb build/mud_solver/base.spef)

$(BASE_SOLVER_VIEWS) &: build/mud_solver/base_views.sha
	$(foreach corner,$(CORNERS),rm -f build/mud_solver/base_abstract.$(corner).log && LEVEL=mud_solver CORNER=$(corner) ABSTRACT_STAGE=base \
	    PNR_SDC=$(SOLVER_SDC) $(LAYOUT) -log build/mud_solver/base_abstract.$(corner).log flow/abstract.tcl > /dev/null &&) true

abstract: $(SOLVER_VIEWS) $(BASE_SOLVER_VIEWS)

# hand-off views of both levels
# each is written or copied from the final layout of its level, again only
# when the content of its sources changes; the partition's lef and timing
# views are the ones the top was built with
HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
MODES = func shift
SDC_HELPER = /opt/signoff/sdc.tcl
handoff_views = $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v \
    $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)_$(corner).lib $(HANDOFF)/$(1)_$(corner).spef) \
    $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(1).$(mode).$(corner).sdc))

handoff: $(call handoff_views,mud_solver) $(call handoff_views,mud_top) $(HANDOFF_WORK)/monitor_lef.ok \
    $(HANDOFF_WORK)/monitor_route.ok

define copy_view
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
	@touch $@
endef

$(HANDOFF)/%.gds: build/%/final.gds
	$(copy_view)

$(HANDOFF)/%.v: build/%/final.v
	$(copy_view)

$(HANDOFF)/mud_solver.lef: build/mud_solver/mud_solver.lef
	$(copy_view)

$(HANDOFF)/mud_solver_%.lib: build/mud_solver/mud_solver_%.lib
	$(copy_view)

# one rule for each corner, as a pattern rule with several targets would
# be taken to write them all at once
define spef_view
$(HANDOFF)/%_$(1).spef: build/%/extracted.spef
	$$(copy_view)
endef

$(foreach corner,$(CORNERS),$(eval $(call spef_view,$(corner))))

# the top's abstract, with the monitor's keep-out and corridor left open
$(HANDOFF_WORK)/mud_top.lef.sha: build/mud_top/final.odb $(SOLVER_VIEWS) FORCE
	$(call stamp,$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,mud_top) flow/handoff_lef.tcl build/mud_top/final.odb $(SOLVER_VIEWS))

$(HANDOFF)/mud_top.lef: $(HANDOFF_WORK)/mud_top.lef.sha
	rm -f $(HANDOFF_WORK)/mud_top.lef.log; LEVEL=mud_top LEF_OUT=$@ \
	    $(LAYOUT) -log $(HANDOFF_WORK)/mud_top.lef.log flow/handoff_lef.tcl > /dev/null

# the monitor's keep-out, corridor and supply pins, read from the written
# abstract
$(HANDOFF_WORK)/monitor_lef.ok: $(HANDOFF)/mud_top.lef scripts/check_monitor_lef.py
	scripts/judge.sh $(HANDOFF_WORK)/monitor_lef.log 'MONITOR LEF PASS' scripts/check_monitor_lef.py $< \
	    --tech $(PLATFORM)/lef/asap7_tech_1x_201209.lef --tracks $(PLATFORM)/openRoad/make_tracks.tcl
	touch $@

# a trial route of the monitor's readout through the written abstract: the
# top as a macro, 16 nets from M4 pins in the keep-out to the die's north
# edge, which must all route with no violation
MONITOR_ROUTE_CASE = tests/cases/monitor_route/monitor_route.def

$(HANDOFF_WORK)/monitor_route.ok: $(HANDOFF)/mud_top.lef $(MONITOR_ROUTE_CASE) scripts/check_monitor_route.tcl
	scripts/judge.sh $(HANDOFF_WORK)/monitor_route.log 'MONITOR ROUTE PASS' env TOP_LEF=$< CASE=$(MONITOR_ROUTE_CASE) \
	    REPORTS=$(HANDOFF_WORK)/monitor_route $(CHECK_LAYOUT) scripts/check_monitor_route.tcl
	touch $@

# every violation of the router's own check in the top's final layout,
# those that routing leaves uncounted included, each compared with the
# final DEF and GDS for metal of another object
MARKER_LAYOUT ?= build/mud_top
MARKER_SOLVER_LEF ?= build/mud_solver/mud_solver.lef
SUPPLY_MARKERS ?= build/mud_top/supply_markers

supply-markers: $(MARKER_LAYOUT)/final.odb $(MARKER_LAYOUT)/final.def $(MARKER_LAYOUT)/final.gds $(MARKER_SOLVER_LEF)
	@mkdir -p $(SUPPLY_MARKERS)
	DATABASE=$(MARKER_LAYOUT)/final.odb MARKERS_OUT=$(SUPPLY_MARKERS)/markers.tsv $(CHECK_MARKERS) > $(SUPPLY_MARKERS)/markers.log 2>&1
	scripts/judge.sh $(SUPPLY_MARKERS)/compare.log 'SUPPLY MARKERS PASS' scripts/supply_markers.py $(SUPPLY_MARKERS)/markers.tsv \
	    --def $(MARKER_LAYOUT)/final.def --gds $(MARKER_LAYOUT)/final.gds --lef $(GDS_LEFS) $(MARKER_SOLVER_LEF) \
	    --table $(SUPPLY_MARKERS)/table.tsv

.PHONY: supply-markers

# the top's timing view, one session for each corner
define handoff_corner
$(HANDOFF_WORK)/mud_top.$(1).sha: build/mud_top/final.odb build/mud_top/extracted.spef $(TOP_SDC) $(SOLVER_VIEWS) FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,mud_top) flow/handoff.tcl build/mud_top/final.odb build/mud_top/extracted.spef $(TOP_SDC) $(SOLVER_VIEWS))

$(HANDOFF)/mud_top_$(1).lib: $(HANDOFF_WORK)/mud_top.$(1).sha
	rm -f $(HANDOFF_WORK)/mud_top.$(1).log; LEVEL=mud_top CORNER=$(1) WORK=$(HANDOFF_WORK) PNR_SDC=$(TOP_SDC) LIBERTY_OUT=$$@ \
	    $$(LAYOUT) -log $(HANDOFF_WORK)/mud_top.$(1).log flow/handoff.tcl > /dev/null
endef

$(foreach corner,$(CORNERS),$(eval $(call handoff_corner,$(corner))))

# the constraints of each mode and corner, in a form that reads without
# sign-off's helper; they are written in OpenROAD, the timer of sign-off,
# because the router's own timer takes another register as nearest the mean
# clock arrival at every corner
HANDOFF_TIMER = openroad -exit -no_splash -threads $(THREADS)
HANDOFF_TIMER_VERSION := $(shell openroad -version 2>/dev/null)

define handoff_sdc
$(HANDOFF_WORK)/$(1).$(2).$(3).sdc.sha: build/$(1)/final.def build/$(1)/extracted.spef constraints/$(1).$(2).sdc $(4) FORCE
	$$(call stamp,$$(HANDOFF_TIMER_VERSION),flow/handoff_sdc.tcl constraints/$(1).$(2).sdc $(SDC_HELPER) \
	    build/$(1)/final.def build/$(1)/extracted.spef $(4))

$(HANDOFF)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1).$(2).$(3).sdc.sha
	LEVEL=$(1) CORNER=$(3) MODE_SDC=constraints/$(1).$(2).sdc SDC_OUT=$$@ WORK=$(HANDOFF_WORK) \
	    $$(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1).$(2).$(3).sdc.log 2>&1
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc,mud_solver,$(mode),$(corner),))))
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc,mud_top,$(mode),$(corner),build/mud_solver/mud_solver.lef build/mud_solver/mud_solver_$(corner).lib))))

# sign-off of both levels from the layouts, the partition first, one at a
# time, the top even where the partition fails, then every own check on past
# a failed one; only SIGNOFF PASS at both levels and every check passed let
# the target pass, as an item on the pending list is still a miss
# (SIGNOFF_OPTIONS adds options to both runs, such as --only for a trial)
#
# make -n runs the sub-make's line too, so that line holds nothing but the
# checks and their log
SIGNOFF_SOLVER ?= build/signoff/mud_solver
SIGNOFF_TOP ?= build/signoff/mud_top
SIGNOFF_OPTIONS ?=
CHECKS ?= build/checks

# a level whose edit list holds an edit is signed off by its ECO
# configuration, which adds the frozen comparison with the base layout
edits_of = $(strip $(shell grep -v -e '^[[:space:]]*\#' -e '^[[:space:]]*$$' eco/$(1).eco))
config_of = signoff/$(1)$(if $(call edits_of,$(1)),.eco).toml
SIGNOFF_STATUS = $(CHECKS)/signoff

# the hand-off check times the top's hand-off constraints with the
# partition's hand-off views
HANDOFF_CHECKED = $(foreach level,mud_solver mud_top,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(level).$(mode).$(corner).sdc))) \
    $(HANDOFF)/mud_solver.lef $(foreach corner,$(CORNERS),$(HANDOFF)/mud_solver_$(corner).lib)

signoff: gds abstract $(HANDOFF_CHECKED)
	@mkdir -p $(SIGNOFF_STATUS)
	@date +%s > $(SIGNOFF_STATUS)/start
	signoff run $(call config_of,mud_solver) --out $(SIGNOFF_SOLVER) $(SIGNOFF_OPTIONS); echo $$? > $(SIGNOFF_STATUS)/mud_solver.status
	signoff run $(call config_of,mud_top) --out $(SIGNOFF_TOP) $(SIGNOFF_OPTIONS); echo $$? > $(SIGNOFF_STATUS)/mud_top.status
	mkdir -p $(SIGNOFF_STATUS); { $(MAKE) -f scripts/checks.mk -k checks CHECKS=$(CHECKS) SIGNOFF_SOLVER=$(SIGNOFF_SOLVER) SIGNOFF_TOP=$(SIGNOFF_TOP); \
	    echo $$? > $(SIGNOFF_STATUS)/checks.status; } 2>&1 | tee $(SIGNOFF_STATUS)/checks.log
	scripts/signoff_summary.py --since $$(cat $(SIGNOFF_STATUS)/start) \
	    --level mud_solver "$$(cat $(SIGNOFF_STATUS)/mud_solver.status)" $(SIGNOFF_SOLVER)/report.json \
	    --level mud_top "$$(cat $(SIGNOFF_STATUS)/mud_top.status)" $(SIGNOFF_TOP)/report.json \
	    --checks "$$(cat $(SIGNOFF_STATUS)/checks.status)" $(SIGNOFF_STATUS)/checks.log

# flat timing and clock reports of both levels, from sign-off's netlists
# and extracted parasitics; a failed item still leaves its reports, and
# fails the target
FLAT_REPORTS = build/flat
FLAT_LOGS = $(foreach mode,$(MODES),$(foreach corner,SS FF,$(FLAT_REPORTS)/$(mode).$(corner).log))
flat-reports:
	mkdir -p $(FLAT_REPORTS); $(MAKE) -f scripts/checks.mk -k flat-reports FLAT_REPORTS=$(FLAT_REPORTS) \
	    SIGNOFF_SOLVER=$(SIGNOFF_SOLVER) SIGNOFF_TOP=$(SIGNOFF_TOP); echo $$? > $(FLAT_REPORTS)/make.status
	{ echo "Flat timing and clocks of mud_top with four mud_solver partitions, from the sign-off runs in $(SIGNOFF_TOP) and $(SIGNOFF_SOLVER)"; \
	  echo "estimates: every figure of a path that starts or ends at an SRAM, and every clock arrival at an SRAM, rests on"; \
	  echo "the abstract SRAM models and their typical-only timing view"; echo; \
	  for log in $(FLAT_LOGS); do echo "$$log"; grep -E '^(PASS|FAIL|note) |^FLAT TIMING' $$log || echo "no verdict"; echo; done; \
	} > $(FLAT_REPORTS)/summary.txt
	@exit $$(cat $(FLAT_REPORTS)/make.status)

# continuous integration: the partition from its RTL through placement,
# held to its constraints, macros and supply, then proved equal to the RTL
build/synth/mud_solver/mud_solver.no_scan_out.v: build/synth/mud_solver/mud_solver.v
	rm -f build/synth/mud_solver/no_scan_out.log; LEVEL=mud_solver NETLIST_IN=$< NETLIST_OUT=$@ $(LAYOUT) -log build/synth/mud_solver/no_scan_out.log flow/netlist.tcl > /dev/null

build/mud_solver/equivalence.ok: build/mud_solver/4_place_detail.v build/synth/mud_solver/mud_solver.no_scan_out.v
	$(EQUIVALENCE) mud_solver build/synth/mud_solver/mud_solver.v $< build/synth/mud_solver/stages \
	    build/mud_solver/equivalence build/synth/mud_solver/rtl/*.sv
	touch $@

ci-flow: build/mud_solver/checks.ok build/mud_solver/equivalence.ok

# continuous integration: bench and constraints of both levels, the partition's
# flow through placement, the early sign-off and the floorplan check on each
# placed level; make stops at the first step that fails
FLOORPLAN_CHECK = $(PICTURE) scripts/check_floorplan.tcl
test:
	$(MAKE) -j3 ci-function-mud_solver ci-function-mud_top ci-layout
	signoff run signoff/mud_solver.toml --early build/mud_solver/4_place_detail.def
	signoff run signoff/mud_top.toml --early build/mud_top/4_place_detail.def
	LEVEL=mud_solver DEF=build/mud_solver/4_place_detail.def $(FLOORPLAN_CHECK)
	LEVEL=mud_top DEF=build/mud_top/4_place_detail.def BLOCK_LEF=build/mud_solver/base_views/mud_solver.lef $(FLOORPLAN_CHECK)

# bench, coverage and mutants of each level, side by side with the layout steps
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$*

ci-layout:
	$(MAKE) ci-flow place-mud_top

.PHONY: test ci-layout

# trial route of the top, for pin access at the reorder macros
trial-route: build/mud_top/4_place_detail.odb
	rm -f build/mud_top/trial_route.log; PNR_SDC=$(TOP_SDC) $(LAYOUT) -log build/mud_top/trial_route.log flow/mud_top/trial_route.tcl > /dev/null

# pictures
PICTURE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_256x256,$(PLATFORM)/lef/$(macro).lef)

doc/images/%_placed.png: build/%/4_place_detail.odb flow/picture.tcl flow/picture_monitor.tcl
	PICTURE_LEFS="$(PICTURE_LEFS) $(if $(filter mud_top,$*),build/mud_solver/mud_solver.lef)" \
	PICTURE_DEF=build/$*/4_place_detail.def PICTURE_PNG=$@ PICTURE_WIDTH=$(if $(filter mud_top,$*),800,480) \
	PICTURE_SHADE=cells PICTURE_FINE=build/$*/picture_placed_fine.png PICTURE_SPARES=1 PICTURE_MONITOR=$(if $(filter mud_top,$*),1,0) \
	QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > build/$*/picture_placed.log 2>&1

doc/images/%_routed.png: build/%/final.def flow/picture.tcl flow/picture_monitor.tcl
	PICTURE_LEFS="$(PICTURE_LEFS) $(if $(filter mud_top,$*),build/mud_solver/mud_solver.lef)" \
	PICTURE_DEF=build/$*/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(if $(filter mud_top,$*),800,480) \
	PICTURE_SHADE=wires PICTURE_FINE=build/$*/picture_routed_fine.png \
	PICTURE_SPARES=1 PICTURE_EDITS=build/$*/9_metal_eco.edits.txt PICTURE_MONITOR=$(if $(filter mud_top,$*),1,0) \
	QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > build/$*/picture_routed.log 2>&1

# congestion of each level's global route, from the router's own tile grid;
# the global-route database is written by the routing stage
doc/images/%_congestion.png: build/%/7_detail_route.odb flow/congestion.tcl scripts/congestion_picture.py
	rm -f build/$*/congestion.log; LEVEL=$* CONGESTION_ODB=build/$*/6_global_route.odb CONGESTION_OUT=build/$*/congestion.txt \
	    $(LAYOUT) -log build/$*/congestion.log flow/congestion.tcl > /dev/null
	python3 scripts/congestion_picture.py build/$*/congestion.txt $@ > build/$*/congestion_picture.log

# top views: window in um (whole die if empty), um per pixel, layers, net types,
# clock highlight, labels at x y
TOP_VIEWS = band reorder clock grid head
view_band = PICTURE_AREA="131.9 214.9 231.9 301.4" PICTURE_RESOLUTION=0.1 PICTURE_LAYERS="M1 M2 M3 M4" \
    PICTURE_CLOCK=1 PICTURE_LABELS="181.9 258.1 keep-out"
view_reorder = PICTURE_AREA="380 200 543.888 302.4" PICTURE_RESOLUTION=0.2 PICTURE_LAYERS="M1 M2 M3 M4 M5 M6" \
    PICTURE_NETS="Signal Clock" PICTURE_LABELS="476 259 u_rob_bank0 525 259 u_rob_bank1 451 207 u_solver3"
view_clock = PICTURE_RESOLUTION=0.3 PICTURE_CLOCK=1 PICTURE_CLOCK_PATHS=1 PICTURE_CELLS=build/mud_top/picture_clock_cells.png
view_grid = PICTURE_RESOLUTION=0.5 PICTURE_LAYERS="M7 M8 M9" PICTURE_NETS="Power Ground"
view_head = PICTURE_RESOLUTION=0.91 PICTURE_LAYERS="M1 M2 M3 M4" PICTURE_NAMES=0 \
    PICTURE_LABELS="62 107 u_solver0 192 107 u_solver1 322 107 u_solver2 452 107 u_solver3" \
    PICTURE_CELLS=build/mud_top/picture_head_cells.png

# Display controls and highlights work only in the GUI, so these views run it
# offscreen rather than in batch mode.
$(TOP_VIEWS:%=doc/images/mud_top_%.png): doc/images/mud_top_%.png: build/mud_top/final.def flow/picture_view.tcl flow/picture_monitor.tcl
	PICTURE_LEFS="$(PICTURE_LEFS) build/mud_solver/mud_solver.lef" PICTURE_DEF=build/mud_top/final.def PICTURE_PNG=$@ \
	PICTURE_AREA= PICTURE_LAYERS= PICTURE_NETS= PICTURE_CLOCK=0 PICTURE_CLOCK_PATHS=0 PICTURE_NAMES=1 PICTURE_LABELS= PICTURE_MONITOR=1 $(view_$*) \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS) flow/picture_view.tcl \
	    > build/mud_top/picture_$*.log 2>&1

pictures: doc/images/mud_solver_placed.png doc/images/mud_top_placed.png \
    doc/images/mud_solver_congestion.png doc/images/mud_top_congestion.png \
    doc/images/mud_solver_routed.png doc/images/mud_top_routed.png $(TOP_VIEWS:%=doc/images/mud_top_%.png)
