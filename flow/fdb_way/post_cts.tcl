# ------------------------------------------------------------------------------
# post_cts.tcl    Constraints against the built tree, timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock gates behind the register leaves
# ==============================================================================

# The tree balances each macro against the registers, which puts its gate's
# clock pin a gate and a buffer ahead of them. The gate's enable, the hash's
# bank decode, then had to meet that earlier edge, and repair spent 36.4% of
# the cells on SLVT for it. Two buffers in front of each gate move it back
# (28.1% SLVT), and the macros' later edge leaves the SRAM read its slack.
set buffer_cell [get_lib_cells */BUFx4_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  for {set stage 0} {$stage < 2} {incr stage} {
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins "[$inst getName]/CLK"] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name sram_gate_delay_$index -net_name sram_gate_clk_$index
    incr index
  }
}
puts "post_cts: $index delay buffers in front of the SRAM clock gates"
detailed_placement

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
