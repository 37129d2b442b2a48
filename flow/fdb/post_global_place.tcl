# ------------------------------------------------------------------------------
# post_global_place.tcl    Scan chains, then the regions are dropped
# ------------------------------------------------------------------------------

source $::env(FDB_ROOT)/flow/fdb/scan.tcl
scan_stitch

# The regions have placed the logic by its registers. They are dropped
# before repair and the clock tree: new buffers belong to no region, and the
# legalizer keeps such cells out of every region's area, which left clock
# leaves and repeaters outside the blocks they serve (300 ps of clock skew).
foreach region [[ord::get_db_block] getRegions] {
  puts "post_global_place: region [$region getName] dropped"
  odb::dbRegion_destroy $region
}
