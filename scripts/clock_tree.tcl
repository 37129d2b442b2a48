# ------------------------------------------------------------------------------
# clock_tree.tcl    Insertion delay, skew and slew of the clock trees
# ------------------------------------------------------------------------------

# One corner and one mode a session. Reports each clock's insertion delay and
# skew at its registers, and checks the slew at every pin of the clock
# network against the mode's set_max_transition -clock_path. Fails when the
# limit is missing from the SDC, when a clock reaches no register, on a pin
# over the limit, or on a missing input.
#
# Inputs (environment): CLOCK_NETLIST, CLOCK_TOP, CLOCK_SPEF, CLOCK_SDC,
# CLOCK_LIBS, CLOCK_LABEL (corner and mode, for the report).

proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

foreach name {CLOCK_NETLIST CLOCK_TOP CLOCK_SPEF CLOCK_SDC CLOCK_LIBS CLOCK_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC} {
  if {![file exists $::env($name)]} { fail "input $::env($name) is missing" }
}
set label $::env(CLOCK_LABEL)

# ==============================================================================
# Design
# ==============================================================================

foreach lib $::env(CLOCK_LIBS) {
  if {![file exists $lib]} { fail "library $lib is missing" }
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)

# The limit is taken as the SDC sets it.
rename set_max_transition sdc_set_max_transition
set ::clock_path_limit ""
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set ::clock_path_limit [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

if {$::clock_path_limit eq ""} { fail "$::env(CLOCK_SDC) sets no set_max_transition -clock_path" }

# ==============================================================================
# Insertion delay and skew
# ==============================================================================

# The partitions' clock pins are reached ahead of the top's registers by
# their own tree's latency, so they are reported apart from the registers.
set macro_cells [get_cells -quiet -filter "ref_name == fdb_way || ref_name =~ fakeram*"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks(registers) {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![string match "fdb_way" [get_property [get_cells -of_objects $pin] ref_name]] &&
        ![string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks(registers) $pin
    }
  }
  set sinks(macros) {}
  foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction == input"] {
    if {[sta::is_clock $pin] && [lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
      lappend sinks(macros) $pin
    }
  }
  foreach kind {registers macros} {
    set arrivals {}
    foreach pin $sinks($kind) {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "$label: no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
      if {$kind eq "registers"} { fail "$label: $name reaches no register" }
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock_tree: %-12s %-8s %-9s %5d pins, insertion %6.1f to %6.1f ps, skew %5.1f ps" \
      $label $name $kind [llength $arrivals] $low $high [expr {$high - $low}]]
  }
}

# ==============================================================================
# Slew on the clock network
# ==============================================================================

set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $::clock_path_limit} {
    incr over
    if {$over <= 10} { puts [format "clock_tree: %s %s slew %.1f ps over %s" $label [get_full_name $pin] $slew $::clock_path_limit] }
  }
}
if {!$pins} { fail "$label: no pin on a clock network" }

set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "clock_tree: %-12s %d clock pins, worst slew %.1f ps at %s, limit %s ps: %d over %s" \
  $label $pins $worst $worst_pin $::clock_path_limit $over $verdict]
exit [expr {$over ? 1 : 0}]
