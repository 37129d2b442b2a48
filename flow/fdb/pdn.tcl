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

# M7 runs over the partitions too and lands on their M6 supply pins. Each
# partition draws about 160 mA a rail through these crossings, so M7 takes a
# pair every 3.6 um, which leaves 40% of its tracks to the top's few M7 wires.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 3.6 -offset 1.0

# Power-only layers. Three M9 straps of each rail run under each bump
# column, 6 um apart under its 16 um pad, and the outline places the
# columns (flow/fdb/outline-*/m9.tcl). The bump generator reads the M8 and
# M9 lines. An offset places a strap's centre line, and a pair starts with
# its ground strap unless -starts_with says otherwise. Both layers take the
# rules' widest strap (2 um), and M8 runs at the least pitch that the
# wide-metal spacing (1 um) allows, 6 um per pair.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.2
source $::env(FDB_ROOT)/flow/fdb/outline-$::env(FDB_OUTLINE)/m9.tcl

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
