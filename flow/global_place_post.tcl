# ============================================================================
# global_place_post.tcl
# Scan stitching, fanout trees and region release
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]

# Release the unit regions, so that repair buffers and legalization are
# free to use every row.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "global_place_post: unit regions released"
