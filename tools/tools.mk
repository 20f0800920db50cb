THREADS ?= 8

# synthesis: gatesyn, by tools/synth.tcl
SYNTHESIZE = gatesyn tools/synth.tcl threads=$(THREADS)
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout: laypnr, on the OpenROAD scripts under flow/, with its own options
# in the hooks
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
export LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT_TOOL_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# equivalence: eqcheck against a reference written by gatesyn, by
# tools/equivalence.sh LEVEL SYNTHESIZED LAYOUT STAGES FOLDER SOURCES..
EQUIVALENCE = THREADS=$(THREADS) tools/equivalence.sh
