# ------------------------------------------------------------------------------
# post_cts.tcl    Constraints against the built tree, timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ==============================================================================
# Constraints against the built tree
# ==============================================================================

set ::env(FDB_TREE_BUILT) 1
source $::env(FDB_ROOT)/flow/common/reread_sdc.tcl

estimate_parasitics -placement

# ==============================================================================
# Repair
# ==============================================================================

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
