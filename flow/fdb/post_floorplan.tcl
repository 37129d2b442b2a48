# ------------------------------------------------------------------------------
# post_floorplan.tcl    Pins, logic regions and scan flops of the top
# ------------------------------------------------------------------------------

source $::env(FDB_FLOORPLAN_OUT)/pins.tcl
source $::env(FDB_FLOORPLAN_OUT)/regions.tcl
source $::env(FDB_ROOT)/flow/fdb/scan.tcl
scan_swap
source $::env(FDB_ROOT)/flow/fdb/cones.tcl
cones_join_regions
