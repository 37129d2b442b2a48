# ------------------------------------------------------------------------------
# config.mk    Stock-flow design settings of the way partition
# ------------------------------------------------------------------------------

export DESIGN_NAME     = fdb_way
export DESIGN_NICKNAME = fdb_way

include $(ROOT)/flow/common/asap7.mk

# The netlist comes from our own synthesis step (level.mk).
export VERILOG_FILES   = $(ROOT)/rtl/way/fdb_way.sv
export SDC_FILE        = $(ROOT)/flow/fdb_way/flow.sdc
export FDB_SDC         = $(ROOT)/flow/fdb_way/flow.sdc
export FDB_FUNC_SDC    = $(ROOT)/constraints/fdb_way.func.sdc
export ADDITIONAL_LEFS = $(SRAM_LEFS)

# ==============================================================================
# Floorplan
# ==============================================================================

FLOORPLAN_OUT := $(WORK_HOME)/floorplan
include $(FLOORPLAN_OUT)/outline.mk

export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 1.08 1.08
export PDN_TCL             = $(ROOT)/flow/fdb_way/pdn.tcl
# M6 supply straps: offset, pitch and width in um (also read by floorplan.py)
export FDB_M6_STRAP        = 0.513 10.8 0.544
export POST_FLOORPLAN_TCL  = $(ROOT)/flow/fdb_way/post_floorplan.tcl
export FDB_PINS_TCL        = $(FLOORPLAN_OUT)/pins.tcl

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY       = 0.55
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/fdb_way/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/fdb_way/post_place.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

export PRE_CTS_TCL         = $(ROOT)/flow/fdb_way/pre_cts.tcl
export POST_CTS_TCL        = $(ROOT)/flow/fdb_way/post_cts.tcl

# ==============================================================================
# Routing
# ==============================================================================

export FASTROUTE_TCL        = $(ROOT)/flow/fdb_way/fastroute.tcl
export POST_DETAIL_ROUTE_TCL = $(ROOT)/tools/post_route.tcl
