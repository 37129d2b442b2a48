# ------------------------------------------------------------------------------
# eco_repair.tcl    laypnr: repair step of the ECO session
# ------------------------------------------------------------------------------

# The routed cells stay where they stand: laypnr's repair would otherwise
# move cells along late paths and place a crowded die again.
if {$repair_design} {
  repair_design
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
}
