# ------------------------------------------------------------------------------
# eqcheck.mk    Equivalence of each level's netlists with its RTL
# ------------------------------------------------------------------------------

EQ_PROVE   := python3 $(ROOT)/tools/eqcheck/prove.py --root $(ROOT)
EQ_BUILD   := build/eqcheck
EQ_THREADS ?= 4
EQ_WALL    ?= 3600

# Level variables come from flow/*/level.mk, which is read after this file,
# so every use below is deferred to the recipes. Any netlist can be swapped by
# its variable, as in
# make fdb_way-eqcheck EQ_WAY_ROUTED=build/eqcheck/broken/fdb_way.v.
EQ_WAY_SYNTH  = $(WAY_NETLIST)
EQ_WAY_ROUTED = $(WAY_RESULTS)/6_final.v
EQ_TOP_SYNTH  = $(FDB_NETLIST)
EQ_TOP_ROUTED = $(FDB_RESULTS)/6_final.v

EQ_SRAM_LIBS  = $(filter %/fakeram_256x128.lib %/fakeram_256x64.lib,$(WAY_LIBS))
EQ_WAY_VIEW   = $(FDB_WAY_VIEWS)/fdb_way_WC.lib
# The clock gates' cell, instantiated in the RTL, is a box on both sides.
EQ_GATE_LIB   = $(filter %/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib,$(WAY_LIBS))

# Scan is checked in functional mode: scan_en held low, scan_out compared in
# neither design, since the RTL ties it and layout stitches it.
EQ_SCAN = --const scan_en=0 --scan-out scan_out

# $(call eq_layout,RESULTS,ROUTED,LEVEL): sets layout to LABEL=FILE of the
# layout's last netlist, the routed one or else one written from the latest
# stage database, so that a flow that stops early is still proved as far as
# it went. ROUTED as none proves the synthesized netlist alone.
define eq_layout
layout=route=$(2); \
if [ "$(2)" != none ] && [ ! -f $(2) ]; then \
  for stage in 5_route 4_cts 3_place; do \
    [ -f $(1)/$$stage.odb ] || continue; \
    mkdir -p $(EQ_BUILD)/$(3)_layout; \
    EQ_DB=$(1)/$$stage.odb EQ_NETLIST=$(EQ_BUILD)/$(3)_layout/$$stage.v \
      $(PNR_EXE) -exit -no_init -threads $(EQ_THREADS) tools/eqcheck/write_netlist.tcl > $(EQ_BUILD)/$(3)_layout/$$stage.log 2>&1 || \
      { echo "equivalence: FAIL: no netlist from $(1)/$$stage.odb"; exit 1; }; \
    layout=$$stage=$(EQ_BUILD)/$(3)_layout/$$stage.v; \
    break; \
  done; \
fi
endef

.PHONY: fdb_way-eqcheck fdb-eqcheck

# ==============================================================================
# Partition
# ==============================================================================

fdb_way-eqcheck:
	@$(call eq_layout,$(WAY_RESULTS),$(EQ_WAY_ROUTED),fdb_way); \
	$(EQ_PROVE) --top fdb_way --work $(EQ_BUILD)/fdb_way \
	  --netlist synth=$(EQ_WAY_SYNTH) --optional-netlist $$layout \
	  --rtl $(WAY_RTL) --sdc $(WAY_SDC) \
	  --synth-libs $(WAY_LIBS) --lefs $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(WAY_LEFS) \
	  --dont-use '$(DONT_USE)' --effort $(SYNTH_EFFORT) \
	  --libs $(WAY_LIBS) --box-libs $(EQ_SRAM_LIBS) $(EQ_GATE_LIB) \
	  --clock clk $(EQ_SCAN) --wall $(EQ_WALL) --threads $(EQ_THREADS)

# ==============================================================================
# Top
# ==============================================================================

# Two clocks, so the job turns the control rule off: glitches and crossings
# are left to sign-off.
fdb-eqcheck:
	@$(call eq_layout,$(FDB_RESULTS),$(EQ_TOP_ROUTED),fdb); \
	$(EQ_PROVE) --top fdb --work $(EQ_BUILD)/fdb \
	  --netlist synth=$(EQ_TOP_SYNTH) --optional-netlist $$layout \
	  --rtl $(FDB_RTL) --sdc $(FDB_SDC) \
	  --synth-libs $(FDB_LIBS) \
	  --dont-use '$(DONT_USE)' --effort $(SYNTH_EFFORT) \
	  --libs $(FDB_LIBS) --box-libs $(EQ_WAY_VIEW) $(EQ_GATE_LIB) \
	  --clock clk reg_clk $(EQ_SCAN) --wall $(EQ_WALL) --threads $(EQ_THREADS)

# ==============================================================================
# Mutants
# ==============================================================================

# A survivor of sign-off's mutant draw, named in mutant.py: its mutated RTL
# copy is synthesized and proved against the RTL from reset. The copy lives
# in the work folder only. bank_read is a mutant that a lookup sees, and
# must fail. Usage: make fdb_way-eqcheck-mutant-bank_hold
# EQ_UNSET sets what the registers that the reset leaves unset may power up
# as (unset_registers); the pass line names it.
EQ_MUTANT_BUILD ?= $(EQ_BUILD)/mutants
EQ_UNSET ?=

fdb_way-eqcheck-mutant-%:
	@python3 $(ROOT)/tools/eqcheck/mutant.py --root $(ROOT) --top fdb_way --mutant $* \
	  --work $(EQ_MUTANT_BUILD)/fdb_way_$* \
	  --rtl $(WAY_RTL) --sdc $(WAY_SDC) \
	  --synth-libs $(WAY_LIBS) --lefs $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(WAY_LEFS) \
	  --dont-use '$(DONT_USE)' --effort $(SYNTH_EFFORT) \
	  --libs $(WAY_LIBS) --box-libs $(EQ_SRAM_LIBS) $(EQ_GATE_LIB) \
	  --clock clk $(EQ_SCAN) --wall $(EQ_WALL) --threads $(EQ_THREADS) \
	  $(if $(EQ_UNSET),--unset $(EQ_UNSET))
