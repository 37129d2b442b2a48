# ------------------------------------------------------------------------------
# level.mk    Top level fdb: synthesis to GDS, and its own checks
# ------------------------------------------------------------------------------

FDB_BUILD   := build/fdb
FDB_RESULTS := $(call orfs_results,fdb)
FDB_LOGS    := $(FDB_BUILD)/logs/asap7/fdb/base
FDB_FLOW    := flow/fdb
FDB_NETLIST := $(FDB_BUILD)/synth/fdb.v
FDB_SDC     := constraints/fdb.func.sdc
# Layouts repeat exactly only at one thread count, so it is pinned; the
# recorded runs and CI both use it.
FDB_THREADS ?= 8

FDB_RTL     := rtl/fdb_top_pkg.sv $(filter-out rtl/fdb_top_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               rtl/way/fdb_clock_gate.sv rtl/way/fdb_reset_sync.sv rtl/way/fdb_sync2.sv

# The partition's views once its flow has written them, else the plan.
# The partition's own views are taken as they stand, never rebuilt from here.
FDB_WAY_VIEWS := $(if $(wildcard build/fdb_way/views/fdb_way.lef),build/fdb_way/views,$(FDB_BUILD)/plan)
FDB_WAY_DEPS  := $(if $(filter $(FDB_BUILD)/plan,$(FDB_WAY_VIEWS)),$(FDB_BUILD)/plan/fdb_way.lef)
export FDB_WAY_DIR = $(ROOT)/$(FDB_WAY_VIEWS)

.PHONY: fdb-plan fdb-synth fdb-floorplan fdb-place fdb-cts fdb-route fdb-final \
        fdb-eco fdb-early fdb-picture fdb-checks

fdb-plan:      $(FDB_BUILD)/plan/fdb_way.lef
fdb-synth:     $(FDB_RESULTS)/1_synth.odb
fdb-floorplan: $(FDB_RESULTS)/2_floorplan.odb
fdb-place:     $(FDB_RESULTS)/3_place.odb $(FDB_RESULTS)/3_place.def
fdb-cts:       $(FDB_RESULTS)/4_cts.odb $(FDB_RESULTS)/4_cts.def
fdb-route:     $(FDB_RESULTS)/5_route.odb $(FDB_RESULTS)/5_route.def
fdb-final:     $(FDB_RESULTS)/6_final.gds $(FDB_RESULTS)/6_final.def
fdb-eco:       $(FDB_RESULTS)/7_eco.odb

# ==============================================================================
# Planned partition views
# ==============================================================================

$(FDB_BUILD)/plan/fdb_way.lef: $(FDB_FLOW)/way_plan.py rtl/way/fdb_way.sv
	@mkdir -p $(@D)
	python3 $< --rtl rtl/way/fdb_way.sv --out $@ --lib $(@D)/fdb_way_CORNER.lib
	cp $(@D)/fdb_way_slow.lib $(@D)/fdb_way_WC.lib
	cp $(@D)/fdb_way_typical.lib $(@D)/fdb_way_TC.lib
	cp $(@D)/fdb_way_fast.lib $(@D)/fdb_way_BC.lib

# ==============================================================================
# Synthesis
# ==============================================================================

FDB_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
             $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(FDB_WAY_VIEWS)/fdb_way_WC.lib

$(FDB_NETLIST): THREADS = $(FDB_THREADS)
$(FDB_NETLIST): $(FDB_RTL) $(FDB_SDC) $(SYNTH_SCRIPT) $(FDB_WAY_DEPS)
	@mkdir -p $(@D)
	SYNTH_TOP=fdb SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_RTL='$(FDB_RTL)' \
	SYNTH_SDC=$(FDB_SDC) SYNTH_LIBS='$(FDB_LIBS)' SYNTH_LEFS='' SYNTH_DONT_USE='$(DONT_USE)' \
	$(call run_synth,$(@D)/synth.log)

# Cells per unit for the specification's planned size: a synthesis with the
# hierarchy kept. Its constraints name the register port's cells with the
# hierarchical separator, or the crossing exceptions find no pins.
FDB_UNITS := $(FDB_BUILD)/units

.PHONY: fdb-units
# Pinned: the kept hierarchy gives a few cells more or less at other counts
fdb-units: THREADS = 2
fdb-units: $(FDB_NETLIST)
	@mkdir -p $(FDB_UNITS)
	sed 's|u_regport\.|u_regport/|g; s|_sync\.stage|_sync/stage|g' $(FDB_SDC) > $(FDB_UNITS)/fdb.func.sdc
	SYNTH_KEEP_HIERARCHY=1 SYNTH_TOP=fdb SYNTH_NETLIST=$(FDB_UNITS)/fdb.v SYNTH_REPORTS=$(FDB_UNITS) \
	SYNTH_RTL='$(FDB_RTL)' SYNTH_SDC=$(FDB_UNITS)/fdb.func.sdc SYNTH_LIBS='$(FDB_LIBS)' SYNTH_LEFS='' \
	SYNTH_DONT_USE='$(DONT_USE)' $(call run_synth,$(FDB_UNITS)/synth.log)
	python3 scripts/cell_units.py --netlist $(FDB_UNITS)/fdb.v --top fdb \
	  --total $$(awk '$$1 == "cells" {print $$2}' $(FDB_BUILD)/synth/synth_results.txt) > $(FDB_UNITS)/units.rst
	cat $(FDB_UNITS)/units.rst

# ==============================================================================
# Layout stages
# ==============================================================================

$(FDB_BUILD)/floorplan/args: outline-force
	$(call outline_args,$@,$(FDB_OUTLINE_ARGS))

$(FDB_BUILD)/floorplan/outline.mk: $(FDB_FLOW)/floorplan.py $(FDB_WAY_DEPS) rtl/fdb.sv $(FDB_BUILD)/floorplan/args
	python3 $< --lef $(FDB_WAY_VIEWS)/fdb_way.lef --rtl rtl/fdb.sv --out $(@D) $(FDB_OUTLINE_ARGS)

$(FDB_RESULTS)/1_synth.odb: $(FDB_NETLIST) $(FDB_FLOW)/flow.sdc $(FDB_BUILD)/floorplan/outline.mk
	@mkdir -p $(@D)
	cp $(FDB_NETLIST) $(FDB_RESULTS)/1_2_yosys.v
	cp $(FDB_FLOW)/flow.sdc $(FDB_RESULTS)/1_2_yosys.sdc
	$(call orfs,fdb,do-1_synth NUM_CORES=$(FDB_THREADS))

$(FDB_RESULTS)/2_floorplan.odb: $(FDB_RESULTS)/1_synth.odb $(FDB_BUILD)/floorplan/outline.mk \
    $(addprefix $(FDB_FLOW)/,config.mk pdn.tcl post_floorplan.tcl scan.tcl cones.tcl) flow/common/asap7.mk \
    $(FDB_FLOW)/outline-$(FDB_OUTLINE)/m9.tcl
	$(call orfs,fdb,do-floorplan NUM_CORES=$(FDB_THREADS))

$(FDB_RESULTS)/3_place.odb: $(FDB_RESULTS)/2_floorplan.odb $(FDB_FLOW)/scan.tcl $(FDB_FLOW)/post_global_place.tcl \
    $(FDB_FLOW)/pre_detail_place.tcl
	$(call orfs,fdb,do-place NUM_CORES=$(FDB_THREADS))

$(FDB_RESULTS)/4_cts.odb: $(FDB_RESULTS)/3_place.odb $(FDB_FLOW)/post_cts.tcl
	$(call orfs,fdb,do-cts NUM_CORES=$(FDB_THREADS))

# Global routing leaves a few congested cells round the middle channel,
# which detailed routing clears within 20 iterations (run 9).
FDB_ROUTE_ARGS ?= GLOBAL_ROUTE_ARGS="-allow_congestion" DETAILED_ROUTE_END_ITERATION=20

$(FDB_RESULTS)/5_route.odb: $(FDB_RESULTS)/4_cts.odb tools/post_route.tcl
	$(call orfs,fdb,do-route NUM_CORES=$(FDB_THREADS) FDB_TREE_BUILT=1 $(FDB_ROUTE_ARGS))

$(FDB_RESULTS)/6_final.gds: $(FDB_RESULTS)/5_route.odb
	$(call orfs,fdb,do-finish do-gds NUM_CORES=$(FDB_THREADS) FDB_TREE_BUILT=1)

$(FDB_RESULTS)/7_eco.odb: THREADS = $(FDB_THREADS)
$(FDB_RESULTS)/7_eco.odb: $(FDB_RESULTS)/6_final.gds flow/common/eco.tcl
	$(call eco_stage,fdb,NUM_CORES=$(FDB_THREADS))

# DEF copies for sign-off and the checks, written by the layout tool itself.
$(FDB_RESULTS)/%.def: THREADS = $(FDB_THREADS)
$(FDB_RESULTS)/%.def: $(FDB_RESULTS)/%.odb
	DB_IN=$< DEF_OUT=$@ $(PNR_RUN) flow/common/write_def.tcl > $(FDB_LOGS)/$*_def.log 2>&1 || \
	  (tail $(FDB_LOGS)/$*_def.log; exit 1)

# ==============================================================================
# Study at global routing
# ==============================================================================

# Global routing alone, to judge a floorplan before detailed routing: the
# spine's tracks, the west block's density, and flat timing of every bus
# segment on the global routes' parasitics.
FDB_STUDY := $(FDB_BUILD)/study/5_1_grt

.PHONY: fdb-grt fdb-study
fdb-grt: $(FDB_RESULTS)/5_1_grt.odb

$(FDB_RESULTS)/5_1_grt.odb: $(FDB_RESULTS)/4_cts.odb
	$(call orfs,fdb,do-5_1_grt NUM_CORES=$(FDB_THREADS) FDB_TREE_BUILT=1 $(FDB_ROUTE_ARGS))

fdb-study: $(FDB_RESULTS)/5_1_grt.odb
	$(call orfs,fdb,do-fdb-study STUDY_STAGE=5_1_grt NUM_CORES=$(FDB_THREADS) FDB_TREE_BUILT=1)
	grep -i "overflow" $(FDB_LOGS)/5_1_grt.log | tail -4
	$(MAKE) --no-print-directory fdb-check-flat FDB_FLAT_TOP=$(FDB_STUDY)/5_1_grt FDB_CHECKS=$(FDB_STUDY) \
	  FDB_FLAT_SPEFS="$(FDB_STUDY)/5_1_grt_WC.spef $(FDB_STUDY)/5_1_grt_BC.spef"

# ==============================================================================
# Sign-off before routing, picture
# ==============================================================================

FDB_EARLY_VIEWS := -D way_lef=$(FDB_WAY_VIEWS)/fdb_way.lef -D way_lib_slow=$(FDB_WAY_VIEWS)/fdb_way_WC.lib \
  -D way_lib_typical=$(FDB_WAY_VIEWS)/fdb_way_TC.lib -D way_lib_fast=$(FDB_WAY_VIEWS)/fdb_way_BC.lib

fdb-early: $(FDB_RESULTS)/3_place.def
	signoff run signoff/fdb.toml $(SIGNOFF_VARS) --early $< $(FDB_EARLY_VIEWS)

# make fdb-picture [STAGE=5_route]
fdb-picture: $(FDB_RESULTS)/$(or $(STAGE),3_place).def
	DEF=$< PNG=runs/fdb_$(or $(STAGE),3_place).png \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FDB_WAY_VIEWS)/fdb_way.lef" \
	  $(PICTURE_EXE) flow/common/picture.tcl

# ==============================================================================
# The project's own checks
# ==============================================================================

-include tools/fdb/sim.mk

FDB_WAY_RESULTS := $(call orfs_results,fdb_way)
FDB_CHECKS      := $(FDB_BUILD)/checks
FDB_CELL_LEFS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FDB_SRAM_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FDB_SRAM_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# $(call fdb_corner_libs,SS|TT|FF): the kit's cells in every flavour
fdb_corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FDB_KIT_CORNER_WC := SS
FDB_KIT_CORNER_TC := TT
FDB_KIT_CORNER_BC := FF

.PHONY: fdb-check-utilization fdb-check-channels fdb-check-slvt fdb-check-clocks fdb-check-clocks-way \
        fdb-check-flat fdb-check-scan fdb-check-reset fdb-check-ir

# The own checks read the layouts that sign-off reads: the ECO stage's, with
# its session's extraction after an edit, else the final extraction.
$(FDB_RESULTS)/7_eco.spef: $(FDB_RESULTS)/7_eco.odb
	if [ -f $(@D)/7_eco.session.spef ]; then cp $(@D)/7_eco.session.spef $@; else cp $(@D)/6_final.spef $@; fi

$(FDB_WAY_RESULTS)/7_eco.spef: $(FDB_WAY_RESULTS)/7_eco.odb
	if [ -f $(@D)/7_eco.session.spef ]; then cp $(@D)/7_eco.session.spef $@; else cp $(@D)/6_final.spef $@; fi

# The stage, partition views and sign-off reports that the checks read.
FDB_CHECK_STAGE  ?= 7_eco
FDB_CHECK_VIEWS  ?= $(FDB_WAY_VIEWS)
FDB_CHECK_SO_TOP ?= $(SIGNOFF_OUT)/fdb
FDB_CHECK_SO_WAY ?= $(SIGNOFF_OUT)/fdb_way
FDB_CHECK_CONFIG_TOP ?= fdb
FDB_CHECK_CONFIG_WAY ?= fdb_way

fdb-checks: fdb-check-utilization fdb-check-channels fdb-check-slvt fdb-check-clocks fdb-check-clocks-way \
            fdb-check-flat fdb-check-scan fdb-check-reset fdb-check-ir

fdb-check-utilization:
	python3 scripts/utilization.py --def $(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).def --limit 62 \
	  $(addprefix --lef ,$(FDB_CELL_LEFS) $(FDB_SRAM_LEFS))

fdb-check-channels: $(FDB_RESULTS)/3_place.def
	python3 scripts/channel_widths.py --def $(FDB_RESULTS)/3_place.def --limit 12 \
	  --lef $(FDB_WAY_VIEWS)/fdb_way.lef

fdb-check-slvt:
	python3 scripts/slvt_share.py --netlist $(FDB_RESULTS)/$(FDB_CHECK_STAGE).v --limit 32
	python3 scripts/slvt_share.py --netlist $(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).v --limit 32

# Each corner and mode in a session of its own.
fdb-check-clocks: $(FDB_RESULTS)/$(FDB_CHECK_STAGE).spef
	@mkdir -p $(FDB_CHECKS)
	@status=0; for corner in WC TC BC; do for mode in func shift; do \
	  case $$corner in WC) libs="$(call fdb_corner_libs,SS)";; TC) libs="$(call fdb_corner_libs,TT)";; \
	    BC) libs="$(call fdb_corner_libs,FF)";; esac; \
	  way=$(FDB_CHECK_VIEWS)/fdb_way_$$corner.lib; [ -f $$way ] || way=$(FDB_CHECK_VIEWS)/fdb_way_WC.lib; \
	  CLOCK_NETLIST=$(FDB_RESULTS)/$(FDB_CHECK_STAGE).v CLOCK_TOP=fdb CLOCK_SPEF=$(FDB_RESULTS)/$(FDB_CHECK_STAGE).spef \
	  CLOCK_SDC=constraints/fdb.$$mode.sdc CLOCK_LABEL=$$corner/$$mode \
	  CLOCK_LIBS="$$libs $$way" \
	    sta -exit -no_init scripts/clock_tree.tcl > $(FDB_CHECKS)/clocks_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep "^clock_tree:" $(FDB_CHECKS)/clocks_$${corner}_$$mode.log | tail -4; \
	done; done; exit $$status

# The partition's own tree, its SRAM clock gates included, on its final
# netlist and extraction.
fdb-check-clocks-way: $(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).spef
	@mkdir -p $(FDB_CHECKS)
	@status=0; for corner in WC TC BC; do for mode in func shift; do \
	  case $$corner in WC) libs="$(call fdb_corner_libs,SS)";; TC) libs="$(call fdb_corner_libs,TT)";; \
	    BC) libs="$(call fdb_corner_libs,FF)";; esac; \
	  CLOCK_NETLIST=$(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).v CLOCK_TOP=fdb_way \
	  CLOCK_SPEF=$(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).spef \
	  CLOCK_SDC=constraints/fdb_way.$$mode.sdc CLOCK_LABEL=way/$$corner/$$mode \
	  CLOCK_LIBS="$$libs $(FDB_SRAM_LIBS)" \
	    sta -exit -no_init scripts/clock_tree.tcl > $(FDB_CHECKS)/clocks_way_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep "^clock_tree:" $(FDB_CHECKS)/clocks_way_$${corner}_$$mode.log | tail -4; \
	done; done; exit $$status

# The top's netlist and extraction, less their extension; the study at
# global routing gives its own, with parasitics per corner (NAME_WC.spef).
FDB_FLAT_TOP   ?= $(FDB_RESULTS)/$(FDB_CHECK_STAGE)
FDB_FLAT_SPEFS ?= $(FDB_FLAT_TOP).spef

fdb-check-flat: $(FDB_FLAT_SPEFS) $(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).spef
	@mkdir -p $(FDB_CHECKS)
	@status=0; for corner in WC BC; do \
	  case $$corner in WC) libs="$(call fdb_corner_libs,SS)";; BC) libs="$(call fdb_corner_libs,FF)";; esac; \
	  top_spef=$(FDB_FLAT_TOP).spef; [ -f $(FDB_FLAT_TOP)_$$corner.spef ] && top_spef=$(FDB_FLAT_TOP)_$$corner.spef; \
	  FLAT_TOP_NETLIST=$(FDB_FLAT_TOP).v FLAT_WAY_NETLIST=$(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).v \
	  FLAT_TOP_SPEF=$$top_spef FLAT_WAY_SPEF=$(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).spef \
	  FLAT_SDC=constraints/fdb.func.sdc FLAT_CORNER=$$corner \
	  FLAT_LIBS="$$libs $(FDB_SRAM_LIBS)" \
	    sta -exit -no_init scripts/flat_timing.tcl > $(FDB_CHECKS)/flat_$$corner.log 2>&1 || status=1; \
	  sed -n '/^segment/,$$p' $(FDB_CHECKS)/flat_$$corner.log; \
	  grep "flat_timing: FAIL" $(FDB_CHECKS)/flat_$$corner.log; \
	done; exit $$status

# Netlist benches: the top's and the partition's final netlists with the
# kit's cell models, copied per flavour at run time.
FDB_SIM := $(FDB_BUILD)/sim
FDB_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

$(FDB_SIM)/cells.f: $(FDB_CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  cat $(FDB_CELL_MODELS) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(@D)/cells_$$vt.v; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(PLATFORM_DIR)/verilog/stdcell/empty.v > $(@D)/empty_$$vt.v; \
	done
	ls $(abspath $(@D))/cells_*.v $(abspath $(@D))/empty_*.v $(abspath tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v) > $@

fdb-check-scan: $(FDB_SIM)/cells.f
	python3 scripts/scan_chains.py --top $(FDB_RESULTS)/$(FDB_CHECK_STAGE).v --way $(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).v \
	  > $(FDB_SIM)/lengths.txt
	(cat $(FDB_SIM)/cells.f; echo $(abspath $(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).v $(FDB_RESULTS)/$(FDB_CHECK_STAGE).v scripts/sim/scan_shift_tb.sv)) \
	  | tr ' ' '\n' > $(FDB_SIM)/scan.f
	$(call fdb_sim,$(FDB_SIM)/scan.f,scan_shift_tb,$$(cat $(FDB_SIM)/lengths.txt),$(FDB_SIM)/scan.log)

fdb-check-reset: $(FDB_SIM)/cells.f
	(cat $(FDB_SIM)/cells.f; echo $(abspath $(FDB_WAY_RESULTS)/$(FDB_CHECK_STAGE).v $(FDB_RESULTS)/$(FDB_CHECK_STAGE).v scripts/sim/reset_x_tb.sv)) \
	  | tr ' ' '\n' > $(FDB_SIM)/reset.f
	$(call fdb_sim,$(FDB_SIM)/reset.f,reset_x_tb,,$(FDB_SIM)/reset.log)

# The drop sum adds sign-off's own ir figures of both levels, read from the
# reports of their whole runs in make signoff.
fdb-check-ir:
	python3 $(FDB_FLOW)/bumps.py --outline $(FDB_BUILD)/floorplan/outline.mk --check signoff/outline-$(FDB_OUTLINE)/fdb.bumps.toml
	python3 scripts/ir_sum.py --top $(FDB_CHECK_SO_TOP)/report.json \
	  --partition $(FDB_CHECK_SO_WAY)/report.json --limit 3 \
	  --top-name $(FDB_CHECK_CONFIG_TOP) --partition-name $(FDB_CHECK_CONFIG_WAY)
