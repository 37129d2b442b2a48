# ------------------------------------------------------------------------------
# post_cts.tcl    SRAM clocks on the register tree, timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock gates onto the register tree
# ==============================================================================

# Each SRAM's clock gate stands beside its clock pin behind a buffer of its
# own, fed in parallel with the nearest leaf buffer of the register tree, so
# the gate is clocked as a leaf. The gates' clock pins (2.1 fF each) hung
# straight on the leaves' feed nets slewed up to 171 ps at the slow corner.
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

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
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
  set gate_width [[$gate getMaster] getWidth]
  set buffer_width [$buffer_master getWidth]
  if {[$macro getOrient] eq "MY"} {
    set gx [expr {$px + $step}]
    set bx [expr {$gx + $gate_width}]
  } else {
    set gx [expr {$px - $step - $gate_width}]
    set bx [expr {$gx - $buffer_width}]
  }
  $gate setLocation $gx $py
  $gate setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  puts "post_cts: [$macro getName]/clk by [$gate getName] and sram_clkbuf_$index from [$best getName]"
  incr index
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
