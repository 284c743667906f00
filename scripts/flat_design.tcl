# egr_top read flat in sta, with the partition's netlist and extraction under
# each u_portN, for one corner and mode a session

source [file join [file dirname [info script]] check_settings.tcl]

set flat_corner [flat_setting CHECK_CORNER slow]
set flat_mode [flat_setting CHECK_MODE func]
set flat_ports {u_port0 u_port1 u_port2 u_port3}

# inputs
# Each level's netlist and extraction are the ones its sign-off run wrote
# (OUT/layout/final.v and OUT/parasitics/CORNER.spef). With any other input,
# which CHECK_PARASITICS names, every figure is marked as an estimate.
set top_signoff [flat_setting CHECK_TOP_SIGNOFF build/signoff/egr_top]
set port_signoff [flat_setting CHECK_PORT_SIGNOFF build/signoff/egr_port]
set top_netlist [flat_setting CHECK_TOP_NETLIST $top_signoff/layout/final.v]
set port_netlist [flat_setting CHECK_PORT_NETLIST $port_signoff/layout/final.v]
set top_sdc [flat_setting CHECK_SDC constraints/egr_top.$flat_mode.sdc]

set flat_corner_name [check_corner_name $flat_corner]
set top_spef [string map [list CORNER $flat_corner_name] [flat_setting CHECK_TOP_SPEF $top_signoff/parasitics/CORNER.spef]]
set port_spef [string map [list CORNER $flat_corner_name] [flat_setting CHECK_PORT_SPEF $port_signoff/parasitics/CORNER.spef]]
set flat_signoff_inputs [expr {$top_spef eq "$top_signoff/parasitics/$flat_corner_name.spef" &&
  $port_spef eq "$port_signoff/parasitics/$flat_corner_name.spef" &&
  $top_netlist eq "$top_signoff/layout/final.v" && $port_netlist eq "$port_signoff/layout/final.v"}]
set flat_parasitics [flat_setting CHECK_PARASITICS [expr {$flat_signoff_inputs ? "sign-off extraction" : "another extraction"}]]
set flat_estimate [expr {!$flat_signoff_inputs || $flat_parasitics ne "sign-off extraction"}]

check_read_liberty $flat_corner

# netlists
read_verilog [flat_require "top netlist" $top_netlist]
read_verilog [flat_require "partition netlist" $port_netlist]
if {[catch {link_design egr_top} message] || ![sta::network_is_linked]} {
  flat_fail "$::flat_check: egr_top does not link ($message)"
}
foreach port $flat_ports {
  set found [get_cells -quiet $port]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "egr_port"} {
    flat_fail "$::flat_check: $port is not an egr_port instance in $top_netlist"
  }
}

# parasitics
# Each copy of the partition gets the same extraction under its own path.
proc flat_read_parasitics {} {
  read_spef [flat_require "top extraction $::flat_corner" $::top_spef]
  foreach port $::flat_ports {
    read_spef -path $port [flat_require "partition extraction $::flat_corner" $::port_spef]
  }
}
flat_read_parasitics

# constraints
# The top's constraints are written for the partition as a macro. Their
# bounds to u_portN/core_rst_n and u_portN/tx_clk_valid name pins that are
# hierarchical here, which the timer drops with a warning (1551); flat
# timing replaces them by whole-path bounds.
set ::clock_tree_built 1
read_sdc [flat_require "constraints for $flat_mode" $top_sdc]

# The port budgets ask for clock arrivals while the constraints are read, and
# the timer then keeps each net's reduced model from before set_load. Sign-off
# reads its extraction again after the constraints for that reason, and so
# does this check.
flat_read_parasitics

check_analysis

puts "flat design: corner $flat_corner ($flat_corner_name), mode $flat_mode, parasitics: $flat_parasitics"
puts "  top $top_netlist, $top_spef"
puts "  partition $port_netlist, $port_spef (under [join $flat_ports {, }])"
puts "  constraints $top_sdc"

# every loaded net must carry parasitics
proc flat_unannotated {} {
  set found {}
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    flat_fail "$::flat_check: report_parasitic_annotation gave no count"
  }
  set listing 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
    if {[regexp {^Found} $line]} { set listing 0; continue }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      flat_fail "$::flat_check: unannotated driver $name is not a pin"
    }
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set load [$pins next]
      if {[$load is_top_level_port] || [$load is_hierarchical]} continue
      if {[get_property $load direction] eq "input"} {
        lappend found $name
        break
      }
    }
    $pins finish
  }
  return $found
}

set unannotated [flat_unannotated]
if {[llength $unannotated]} {
  flat_fail "$::flat_check: [llength $unannotated] loaded nets have no parasitics ([join [lrange $unannotated 0 9] {, }])"
}

# a netlist edit for the checks' own bad cases (tests/cases)
set flat_edit [flat_setting CHECK_EDIT ""]
if {$flat_edit ne ""} {
  source [flat_require "netlist edit" $flat_edit]
  puts "  edited by $flat_edit"
}
