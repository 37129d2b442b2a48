# ------------------------------------------------------------------------------
# post_cts.tcl    Constraints against the built tree, timing repair
# ------------------------------------------------------------------------------

set ::env(FDB_TREE_BUILT) 1
source $::env(FDB_ROOT)/flow/common/reread_sdc.tcl

# Shift mode times scan_en to the clock gates' test enables at 5 ns with the
# scan ports' 2,500 ps budget, which leaves about 2.4 ns from the port, while
# the flow times func alone, where scan_en has no budget. From here on these
# paths are held to 2 ns, so that repair buffers them as a timed net; left
# untimed, scan_en was buffered in a chain that missed shift setup by 17 ps
# (layout run 37). Held from the start, they pulled placement off the spine
# and cost the broadcast 35 ps (run 38).
set_max_delay 2000 -from [get_ports scan_en] \
  -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]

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
