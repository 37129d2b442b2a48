# ------------------------------------------------------------------------------
# level.mk    Way partition: synthesis to views
# ------------------------------------------------------------------------------

WAY_BUILD   := build/fdb_way
WAY_RESULTS := $(call orfs_results,fdb_way)
WAY_LOGS    := $(WAY_BUILD)/logs/asap7/fdb_way/base
WAY_RTL     := $(sort $(wildcard rtl/way/*.sv))
WAY_NETLIST := $(WAY_BUILD)/synth/fdb_way.v
WAY_SDC     := constraints/fdb_way.func.sdc
WAY_FLOW    := flow/fdb_way
WAY_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: fdb_way-synth fdb_way-floorplan fdb_way-place fdb_way-cts fdb_way-route \
        fdb_way-final fdb_way-eco fdb_way-views fdb_way-early fdb_way-picture fdb_way-report ci-way

fdb_way-synth:     $(WAY_RESULTS)/1_synth.odb
fdb_way-floorplan: $(WAY_RESULTS)/2_floorplan.odb
fdb_way-place:     $(WAY_RESULTS)/3_place.odb $(WAY_RESULTS)/3_place.def
fdb_way-cts:       $(WAY_RESULTS)/4_cts.odb
fdb_way-route:     $(WAY_RESULTS)/5_route.odb $(WAY_RESULTS)/5_route.def
fdb_way-final:     $(WAY_RESULTS)/6_final.gds
fdb_way-eco:       $(WAY_RESULTS)/7_eco.odb
fdb_way-views:     $(WAY_BUILD)/views/fdb_way.lef $(WAY_BUILD)/views/fdb_way_WC.lib \
                   $(WAY_BUILD)/views/fdb_way_TC.lib $(WAY_BUILD)/views/fdb_way_BC.lib

# ==============================================================================
# Synthesis
# ==============================================================================

WAY_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
             $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(WAY_NETLIST): $(WAY_RTL) $(WAY_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_TOP=fdb_way SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_RTL='$(WAY_RTL)' \
	SYNTH_SDC=$(WAY_SDC) SYNTH_LIBS='$(WAY_LIBS)' SYNTH_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(WAY_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	$(call run_synth,$(@D)/synth.log)

# Cells per unit for the specification's planned size: a synthesis with the
# hierarchy kept.
WAY_UNITS := $(WAY_BUILD)/units

.PHONY: fdb_way-units
fdb_way-units: THREADS = 2
fdb_way-units: $(WAY_NETLIST)
	@mkdir -p $(WAY_UNITS)
	SYNTH_KEEP_HIERARCHY=1 SYNTH_TOP=fdb_way SYNTH_NETLIST=$(WAY_UNITS)/fdb_way.v SYNTH_REPORTS=$(WAY_UNITS) \
	SYNTH_RTL='$(WAY_RTL)' SYNTH_SDC=$(WAY_SDC) SYNTH_LIBS='$(WAY_LIBS)' \
	SYNTH_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(WAY_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' $(call run_synth,$(WAY_UNITS)/synth.log)
	python3 scripts/cell_units.py --netlist $(WAY_UNITS)/fdb_way.v --top fdb_way \
	  --total $$(awk '$$1 == "cells" {print $$2}' $(WAY_BUILD)/synth/synth_results.txt) > $(WAY_UNITS)/units.rst
	cat $(WAY_UNITS)/units.rst

$(WAY_BUILD)/floorplan/args: outline-force
	$(call outline_args,$@,$(WAY_OUTLINE_ARGS))

$(WAY_BUILD)/floorplan/outline.mk: $(WAY_NETLIST) $(WAY_FLOW)/floorplan.py $(WAY_FLOW)/config.mk \
    $(WAY_BUILD)/floorplan/args
	python3 $(WAY_FLOW)/floorplan.py --netlist $< $(addprefix --lef ,$(WAY_LEFS)) --out $(@D) \
	  --m6-strap $(shell sed -n 's/^export FDB_M6_STRAP *= *//p' $(WAY_FLOW)/config.mk) $(WAY_OUTLINE_ARGS)

$(WAY_RESULTS)/1_synth.odb: $(WAY_NETLIST) $(WAY_FLOW)/flow.sdc $(WAY_BUILD)/floorplan/outline.mk \
    constraints/outline-$(FDB_OUTLINE)/fdb_way.sdc
	@mkdir -p $(@D)
	cp $(WAY_NETLIST) $(WAY_RESULTS)/1_2_yosys.v
	cp $(WAY_FLOW)/flow.sdc $(WAY_RESULTS)/1_2_yosys.sdc
	$(call orfs,fdb_way,do-1_synth)

# ==============================================================================
# Layout stages
# ==============================================================================

$(WAY_RESULTS)/2_floorplan.odb: $(WAY_RESULTS)/1_synth.odb $(WAY_BUILD)/floorplan/outline.mk \
    $(addprefix $(WAY_FLOW)/,config.mk pdn.tcl post_floorplan.tcl scan_swap.tcl) \
    $(addprefix flow/common/,asap7.mk orfs.mk reread_sdc.tcl rc.tcl) $(WAY_FLOW)/fastroute.tcl
	$(call orfs,fdb_way,do-floorplan)

$(WAY_RESULTS)/3_place.odb: $(WAY_RESULTS)/2_floorplan.odb $(addprefix $(WAY_FLOW)/,scan_stitch.tcl post_place.tcl)
	$(call orfs,fdb_way,do-place)

$(WAY_RESULTS)/4_cts.odb: $(WAY_RESULTS)/3_place.odb $(addprefix $(WAY_FLOW)/,pre_cts.tcl post_cts.tcl)
	$(call orfs,fdb_way,do-cts)

$(WAY_RESULTS)/5_route.odb: $(WAY_RESULTS)/4_cts.odb $(WAY_FLOW)/fastroute.tcl tools/post_route.tcl
	$(call orfs,fdb_way,do-route FDB_TREE_BUILT=1)

$(WAY_RESULTS)/6_final.gds: $(WAY_RESULTS)/5_route.odb
	$(call orfs,fdb_way,do-finish do-gds FDB_TREE_BUILT=1)

$(WAY_RESULTS)/7_eco.odb: $(WAY_RESULTS)/6_final.gds flow/common/eco.tcl
	$(call eco_stage,fdb_way,)

# DEF copies for sign-off and pictures, written by the layout tool itself.
$(WAY_RESULTS)/%.def: $(WAY_RESULTS)/%.odb
	DB_IN=$< DEF_OUT=$@ $(PNR_RUN) flow/common/write_def.tcl > $(WAY_LOGS)/$*_def.log 2>&1 || \
	  (tail $(WAY_LOGS)/$*_def.log; exit 1)

# ==============================================================================
# Views
# ==============================================================================

# Each corner in a session of its own, from an SDC without the driver.
WAY_VIEW_LIBS_WC = $(shell $(call orfs,fdb_way,print-WC_LIB_FILES) | sed -n 's/^WC_LIB_FILES: //p')
WAY_VIEW_LIBS_BC = $(shell $(call orfs,fdb_way,print-BC_LIB_FILES) | sed -n 's/^BC_LIB_FILES: //p')

# The typical view serves sign-off's power and drop at the top.
WAY_VIEW_LIBS_TC = $(shell $(call orfs,fdb_way,print-TC_NLDM_LIB_FILES) | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(WAY_BUILD)/views/fdb_way_%.lib: $(WAY_RESULTS)/7_eco.odb flow/common/views.tcl flow/common/cuts.tcl
	@mkdir -p $(@D)
	VIEWS_DB=$(WAY_RESULTS)/7_eco.odb VIEWS_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	VIEWS_LIBS='$(WAY_VIEW_LIBS_$*)' VIEWS_CORNER=$* VIEWS_SDC=$(WAY_FLOW)/flow.sdc \
	VIEWS_OUT=$(@D) VIEWS_NAME=fdb_way FDB_ROOT=$(ROOT) VIEWS_WITHOUT_DRIVER=1 \
	  $(PNR_RUN) flow/common/views.tcl > $(@D)/fdb_way_$*.log 2>&1 || (tail $(@D)/fdb_way_$*.log; exit 1)

$(WAY_BUILD)/views/fdb_way.lef: $(WAY_BUILD)/views/fdb_way_WC.lib

# ==============================================================================
# Sign-off and records
# ==============================================================================

fdb_way-early: $(WAY_RESULTS)/3_place.def
	signoff run signoff/fdb_way.toml $(SIGNOFF_VARS) --early $<

# make fdb_way-picture [STAGE=5_route]
fdb_way-picture: $(WAY_RESULTS)/$(or $(STAGE),3_place).def
	DEF=$< PNG=runs/fdb_way_$(or $(STAGE),3_place).png \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(WAY_LEFS)" \
	  $(PICTURE_EXE) flow/common/picture.tcl

# make fdb_way-report STAGE=3_place
fdb_way-report:
	@mkdir -p $(WAY_BUILD)/reports
	$(call orfs,fdb_way,do-fdb-report REPORT_STAGE=$(STAGE))

# ==============================================================================
# CI
# ==============================================================================

# The flow through detailed routing, then sign-off's checks of what layout
# owns: a name that matches nothing, an unconstrained end, an illegal macro,
# a supply pin off the grid, an open, a short or a router violation, and
# negative slack. Only failures that tb/pending lists pass.
ci-way: $(WAY_RESULTS)/5_route.def
	signoff run signoff/fdb_way.toml $(SIGNOFF_VARS) -D stage=5_route \
	  --only sdc,constrained,exceptions,placement,macros,grid,routing,slack
