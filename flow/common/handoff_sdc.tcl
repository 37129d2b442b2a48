# ------------------------------------------------------------------------------
# handoff_sdc.tcl    Stand-alone SDC of one mode from the routed block
# ------------------------------------------------------------------------------

set out    $::env(HANDOFF_SDC_OUT)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Committed constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_sdc -no_timestamp $out.raw

# ==============================================================================
# Port delays as plain numbers
# ==============================================================================

# The committed budgets count from a register's clock pin (-reference_pin),
# which is chosen afresh in each corner's session. Each budget is moved onto
# the clock edge by that pin's arrival: the data path's own side for an input
# delay and the other side for an output delay. This session keeps the max
# delays at the slow corner or the min delays at the fast one, where each
# check binds, and the make file joins the two.
proc reference_arrival {clock pin side} {
  global arrivals
  set key [list $clock $pin]
  if {![info exists arrivals($key)]} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising arrival of $clock at $pin"
    }
    set arrivals($key) [list $early $late]
  }
  return [lindex $arrivals($key) [expr {$side eq "early" ? 0 : 1}]]
}

set raw [open $out.raw r]
set text [string map [list "\\\n" " "] [read $raw]]
close $raw

# Leaf pins under case analysis, for the header
set held [regexp -all -line {^set_case_analysis \S+ \[get_pins } $text]

set sdc [open $out w]
puts $sdc "# Stand-alone constraints of $::env(HANDOFF_NAME), mode $::env(HANDOFF_MODE)."
puts $sdc "# Port delays count from the clock edge at the port: max delays at the slow"
puts $sdc "# corner, min delays at the fast corner. Times in ps, capacitances in fF."
if {$held} {
  puts $sdc "# Case analysis holds $held leaf pins. Holding scan_en at 1 on the port instead"
  puts $sdc "# would stop every clock gate in OpenSTA with the kit's Liberty."
}
set moved 0
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
         $line -> kind delay options pin ports]} {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || [string match *-clock_fall* $options]} {
      error "unexpected port delay: $line"
    }
    if {[string match *-max* $options]} {
      set limit max
      set side [expr {$kind eq "input" ? "late" : "early"}]
    } elseif {[string match *-min* $options]} {
      set limit min
      set side [expr {$kind eq "input" ? "early" : "late"}]
    } else {
      error "port delay without -min or -max: $line"
    }
    if {$limit ne [expr {$corner eq "WC" ? "max" : "min"}]} {
      continue
    }
    set shift [reference_arrival $clock $pin $side]
    set value [expr {$kind eq "input" ? $delay + $shift : $delay - $shift}]
    puts $sdc [format "set_%s_delay %.4f %s%s" $kind $value $options $ports]
    incr moved
  } elseif {[string match "#*" $line]} {
    continue
  } else {
    # A driving cell must be found in whichever corner's library is loaded.
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    puts $sdc $line
  }
}
close $sdc
file delete $out.raw
puts "handoff_sdc: $moved port delays moved onto the clock edge, $held pins held"
