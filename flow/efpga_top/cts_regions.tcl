# SPINE REGIONS
# The regions placed each spine row beside its tiles. The legalizer keeps
# every cell of no group out of them, and the tree and repair buffers join
# none, so they would be pushed into the band. The regions are removed before
# the tree, and new cells are then legalised where they stand.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
utl::info FLW 991 "$removed placement regions removed before the clock tree."

# SCAN ENABLE TREE
source flow/efpga_top/scan_enable_tree.tcl
