# ------------------------------------------------------------------------------
# tools.mk    Tool invocations for synthesis and layout
# ------------------------------------------------------------------------------

THREADS ?= 8

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_EXE    := gatesyn
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_EFFORT ?= medium

# $(call run_synth,LOG): the settings come from the SYNTH_* variables.
define run_synth
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1) 2>&1 || (tail -20 $(1); exit 1)
endef

# ==============================================================================
# Place and route
# ==============================================================================

# The place-and-route tool runs the stock flow's scripts in place of openroad.
PNR_EXE := /usr/local/bin/laypnr
PNR_ORFS_ARGS := OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) ECO_REPAIR_TCL=$(ROOT)/tools/eco_repair.tcl

# Scripts that only this tool runs: a routed design is read from its own
# database and passed on as DEF.
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# ==============================================================================
# Open tools
# ==============================================================================

# Pictures and DEF reading need openroad itself.
PICTURE_EXE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
