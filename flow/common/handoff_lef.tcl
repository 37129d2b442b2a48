# ------------------------------------------------------------------------------
# handoff_lef.tcl    Abstract LEF with the bump straps as supply pins
# ------------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)

# The top is fed at bumps on its M9 straps, while its supply terminals hold
# only the strap ends at the die edge. The straps of the named layer are
# added to the terminals in this session alone, so that the chip sees where
# its bumps land.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no supply terminal $name"
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $::env(HANDOFF_SUPPLY_LAYER) && [$wire getWireShapeType] eq "STRIPE"} {
        odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr straps
      }
    }
  }
  if {!$straps} {
    error "$name has no straps on $::env(HANDOFF_SUPPLY_LAYER)"
  }
  $bpin setPlacementStatus FIRM
  puts "handoff_lef: $name gets $straps straps on $::env(HANDOFF_SUPPLY_LAYER)"
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
