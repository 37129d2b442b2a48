# ------------------------------------------------------------------------------
# scan.tcl    Scan flops and the nine chains of the top
# ------------------------------------------------------------------------------

# Chain c (0 to 7) runs from scan_in[c] through way c's own chain, then
# through a share of the top's clk flops, and ends on the flop nearest
# scan_out[c], so that the port is driven from close by. Chain 8 holds the
# reg_clk flops. Flops with an asynchronous reset (the synchronizers) have no
# scan twin and stay out. SDFH has QN only, so every stage inverts.

proc scan_net_of_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# ==============================================================================
# Swap
# ==============================================================================

proc scan_swap {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set scan_en_net [scan_net_of_port $block scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan flop for $master" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set region [$inst getRegion]

    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    if {$region ne "NULL"} { $region addInst $scan_inst }
    incr swapped
  }
  puts "scan_swap: $swapped flops replaced by scan flops"
}

# ==============================================================================
# Stitch
# ==============================================================================

# The port behind a net, through buffers, inverters and clock gates.
proc scan_port_behind {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc scan_clock_of {inst} {
  set port [scan_port_behind [[$inst findITerm CLK] getNet]]
  if {$port eq ""} { error "scan: no clock port found behind [$inst getName]" }
  return $port
}

# Flops in strips of the given width across x, up one strip and down the next.
proc scan_order {flops strip} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($strip * $dbu))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap entry $keyed { lindex $entry 2 }
}

# SI of each flop on the previous QN net; returns the last QN net.
proc scan_link {block first flops} {
  set previous $first
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

proc scan_pin_centre {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set box [$port getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net that a port left: its buffers and tie cells that now drive nothing
# go, back to the first cell that still has other loads.
proc scan_drop_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE|HB)} $master]} return
    set input [expr {[string match TIE* $master] ? "NULL" : [[$driver findITerm A] getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The flow buffers the ports before the chains exist, and a chain's end
# takes its port over from the netlist's buffer, so each scan output gets a
# buffer of its own again, beside its pin.
proc scan_port_buffer {block port} {
  set net [$port getNet]
  set name [string map {[ _ ] {}} [$port getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_port_buffer"]
  set out [odb::dbNet_create $block "${name}_port"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $port disconnect
  $port connect $out

  lassign [scan_pin_centre $block [$port getName]] px py
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($px, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($py, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_stitch {} {
  set block [ord::get_db_block]

  set core {}
  set chain8 {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "scan_stitch: [$inst getName] already stitched" }
    switch [scan_clock_of $inst] {
      reg_clk { lappend chain8 $inst }
      clk     { lappend core $inst }
      default { error "scan_stitch: [$inst getName] is on neither clock" }
    }
  }
  if {![llength $core] || ![llength $chain8]} {
    error "scan_stitch: [llength $core] clk and [llength $chain8] reg_clk scan flops"
  }

  # Each core chain ends on the free flop nearest its scan_out pin.
  set ends {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [scan_pin_centre $block "scan_out\[$chain\]"] px py
    set best ""
    foreach inst $core {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set ends $chain $best
    set core [lsearch -all -inline -not -exact $core $best]
  }

  # The other clk flops in eight shares from west to east; the two shares
  # over a column go to its south and north way.
  set by_x {}
  foreach inst $core {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
  set share [expr {([llength $by_x] + 7) / 8}]
  for {set group 0} {$group < 8} {incr group} {
    set chain [expr {$group % 2 ? $group / 2 + 4 : $group / 2}]
    set flops [scan_order [lrange $by_x [expr {$group * $share}] [expr {($group + 1) * $share - 1}]] 4.32]
    lappend flops [dict get $ends $chain]

    # The chain leaves the way on the net that fed scan_out[c] (directly or
    # through a port buffer) and takes the port over at its end.
    set way [$block findInst "u_way$chain"]
    if {$way eq "NULL"} { error "scan_stitch: no u_way$chain" }
    set way_out [[$way findITerm scan_out] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$way_out eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan_stitch: u_way$chain/scan_out or scan_out\[$chain\] has no net"
    }
    set old [$port getNet]
    $port disconnect
    $port connect [scan_link $block $way_out $flops]
    scan_drop_dangling $old
    puts "scan_stitch: chain $chain runs through u_way$chain, then [llength $flops] top flops"
  }

  # Chain 8 ends on scan_out[8], which the netlist ties low.
  set flops [scan_order $chain8 4.32]
  set last [scan_link $block [scan_net_of_port $block "scan_in\[8\]"] $flops]
  set port [$block findBTerm "scan_out\[8\]"]
  set constant [$port getNet]
  $port disconnect
  $port connect $last
  if {$constant ne "NULL"} { scan_drop_dangling $constant }
  puts "scan_stitch: chain 8 holds [llength $flops] reg_clk flops"

  for {set chain 0} {$chain <= 8} {incr chain} {
    scan_port_buffer $block [$block findBTerm "scan_out\[$chain\]"]
  }
  global_connect
}
