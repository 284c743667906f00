source $::env(FLOW_LIB_DIR)/load.tcl
set ::clock_tree_built 1
flow_load $::env(FLOW_DB)
set corner $::env(CORNERS)
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name $::env(FLOW_VIEWS)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/$name.lef
}
