# ------------------------------------------------------------------------------
# post_cts.tcl    SRAM clocks on the register tree, timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock gates onto the register tree
# ==============================================================================

# Each SRAM's clock gate stands beside its clock pin, fed in parallel with
# the nearest leaf buffer of the register tree, so the SRAM is clocked as a
# leaf: hanging the pins on a leaf net itself put 25 fF a pin and the wire
# into the stack on one leaf (370 ps of slew, 160 ps late).
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves are the tree's buffers whose output nets reach flops.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0} {
    set feed [[[$driver getInst] findITerm A] getNet]
    lappend leaves [list $feed {*}[pin_centre $driver]]
  }
}
if {![llength $leaves]} { error "post_cts: no leaf of the clock tree found" }

foreach entry $::sram_gates {
  lassign $entry gate pin
  set macro [$pin getInst]
  lassign [pin_centre $pin] px py
  set best ""
  foreach leaf $leaves {
    lassign $leaf feed lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }

  # The pin edge faces the logic channel: west for R0, east for MY.
  set step [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
  set width [[$gate getMaster] getWidth]
  set gx [expr {[$macro getOrient] eq "MY" ? $px + $step : $px - $step - $width}]
  $gate setLocation $gx $py
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $best
  puts "post_cts: [$macro getName]/clk by [$gate getName] from [$best getName]"
}
global_connect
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
