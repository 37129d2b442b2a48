# ------------------------------------------------------------------------------
# pre_cts.tcl    SRAM clock gates beside their macros
# ------------------------------------------------------------------------------

# Each SRAM's clock gate is placed beside its macro's clock pin, and the
# tree builder takes the gate's clock pin as a sink of the register tree
# (with a buffer of its own behind the gate). Hung on the leaves' feed nets
# after the tree instead, the gates and their buffers slewed up to 158 ps
# at the slow corner.

source $::env(FDB_ROOT)/flow/common/reread_sdc.tcl

set block [ord::get_db_block]
set step [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "pre_cts: [$inst getName] has no clock" }

  # each macro's clock comes from a gate of its own
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "pre_cts: [$inst getName]/clk is not driven by a clock gate"
  }
  if {[llength [$net getITerms]] != 2} {
    error "pre_cts: [$net getName] drives more than [$inst getName]"
  }

  # The pin edge faces the logic channel: west for R0, east for MY.
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set gx [expr {[$inst getOrient] eq "MY" ? $px + $step : $px - $step - $width}]
  $gate setLocation $gx $py
  $gate setPlacementStatus PLACED
  incr gates
}
detailed_placement
puts "pre_cts: $gates SRAM clock gates placed beside their macros"
