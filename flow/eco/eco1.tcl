# ------------------------------------------------------------------------------
# eco1.tcl    ECO 1: patched cones into a routed database
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set out $::env(ECO1_OUT)
load_design $::env(ECO1_IN).odb 1_synth.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

# Registers keep their synthesized names with a suffix for the kind of
# flip-flop ($_DFF_P_, $_DFFE_PP_), which a new synthesis may choose anew.
set by_base [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set by_base $name $inst
  }
}

# Names read from a netlist keep their brackets escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc base_inst {name} {
  global by_base
  if {![dict exists $by_base $name]} {
    error "eco1: no instance $name in the database"
  }
  return [dict get $by_base $name]
}

# ==============================================================================
# Edits
# ==============================================================================

set nets      [dict create]
set new_insts {}
set touched   [dict create]
set sweep     {}

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc eco_net {name} {
  global block nets
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set nets $name $net
  touch $net
}

# A leaf taps its signal after the first buffer that the frozen design
# already has on it, where there is one, so that the register or macro pin
# itself gains no load.
proc buffered {net} {
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUFx} [[$cell getMaster] getName]]} {
      return [[$cell findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_pin {name inst pin} {
  global nets
  set net [[[base_inst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $inst/$pin has no net"
  }
  set net [buffered $net]
  dict set nets $name $net
  touch $net
}

# An input port's logic hangs on its input buffer where it has one.
proc eco_port {name port} {
  global block nets
  set net [buffered [[$block findBTerm $port] getNet]]
  dict set nets $name $net
  touch $net
}

# New logic takes the fastest flavor: it joins paths that were closed
# without it, in places that the placer did not choose for it.
proc eco_cell {master name connections} {
  global db block nets new_insts
  regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} master
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
  lappend new_insts $inst
}

proc eco_const {name value} {
  global block
  eco_net $name
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  eco_cell $master ${name}_tie [list [expr {$value ? "H" : "L"}] $name]
}

# A register that the patch adds takes its neighbour's master, clock and
# shift enable, and follows it in its scan chain.
proc eco_register {name neighbour qn} {
  global db block nets new_insts
  set next [base_inst $neighbour]
  set inst [odb::dbInst_create $block [$next getMaster] [db_name $name]]
  $inst setLocation {*}[$next getLocation]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  [$inst findITerm QN] connect [dict get $nets $qn]
  foreach pin {CLK SE} {
    set net [[$next findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set chain [[$next findITerm QN] getNet]
  set followers {}
  foreach iterm [$chain getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend followers $iterm
    }
  }
  if {[llength $followers] != 1} {
    error "eco1: $neighbour feeds [llength $followers] scan inputs"
  }
  set follower [lindex $followers 0]
  $follower disconnect
  $follower connect [dict get $nets $qn]
  [$inst findITerm SI] connect $chain
  touch $chain
  puts "eco1: $name follows $neighbour in its scan chain, before [[$follower getInst] getName]"
}

proc eco_connect {inst pin net} {
  global block nets
  [[$block findInst [db_name $inst]] findITerm $pin] connect [dict get $nets $net]
}

# The cells of a net's input cone, back to registers, macros and ports
proc cone_of {net cone} {
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver isBlock] || [regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]]
          || [dict exists $cone [$driver getName]]} {
        continue
      }
      dict set cone [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return $cone
}

set old_cones [dict create]

proc eco_sink {inst pin net} {
  global nets sweep old_cones
  set iterm [[base_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  set old_cones [cone_of $old $old_cones]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
  lappend sweep $old
  touch $old
}

remove_fillers
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

source $::env(ECO1_EDITS)

# ==============================================================================
# Leaf buffers
# ==============================================================================

# A net of the frozen design that feeds more than one new input feeds them
# through a buffer of its own beside its driver, so that its own paths see
# one load more, not many, and no longer wire.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set buffers 0
set leaf_nets [dict create]
dict for {name net} $nets {
  if {![string match eco1_* [$net getName]]} {
    dict set leaf_nets [$net getName] $net
  }
}
dict for {name net} $leaf_nets {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[dict exists $is_new [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] < 2} {
    continue
  }
  set buffer_net [odb::dbNet_create $block eco1_leaf$buffers]
  $buffer_net setSigType SIGNAL
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] eco1_leaf_buf$buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isPlaced]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  lappend new_insts $buffer
  dict set is_new [$buffer getName] 1
  touch $buffer_net
  incr buffers
}
puts "eco1: $buffers leaf nets buffered"

# ==============================================================================
# Dead logic
# ==============================================================================

# Cells whose outputs no longer reach a load are removed, back to registers,
# macros and ports.
set removed {}
while {[llength $sweep]} {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {[catch {$net getName} name] || [dict exists $nets $name]} {
    continue
  }
  set loads [llength [$net getBTerms]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[$driver isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend sweep $input
    }
  }
  lappend removed [$driver getName]
  dict unset touched $name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
puts "eco1: the changed registers' old cones hold [dict size $old_cones] cells"
puts "eco1: [llength $new_insts] cells added, [llength $removed] removed: [lsort $removed]"

# ==============================================================================
# Placement
# ==============================================================================

# Each new cell starts at the mean of the cells that it connects to, and
# legalization moves only new cells.
proc neighbours_mean {inst placed} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lassign [dict get $placed [$cell getName]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}

# A cell that drives a register of the frozen design starts at it, and a
# leaf buffer or new register where it was put.
set roots [dict create]
foreach inst $new_insts {
  if {[$inst isPlaced]} {
    dict set roots [$inst getName] 1
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set sink [$load getInst]
      if {[$load isInputSignal] && [dict exists $placed [$sink getName]]
          && [regexp {^SDF} [[$sink getMaster] getName]]} {
        $inst setLocation {*}[dict get $placed [$sink getName]]
        $inst setPlacementStatus PLACED
        dict set roots [$inst getName] 1
      }
    }
  }
}
foreach name [dict keys $roots] {
  dict set placed $name [[$block findInst $name] getLocation]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $roots [$inst getName]]} {
      continue
    }
    set mean [neighbours_mean $inst $placed]
    if {$mean ne {}} {
      $inst setLocation {*}$mean
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] $mean
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "eco1: [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $new_insts {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
puts "eco1: legalization moved new cells by at most [expr {$moved / 1000.0}] um"
global_connect

# ==============================================================================
# Routing
# ==============================================================================

proc route_touched {} {
  global new_insts touched
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        touch $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco1: [dict size $touched] nets routed again"

  global_route -end_incremental
  file mkdir $::env(REPORTS_DIR)
  detailed_route -output_drc $::env(REPORTS_DIR)/8_eco1_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/8_eco1_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
}

route_touched

# ==============================================================================
# Repair of the new logic
# ==============================================================================

# Timing on the session's extraction of the routed database, with the flow's
# constraints.
source $::env(FDB_ROOT)/flow/common/cuts.tcl
set ::clock_tree_built 1
read_sdc $::env(FDB_SDC)
set_propagated_clock [all_clocks]

proc extract {} {
  global out
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/8_eco1.spef
  read_spef $out/8_eco1.spef
}

proc worst {} {
  set setup 1e9
  set hold 1e9
  foreach corner $::env(CORNERS) {
    set setup [expr {min($setup, [sta::worst_slack -max -scene $corner])}]
    set hold [expr {min($hold, [sta::worst_slack -min -scene $corner])}]
  }
  return [list $setup $hold]
}

# Each round sizes and buffers the new cones where a path misses, then
# legalizes and routes the new cells again. Every cell of the frozen design,
# and every net that one drives or a port carries, is held untouched, so
# that only new cells change or move.
for {set round 1} {$round <= 2} {incr round} {
  extract
  lassign [worst] setup hold
  puts [format "eco1: round %d: worst setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }

  remove_fillers
  global_route -start_incremental
  set touched [dict create]

  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set held [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $is_new [[$iterm getInst] getName]]} {
        set held 1
      }
    }
    if {$held} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  set repair_design 0
  set repair_setup  [expr {$setup < 0}]
  set repair_hold   [expr {$hold < 0}]
  set setup_margin  0
  set hold_margin   0
  if {[info exists ::env(ECO_REPAIR_TCL)]} {
    source $::env(ECO_REPAIR_TCL)
  } else {
    if {$repair_setup} {
      repair_timing -setup -setup_margin $setup_margin
    }
    if {$repair_hold} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }

  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Repair's cells are new cells too, and only new cells are legalized.
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
      lappend new_insts $inst
      dict set is_new [$inst getName] 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  puts "eco1: round $round: [llength $new_insts] new cells after repair"
  route_touched
}

filler_placement $::env(FILL_CELLS)
global_connect

# ==============================================================================
# Outputs
# ==============================================================================

write_db $out/8_eco1.odb
write_def $out/8_eco1.def
write_verilog $out/8_eco1.v
file copy -force $::env(RESULTS_DIR)/$::env(ECO1_IN).sdc $out/8_eco1.sdc

# The session's own extraction serves the project's checks.
extract
lassign [worst] setup hold
puts [format "eco1: final: worst setup %.1f ps, hold %.1f ps" $setup $hold]

set list [open $out/8_eco1.cells w]
foreach inst $new_insts {
  puts $list "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort $removed] {
  puts $list "removed $name"
}
close $list
