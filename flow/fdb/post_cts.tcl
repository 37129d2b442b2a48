# ------------------------------------------------------------------------------
# post_cts.tcl    Constraints against the built tree, timing repair
# ------------------------------------------------------------------------------

set ::env(FDB_TREE_BUILT) 1
source $::env(FDB_ROOT)/flow/common/reread_sdc.tcl

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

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
