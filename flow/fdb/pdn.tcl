# ------------------------------------------------------------------------------
# pdn.tcl    Power grid of the top level, M1 to M9
# ------------------------------------------------------------------------------

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name top -voltage_domains CORE

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Cell-level straps, cut over the partitions. The first M5 pair stands
# 0.9 um in from the west edge: pdngen drops an M6 strap that ends on a port
# pin, and at an offset of 0.3 the ground straps of the edge channel ended
# on the M6 pins there, so its cells reached ground only at its two ends.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.900
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 runs over the partitions too and lands on their M6 supply pins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# Power-only layers. The M9 straps are centred under the bump columns, VSS
# at x = 20 + 50i and VDD at x = 45 + 50i, so that both rails' columns lie
# alike about the die's middle line and each edge has a VSS column 20 um
# in. The bump generator reads these two lines. An offset places a strap's centre line, and a pair starts with
# its ground strap unless -starts_with says otherwise. Both layers take the
# rules' widest strap (2 um) and M8 runs every 10 um per rail, because the
# partitions' current reaches M7 only through them and M7 takes no more
# straps over the partitions.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 4.2
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 20.0 -starts_with GROUND

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs the V6 and V7 cuts closer than the deck's 45 nm, and the V8
# cuts closer than it allows in the GDS, so each gets its cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# Partitions
# ==============================================================================

# The partition's supply pins are its M6 straps; the top's M7 lands on them.
define_pdn_grid -name partitions -macro -cells fdb_way -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
