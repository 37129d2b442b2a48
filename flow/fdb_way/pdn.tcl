# ------------------------------------------------------------------------------
# pdn.tcl    Way partition power grid, supply pins on M6
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The top feeds the M6 straps from M7, so they are the partition's supply
# pins. Over the stacks M6 is the only horizontal layer (the SRAMs block M1
# to M4), so its straps stand at 10.8 um; the floorplan script puts the
# feedthrough tracks between them (FDB_M6_STRAP). A denser M6 did not lower
# the partition's own drop. The straps take M6's widest width, 0.544 um,
# because the top's static analysis draws the partition's whole current
# from the middle of each of these pins, and at 0.288 um the M6 run from
# there to the nearest M7 crossing took a third of the top's drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um: the 0.018 um rails are the grid's weakest part, and with M5
# at 5.4 um the static drop in the channels beside the SRAMs reached 0.9%.
# Narrower straps than 0.12 um are not among M5's widths but 0.024.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
lassign $::env(FDB_M6_STRAP) m6_offset m6_pitch m6_width
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==============================================================================
# SRAMs
# ==============================================================================

# The SRAMs' supply pins are M4 bars across the macro; the core's M5 straps
# run over them and drop onto every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
