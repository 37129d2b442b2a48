# ------------------------------------------------------------------------------
# asap7.mk    Stock-flow settings shared by both levels
# ------------------------------------------------------------------------------

export PLATFORM      = asap7
export FLOW_VARIANT  = base

# ==============================================================================
# Libraries and corners
# ==============================================================================

# LVT first: it gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC
export CORNERS       = WC BC

SRAM_NAMES           = fakeram_256x128 fakeram_256x64
SRAM_LIBS            = $(foreach n,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(n).lib)
SRAM_LEFS            = $(foreach n,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(n).lef)

# The SRAMs have a typical view only, which serves both corners.
export WC_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export BC_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

export LAYER_PARASITICS_FILE = $(ROOT)/flow/common/rc.tcl

# Every timed stage starts from the committed SDC (reread_sdc.tcl).
REREAD_SDC = $(ROOT)/flow/common/reread_sdc.tcl
export PRE_FLOORPLAN_TCL     ?= $(REREAD_SDC)
export PRE_GLOBAL_PLACE_TCL  ?= $(REREAD_SDC)
export PRE_RESIZE_TCL        ?= $(REREAD_SDC)
export PRE_DETAIL_PLACE_TCL  ?= $(REREAD_SDC)
export PRE_GLOBAL_ROUTE_TCL  ?= $(REREAD_SDC)
export PRE_DETAIL_ROUTE_TCL  ?= $(REREAD_SDC)
export PRE_FILLCELL_TCL      ?= $(REREAD_SDC)
export PRE_DENSITY_FILL_TCL  ?= $(REREAD_SDC)
export PRE_FINAL_REPORT_TCL  ?= $(REREAD_SDC)

# ==============================================================================
# Placement
# ==============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT        = 100

# ==============================================================================
# Clock tree
# ==============================================================================

# Timing is repaired in the tree's hook, once the SDC has been read again
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ==============================================================================
# Routing
# ==============================================================================

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M6
export SKIP_REPORT_METRICS    = 1

# ==============================================================================
# Reports
# ==============================================================================

# make ... do-fdb-report REPORT_STAGE=3_place: figures of one stage.
.PHONY: do-fdb-report
do-fdb-report:
	REPORT_DIR=$(WORK_HOME)/reports/$(REPORT_STAGE) $(OPENROAD_CMD) -no_splash \
	  $(ROOT)/flow/common/report.tcl > $(WORK_HOME)/reports/$(REPORT_STAGE).log 2>&1 || \
	  (tail $(WORK_HOME)/reports/$(REPORT_STAGE).log; exit 1)
	@cat $(WORK_HOME)/reports/$(REPORT_STAGE)/summary.txt

# make ... do-fdb-study STUDY_STAGE=5_1_grt: the top's spine tracks, west
# block density and parasitics of one stage (flow/fdb/study.tcl).
.PHONY: do-fdb-study
do-fdb-study:
	@mkdir -p $(WORK_HOME)/study
	STUDY_DIR=$(WORK_HOME)/study/$(STUDY_STAGE) $(OPENROAD_CMD) -no_splash \
	  $(ROOT)/flow/fdb/study.tcl > $(WORK_HOME)/study/$(STUDY_STAGE).log 2>&1 || \
	  (tail $(WORK_HOME)/study/$(STUDY_STAGE).log; exit 1)
	@cat $(WORK_HOME)/study/$(STUDY_STAGE)/study.txt

# ==============================================================================
# ECO
# ==============================================================================

# make ... do-fdb-eco ECO_IN=6_final ECO_RC=DIR: one repair session on
# sign-off's parasitics in DIR (eco.tcl); do-fdb-eco-gds streams its DEF.
ECO_HOLD_MARGIN  ?= 0
ECO_SETUP_MARGIN ?= 0

.PHONY: do-fdb-eco do-fdb-eco-gds
do-fdb-eco:
	ECO_OUT=$(RESULTS_DIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(OPENROAD_CMD) -no_splash $(ROOT)/flow/common/eco.tcl > $(LOG_DIR)/$(ECO_LOG).log 2>&1 || \
	  (tail $(LOG_DIR)/$(ECO_LOG).log; exit 1)
	@grep '^eco:' $(LOG_DIR)/$(ECO_LOG).log

do-fdb-eco-gds:
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/7_eco.def -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	  -rd seal_file="$(SEAL_GDSOAS)" -rd out_file=$(RESULTS_DIR)/7_eco.gds \
	  -rd tech_file=$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/7_eco_gds.log 2>&1 || (tail $(LOG_DIR)/7_eco_gds.log; exit 1)
