# ------------------------------------------------------------------------------
# study.tcl    Spine tracks, west block density and parasitics at one stage
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(STUDY_STAGE)
set out   $::env(STUDY_DIR)
file mkdir $out

load_design $stage.odb 1_synth.sdc
set ::env(FDB_TREE_BUILT) [expr {[string index $stage 0] >= 4}]
source $::env(FDB_ROOT)/flow/common/reread_sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set figures [open $out/study.txt w]

# Netlist and parasitics for flat timing
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing -spef_file $out/$stage.spef
} else {
  estimate_parasitics -placement -spef_file $out/$stage.spef
}
write_verilog $out/$stage.v

# ==============================================================================
# Spine
# ==============================================================================

# The spine is the gap between the partition rows, found from the placed
# partitions.
set die_x1 [[$block getDieArea] xMax]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_height [expr {double($north_bottom - $south_top) / $dbu}]
puts $figures [format "%-34s %.3f to %.3f um (%.2f um)" spine_y \
  [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}] $spine_height]

# Nets whose global routes cross a vertical cut at x, per horizontal layer,
# against the layer's tracks across the spine.
proc cut_counts {x} {
  global block south_top north_bottom
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set seen [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] >= $x || [$box xMax] <= $x} continue
      if {[$box yMax] <= $south_top || [$box yMin] >= $north_bottom} continue
      dict set seen [[$guide getLayer] getName] 1
    }
    foreach layer [dict keys $seen] {
      dict incr counts $layer
    }
  }
  return $counts
}

set cuts {}
foreach share {0.25 0.5 0.75} {
  lappend cuts [expr {round($share * $die_x1)}]
}
foreach x $cuts {
  set counts [cut_counts $x]
  foreach layer {M2 M4 M6} {
    set pitch [[$tech findLayer $layer] getPitchY]
    set tracks [expr {($north_bottom - $south_top) / $pitch}]
    set nets [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
    puts $figures [format "%-34s %6d nets of %6d tracks, %5.1f%%" \
      "spine_cut_x[expr {$x / $dbu}]_$layer" $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}

# ==============================================================================
# West block
# ==============================================================================

# The regions are dropped after global placement, so the west block's box
# is read from the floorplan.
set regions [open $::env(FDB_FLOORPLAN_OUT)/regions.tcl]
set found [regexp {place_region west \{\{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}\}} [read $regions] -> wx0 wy0 wx1 wy1]
close $regions
if {!$found} {
  error "study: the floorplan has no west region"
}
lassign [lmap value [list $wx0 $wy0 $wx1 $wy1] { expr {round($value * $dbu)} }] wx0 wy0 wx1 wy1
set region_area [expr {double($wx1 - $wx0) * ($wy1 - $wy0)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  lassign [$inst getLocation] x y
  if {$x >= $wx0 && $x < $wx1 && $y >= $wy0 && $y < $wy1} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts $figures [format "%-34s %.1f%% of %.0f um2" west_block_density \
  [expr {100.0 * $cell_area / $region_area}] [expr {$region_area / $dbu / $dbu}]]

# ==============================================================================
# Slack
# ==============================================================================

foreach corner $::env(CORNERS) {
  puts $figures [format "%-34s %.1f" "worst_setup_$corner" [sta::worst_slack -max -scene $corner]]
  puts $figures [format "%-34s %.1f" "worst_hold_$corner" [sta::worst_slack -min -scene $corner]]
}
close $figures
