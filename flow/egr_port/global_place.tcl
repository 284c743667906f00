# scan chains by location
source $::env(FLOW_LIB_DIR)/scan_stitch.tcl

# spare cells, off the chains
source $::env(FLOW_LIB_DIR)/spares.tcl
spares::insert $::env(SPARE_CLUSTERS)
