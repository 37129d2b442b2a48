# ------------------------------------------------------------------------------
# eco_repair.tcl    laypnr: repair step of the ECO session
# ------------------------------------------------------------------------------

# The routed cells stay where they stand: laypnr's repair would otherwise
# move cells along late paths and place a crowded die again. Hold repair
# pads only the ends under the margin, since by default it also keeps slack
# in hand at ends that meet it (909 buffers for 8 ends at the top).
if {$repair_design} {
  repair_design
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
}
