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

# mean register arrival of each clock
# The top reads it from the slow view to set its tap delays.
set clock_file [open $::env(FLOW_VIEWS)/${name}_$corner.clock w]
foreach test_mode {0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {($clock_name eq "scan_clk") != $test_mode} continue
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      utl::error FLW 986 "No register of $name carries an arrival of $clock_name."
    }
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    puts $clock_file [format "%s %.4f %.4f %.4f %d" $clock_name [expr {$sum / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
}
close $clock_file
