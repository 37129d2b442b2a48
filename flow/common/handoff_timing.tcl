# ------------------------------------------------------------------------------
# handoff_timing.tcl    Timing report of one mode and corner
# ------------------------------------------------------------------------------

set report $::env(HANDOFF_REPORT)
set delays [expr {[info exists ::env(HANDOFF_DELAYS)] ? $::env(HANDOFF_DELAYS) : {max min}}]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ==============================================================================
# Port groups
# ==============================================================================

# A group is the ports of one direction that share a name prefix (sa_,
# bm_wr_in, rp_ and so on); the clock ports are left out.
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[string match *clk $name] || $direction ni {input output}} {
    continue
  }
  regexp {^([a-z]+)} $name -> prefix
  dict lappend groups "$prefix ${direction}s" $name
}

proc group_slack {ports direction delay} {
  set side [expr {$direction eq "inputs" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "--"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# ==============================================================================
# Summary
# ==============================================================================

set file [open $report w]
puts $file "summary $::env(HANDOFF_LABEL)"
if {"max" in $delays} {
  puts $file [format "%-24s %10.1f" worst_setup_ps [sta::worst_slack -max]]
  puts $file [format "%-24s %10.1f" tns_setup_ps [sta::total_negative_slack -max]]
}
if {"min" in $delays} {
  puts $file [format "%-24s %10.1f" worst_hold_ps [sta::worst_slack -min]]
}
puts $file [format "%-24s %10s %10s" "port group" setup_ps hold_ps]
foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set direction [lindex $group 1]
  set slacks {}
  foreach delay {max min} {
    lappend slacks [expr {$delay in $delays ? [group_slack $ports $direction $delay] : ""}]
  }
  puts $file [format "%-24s %10s %10s" $group {*}$slacks]
}
puts $file ""
close $file

# ==============================================================================
# Paths
# ==============================================================================

foreach delay $delays {
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -format full_clock_expanded >> $report
}

foreach group [lsort [dict keys $groups]] {
  set ports [get_ports [dict get $groups $group]]
  set side [expr {[lindex $group 1] eq "inputs" ? "-from" : "-to"}]
  foreach delay $delays {
    set file [open $report a]
    puts $file "\n==== $group, worst $delay path\n"
    close $file
    report_checks $side $ports -path_delay $delay -group_path_count 1 \
      -fields {slew cap} -digits 1 -format full_clock_expanded >> $report
  }
}
