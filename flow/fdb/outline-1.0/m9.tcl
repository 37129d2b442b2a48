# ------------------------------------------------------------------------------
# m9.tcl    Top's M9 bump columns, outline 1.0
# ------------------------------------------------------------------------------

# VSS centred at x = 20 + 50i and VDD at x = 45 + 50i, so that both rails'
# columns lie alike about the die's middle line and each edge has a VSS
# column 20 um in.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 14.0 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 20.0 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 26.0 -starts_with GROUND
