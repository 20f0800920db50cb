include tools/tools.mk

PICTURE = openroad -exit -no_splash -threads $(THREADS)
PLATFORM = $(FLOW_HOME)/platforms/asap7

SOLVER_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/solver/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
SOLVER_SDC ?= constraints/mud_solver.func.sdc
TOP_SDC ?= constraints/mud_top.func.sdc
SOLVER_PARAMETERS ?=

.PHONY: all synth floorplan power place abstract pictures ci-flow trial-route FORCE
.DELETE_ON_ERROR:

all: place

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
FLOW_COMMON = flow/common.tcl flow/$(1)/setup.tcl

define layout_level
build/$(1)/1_floorplan.sha: build/synth/$(1)/$(1).v $(3) FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/floorplan.tcl flow/scan_swap.tcl $(2) build/synth/$(1)/$(1).v $(3))

build/$(1)/1_floorplan.odb: build/$(1)/1_floorplan.sha
	NETLIST=build/synth/$(1)/$(1).v PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/1_floorplan.log flow/$(1)/floorplan.tcl > /dev/null

build/$(1)/2_power.sha: build/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/pdn.tcl build/$(1)/1_floorplan.odb)

build/$(1)/2_power.odb: build/$(1)/2_power.sha
	PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/2_power.log flow/$(1)/pdn.tcl > /dev/null

build/$(1)/4_place_detail.sha: build/$(1)/2_power.odb FORCE
	$$(call stamp,$$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,$(1)) flow/$(1)/place.tcl flow/scan_stitch.tcl $(2) build/$(1)/2_power.odb)

build/$(1)/4_place_detail.odb: build/$(1)/4_place_detail.sha
	PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/4_place.log flow/$(1)/place.tcl > /dev/null

build/$(1)/checks.ok: build/$(1)/4_place_detail.odb
	LEVEL=$(1) STAGE=4_place_detail PNR_SDC=$(2) $$(LAYOUT) -log build/$(1)/checks.log flow/check_placed.tcl > /dev/null
	touch $$@

build/$(1)/4_place_detail.v: build/$(1)/4_place_detail.odb
	LEVEL=$(1) STAGE=4_place_detail NETLIST_OUT=$$@ $$(LAYOUT) -log build/$(1)/netlist.log flow/netlist.tcl > /dev/null

floorplan-$(1): build/$(1)/1_floorplan.odb
power-$(1): build/$(1)/2_power.odb
place-$(1): build/$(1)/4_place_detail.odb
floorplan: floorplan-$(1)
power: power-$(1)
place: place-$(1)
.PHONY: floorplan-$(1) power-$(1) place-$(1)
endef

$(eval $(call layout_level,mud_solver,$(SOLVER_SDC),))
$(eval $(call layout_level,mud_top,$(TOP_SDC),build/mud_solver/mud_solver.lef build/mud_solver/mud_solver_slow.lib))

# partition abstract for the top
build/mud_solver/abstract.sha: build/mud_solver/4_place_detail.odb FORCE
	$(call stamp,$(LAYOUT_TOOL_VERSION),$(call FLOW_COMMON,mud_solver) flow/abstract.tcl build/mud_solver/4_place_detail.odb)

build/mud_solver/mud_solver.lef build/mud_solver/mud_solver_slow.lib &: build/mud_solver/abstract.sha
	LEVEL=mud_solver PNR_SDC=$(SOLVER_SDC) $(LAYOUT) -log build/mud_solver/abstract.log flow/abstract.tcl > /dev/null

abstract: build/mud_solver/mud_solver.lef

# continuous integration: the partition from its RTL through placement,
# held to its constraints, macros and supply, then proved equal to the RTL
build/synth/mud_solver/mud_solver.no_scan_out.v: build/synth/mud_solver/mud_solver.v
	LEVEL=mud_solver NETLIST_IN=$< NETLIST_OUT=$@ $(LAYOUT) -log build/synth/mud_solver/no_scan_out.log flow/netlist.tcl > /dev/null

build/mud_solver/equivalence.ok: build/mud_solver/4_place_detail.v build/synth/mud_solver/mud_solver.no_scan_out.v
	$(EQUIVALENCE) mud_solver build/synth/mud_solver/mud_solver.v $< build/synth/mud_solver/stages \
	    build/mud_solver/equivalence build/synth/mud_solver/rtl/*.sv
	touch $@

ci-flow: build/mud_solver/checks.ok build/mud_solver/equivalence.ok

# trial route of the top, for pin access at the reorder macros
trial-route: build/mud_top/4_place_detail.odb
	PNR_SDC=$(TOP_SDC) $(LAYOUT) -log build/mud_top/trial_route.log flow/mud_top/trial_route.tcl > /dev/null

# pictures
PICTURE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_256x256,$(PLATFORM)/lef/$(macro).lef)

doc/images/%_placed.png: build/%/4_place_detail.odb
	PICTURE_LEFS="$(PICTURE_LEFS) $(if $(filter mud_top,$*),build/mud_solver/mud_solver.lef)" \
	PICTURE_DEF=build/$*/4_place_detail.def PICTURE_PNG=$@ PICTURE_WIDTH=$(if $(filter mud_top,$*),800,480) \
	QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > build/$*/picture.log 2>&1

pictures: doc/images/mud_solver_placed.png doc/images/mud_top_placed.png
