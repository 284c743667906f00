# scan chains, the partitions' included
source $::env(FLOW_LIB_DIR)/scan_stitch.tcl

# dispatch region released
# the region guides global placement only, so that the later repair and the
# clock tree may put buffers on the long runs from its registers anywhere
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# spare cells, off the chains
source $::env(FLOW_LIB_DIR)/spares.tcl
spares::insert $::env(SPARE_CLUSTERS)
