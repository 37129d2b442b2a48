# ------------------------------------------------------------------------------
# eco.tcl    Repair of the final database on sign-off's parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set rc      $::env(ECO_RC)
set out     $::env(ECO_OUT)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

load_design $::env(ECO_IN).odb 1_synth.sdc

# Sign-off's slow and fast extraction. It comes before the constraints,
# whose port delays count from the register nearest the mean clock arrival:
# chosen on the flow's own wire estimates, that register put the top's
# input paths 10 ps better than sign-off did.
set spef_names [dict create WC SS BC FF]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $rc/[dict get $spef_names $corner].spef
}

# The functional constraints with the shift enable free, as the flow times
# them, but without the flow's extra hold at the SRAMs: the stage repairs
# what sign-off would see.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FDB_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Violations by class
# ==============================================================================

# Ends under the margin, counted once however many corners miss there.
proc ends_under {delay margin} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    dict set ends [get_full_name [get_property $end endpoint]] 1
  }
  return [dict size $ends]
}

proc violations {label} {
  global hold_margin setup_margin
  set counts [dict create \
    setup       [ends_under max $setup_margin] \
    hold        [ends_under min $hold_margin] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    antenna     [check_antennas]]
  foreach corner $::env(CORNERS) {
    puts [format "eco: %-7s %-3s setup %8.1f ps   hold %8.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  dict for {class count} $counts {
    puts [format "eco: %-7s %-12s %6d" $label $class $count]
  }
  return $counts
}

puts "eco: margins setup $setup_margin ps, hold $hold_margin ps"
if {[info exists ::env(ECO_REPORT)]} {
  violations $::env(ECO_REPORT)
  exit
}
set before [violations before]
set total 0
dict for {class count} $before {
  incr total $count
}

if {$total == 0} {
  puts "eco: no violation on the routed database, no edit; the outputs equal the inputs"
  set status [open $out/7_eco.status w]
  puts $status "clean"
  close $status
  exit
}

# ==============================================================================
# Repair
# ==============================================================================

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

remove_fillers
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# The router's own repair options come from a hook, when the tool has one.
set repair_design  [dict get $before slew]
incr repair_design [dict get $before capacitance]
set repair_setup   [dict get $before setup]
set repair_hold    [dict get $before hold]

# Setup repair can spend hold slack at the same ends, so hold is repaired
# after it as well.
if {$repair_setup} {
  set repair_hold 1
}

if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
} else {
  if {$repair_design} {
    repair_design
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin
  }
}

# Only new, resized and moved cells may move in legalization.
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne $now} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $touched] cells added, resized or moved, $removed removed"

# Wires of every net on a touched cell are routed again.
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"

global_route -end_incremental
file mkdir $::env(REPORTS_DIR)
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect

# ==============================================================================
# Outputs
# ==============================================================================

write_db $out/7_eco.edit.odb
write_def $out/7_eco.def
write_verilog $out/7_eco.v

# Slack after the edit on the session's own extraction; sign-off's comes from
# the stage's second extraction.
source $::env(FDB_ROOT)/flow/common/cuts.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/7_eco.session.spef
read_spef $out/7_eco.session.spef
violations after

set status [open $out/7_eco.status w]
puts $status "edited [llength $touched] cells, $removed removed, [dict size $nets] nets"
close $status
