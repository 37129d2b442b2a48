# ------------------------------------------------------------------------------
# handoff_netlist.tcl    Final netlists with and without supplies
# ------------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)

# Fill, decap and tap cells carry no logic and stay out of the plain netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_NETLIST)
