# SPINE REGIONS
# The regions have placed each spine row beside its tiles in global
# placement. The legalizer packs a region's members into its corners once
# the region holds cells that global placement left outside it, and ran the
# spine foot to full density (top-11), so the regions are removed here and
# every cell is legalised where global placement put it.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
utl::info FLW 981 "$removed placement regions removed before detailed placement."
