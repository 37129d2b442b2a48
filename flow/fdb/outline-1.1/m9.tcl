# ------------------------------------------------------------------------------
# m9.tcl    Top's M9 bump columns, outline 1.1
# ------------------------------------------------------------------------------

# Sign-off's drop analysis takes each partition's current in at the middle
# of its M6 supply pins, so the drop at a partition grows with the distance
# from its centre line to the nearest bump column of the rail. The
# partitions' centres stand at x = 113.4, 337.4, 568.6 and 792.6 um, 13.4,
# 37.4, 18.6 and 42.6 um past a multiple of 50. VDD centred at x = 28 + 50i
# and VSS at x = 53 + 50i leave every partition within 14.6 um of a VDD
# column and 15.6 um of a VSS column (23.6 and 22.6 um with release 1.0's
# columns, which read VDD 2.59% in layout run 26). Each edge then has a VDD
# column 28 um in.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 22.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 28.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 34.0 -starts_with POWER
