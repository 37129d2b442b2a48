# ------------------------------------------------------------------------------
# cones.tcl    Logic joins the region of the registers it serves
# ------------------------------------------------------------------------------

# After flat synthesis only registers carry their module's name, so a region
# chosen by name holds registers without their logic, and the legalizer keeps
# that logic out of the region's area. Each logic cell whose combinational
# fan-in and fan-out reach registers of exactly one region, and no register
# outside every region, joins that region. Ports and partitions do not count.
# Nets of more than cones_fanout_limit loads (clock, resets, scan enable) are
# not followed.

set ::cones_fanout_limit 400

proc cones_join_regions {} {
  set block [ord::get_db_block]

  # One bit per region; bit 0 is a register outside every region
  set bit 1
  foreach region [$block getRegions] {
    set region_bit([$region getName]) [expr {1 << $bit}]
    set region_of_bit([expr {1 << $bit}]) $region
    incr bit
  }

  # Cells: registers get their label, logic starts empty
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set id [$inst getId]
    set cell_name [$master getName]
    if {[regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} $cell_name]} {
      set region [$inst getRegion]
      set label($id) [expr {$region eq "NULL" ? 1 : $region_bit([$region getName])}]
    } elseif {![regexp {^(TAP|FILL|DECAP|TIE)} $cell_name]} {
      set logic($id) $inst
      set forward($id) 0
      set backward($id) 0
    }
  }

  # Nets as driver and loads
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > $::cones_fanout_limit} continue
    set driver ""
    set loads {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$iterm isOutputSignal]} {
        set driver [$inst getId]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$inst getId]
      }
    }
    if {$driver ne "" && [llength $loads]} {
      lappend nets [list $driver $loads]
    }
  }

  # Labels flow through logic until nothing changes
  set changed 1
  set passes 0
  while {$changed} {
    set changed 0
    incr passes
    foreach entry $nets {
      lassign $entry driver loads
      if {[info exists label($driver)]} {
        set from $label($driver)
      } elseif {[info exists forward($driver)]} {
        set from $forward($driver)
      } else {
        set from 0
      }
      set to 0
      foreach load $loads {
        if {[info exists label($load)]} {
          set to [expr {$to | $label($load)}]
        } elseif {[info exists logic($load)]} {
          set to [expr {$to | $backward($load)}]
          set merged [expr {$forward($load) | $from}]
          if {$merged != $forward($load)} {
            set forward($load) $merged
            set changed 1
          }
        }
      }
      if {[info exists logic($driver)]} {
        set merged [expr {$backward($driver) | $to}]
        if {$merged != $backward($driver)} {
          set backward($driver) $merged
          set changed 1
        }
      }
    }
  }

  # One region and nothing outside
  set joined 0
  foreach id [array names logic] {
    set mask [expr {$forward($id) | $backward($id)}]
    if {$mask == 0 || ($mask & 1) || ($mask & ($mask - 1))} continue
    $region_of_bit($mask) addInst $logic($id)
    incr joined
  }
  puts "cones_join_regions: $joined of [array size logic] logic cells joined a region ($passes passes)"
}
