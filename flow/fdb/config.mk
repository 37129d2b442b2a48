# ------------------------------------------------------------------------------
# config.mk    Stock-flow design settings of the top level
# ------------------------------------------------------------------------------

export DESIGN_NAME     = fdb
export DESIGN_NICKNAME = fdb

include $(ROOT)/flow/common/asap7.mk

# The netlist comes from our own synthesis step (level.mk).
export VERILOG_FILES   = $(ROOT)/rtl/fdb.sv
export SDC_FILE        = $(ROOT)/flow/fdb/flow.sdc
export FDB_SDC         = $(ROOT)/flow/fdb/flow.sdc

# ==============================================================================
# Partitions
# ==============================================================================

export ADDITIONAL_LEFS = $(FDB_WAY_DIR)/fdb_way.lef
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(FDB_WAY_DIR)/fdb_way_WC.lib
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(FDB_WAY_DIR)/fdb_way_BC.lib
export ADDITIONAL_LIBS = $(FDB_WAY_DIR)/fdb_way_WC.lib
export ADDITIONAL_GDS  = $(firstword $(wildcard $(FDB_WAY_DIR)/fdb_way.gds \
                           $(ROOT)/build/fdb_way/results/asap7/fdb_way/base/6_final.gds))

# ==============================================================================
# Floorplan
# ==============================================================================

FLOORPLAN_OUT := $(WORK_HOME)/floorplan
include $(FLOORPLAN_OUT)/outline.mk

export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = 0.54 0.54
export PDN_TCL             = $(ROOT)/flow/fdb/pdn.tcl
export POST_FLOORPLAN_TCL  = $(ROOT)/flow/fdb/post_floorplan.tcl
export FDB_FLOORPLAN_OUT   = $(FLOORPLAN_OUT)

# ==============================================================================
# Placement
# ==============================================================================

# Below the platform's 0.60: the engine's repair buffers need free rows
# beside it in the spine, or the legalizer moves them to the ends of the
# middle channel.
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/fdb/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(ROOT)/flow/fdb/pre_detail_place.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

export POST_CTS_TCL          = $(ROOT)/flow/fdb/post_cts.tcl

# The tree is bounded in skew, because the port registers at the west end
# and in the station channels must see the clock within 5% of the period of
# their mean, and in slew, because sign-off holds the clock pins to 60 ps at
# the typical corner (55 ps at the slow one leaves about 45 there).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUF_LIST)} -max_skew 40 -max_slew 55

# ==============================================================================
# Routing
# ==============================================================================

# The top routes signals up to M7; M8 and M9 carry the supplies.
export MAX_ROUTING_LAYER     = M7

# Setup and hold are repaired once more on the extraction of the routed
# layout, and the changes routed.
export POST_DETAIL_ROUTE_TCL = $(ROOT)/tools/post_route.tcl

export PRE_FINAL_REPORT_TCL  = $(ROOT)/flow/fdb/pre_final_report.tcl

# ==============================================================================
# ECO
# ==============================================================================

# The stage's setup repair keeps 5 ps in hand, since the nets that it
# touches are routed and extracted again afterwards.
export ECO_SETUP_MARGIN = 5
