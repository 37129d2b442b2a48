# ------------------------------------------------------------------------------
# ir_drop.tcl    Static IR drop of one level's supply nets
# ------------------------------------------------------------------------------

# Reads a level's layout and netlist at the typical corner and reports the
# worst static drop of VDD and VSS in percent of the supply. The top is fed
# at the feed points of its bump list, a partition at its supply pins.
# Fails on a missing input or when the analysis reports no drop.
#
# Inputs (environment): IR_DEF, IR_LEFS, IR_LIBS, IR_SDC, IR_RC (the
# platform's layer values), IR_SOURCES (BUMPS or STRAPS), IR_SUPPLY (volts),
# IR_REPORT (file to write), and IR_BUMPS (the bump list) with BUMPS.
# IR_MACRO_POWER ("master=mW ...", optional) gives each instance of a macro
# whose view carries no power the power of its own run.

proc fail {message} {
  puts "ir_drop: FAIL: $message"
  exit 1
}

foreach name {IR_DEF IR_LEFS IR_LIBS IR_SDC IR_RC IR_SOURCES IR_SUPPLY IR_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {$::env(IR_SOURCES) eq "BUMPS" && (![info exists ::env(IR_BUMPS)] || $::env(IR_BUMPS) eq "")} {
  fail "IR_BUMPS is not set"
}
if {$::env(IR_SOURCES) ni {BUMPS STRAPS}} { fail "IR_SOURCES is neither BUMPS nor STRAPS" }
foreach path [concat $::env(IR_DEF) $::env(IR_LEFS) $::env(IR_LIBS) $::env(IR_SDC) $::env(IR_RC) \
                [expr {$::env(IR_SOURCES) eq "BUMPS" ? $::env(IR_BUMPS) : ""}]] {
  if {![file exists $path]} { fail "input $path is missing" }
}

foreach lef $::env(IR_LEFS) { read_lef $lef }
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_def $::env(IR_DEF)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

source $::env(IR_RC)

# M8 and M9 take the extraction rules' resistance, 8.4 and 8.9 ohm/um at
# their least width of 0.04 um, which the platform's values leave out. The
# analysis turns a layer's value into 0.336 and 0.356 ohm per square by that
# width and divides each segment by its own width, so the 1.6 um straps get
# 0.21 and 0.22 ohm/um. Scaling these values to the straps' width would
# count the width twice.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Hardened blocks
if {[info exists ::env(IR_MACRO_POWER)]} {
  foreach entry $::env(IR_MACRO_POWER) {
    if {![regexp {^(\w+)=([0-9.]+)$} $entry -> master milliwatts]
        || ![string is double -strict $milliwatts]} {
      fail "IR_MACRO_POWER: unread entry '$entry'"
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
      incr count
    }
    if {$count == 0} { fail "IR_MACRO_POWER: no instance of $master" }
    puts [format "ir_drop: %d instances of %s at %.1f mW each" $count $master $milliwatts]
  }
}

# ==============================================================================
# Feed points
# ==============================================================================

# A level with supply pins is fed at all of them unless a source file is
# given. The top's pins are the grid's ends at the west edge, which would
# feed 840 um of die from one side, so the top takes the bump list instead.
proc bump_points {path net} {
  set stream [open $path]
  set points {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^sources\\.$net = \\\[" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[string trim $line] eq "\]"} break
    if {![regexp {^\s*\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
      close $stream
      fail "$path: unread line '$line'"
    }
    lappend points [list $layer $x $y]
  }
  close $stream
  if {[llength $points] == 0} { fail "$path has no feed point of $net" }
  return $points
}

# The highest routing layer that a net's special wires reach.
proc top_layer {net} {
  set top ""
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
    }
  }
  if {$top eq ""} { fail "$net has no special wire" }
  return [$top getName]
}

# Each feed point is a square as wide as the points' spacing (4 um), so the
# five points of a bump cover its pad along the strap.
set feed_size 4.0
proc write_sources {net supply path} {
  set top [top_layer $net]
  set stream [open $path w]
  foreach point [bump_points $::env(IR_BUMPS) $net] {
    lassign $point layer x y
    if {$layer ne $top} {
      close $stream
      fail "$net is fed on $layer, but its highest layer is $top"
    }
    puts $stream [format "%s, %s, %.3f, %.4f" $x $y $::feed_size $supply]
  }
  close $stream
}

set report [open $::env(IR_REPORT) w]
foreach net {VDD VSS} {
  set supply [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $supply
  set nodes $::env(IR_REPORT).$net.csv
  file delete $nodes
  if {$::env(IR_SOURCES) eq "BUMPS"} {
    set sources $::env(IR_REPORT).$net.vsrc
    write_sources $net $supply $sources
    analyze_power_grid -net $net -vsrc $sources -voltage_file $nodes
  } else {
    analyze_power_grid -net $net -source_type $::env(IR_SOURCES) -voltage_file $nodes
  }
  if {![file exists $nodes]} { fail "no node voltages written for $net" }

  # The worst node: lowest on VDD, highest on VSS.
  set worst ""
  set stream [open $nodes]
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} continue
    set drop [expr {abs($supply - $value)}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
  }
  close $stream
  if {$worst eq ""} { fail "no node voltage read for $net" }
  set percent [expr {100.0 * $worst / $::env(IR_SUPPLY)}]
  puts $report [format "%s %.4f" $net $percent]
  puts [format "ir_drop: %s worst %.2f mV, %.3f%% of %s V" $net [expr {$worst * 1000}] $percent $::env(IR_SUPPLY)]
}
close $report
