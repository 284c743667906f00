# one level read alone in sta, the top with the partition as its view, for
# one corner and mode a session

source [file join [file dirname [info script]] check_settings.tcl]

set level [flat_setting CHECK_LEVEL egr_port]
set corner [flat_setting CHECK_CORNER slow]
set mode [flat_setting CHECK_MODE func]
if {$level ni {egr_port egr_top}} {
  flat_fail "$::flat_check: unknown level $level (egr_port or egr_top)"
}

# inputs
# as in flat_design.tcl, the level's sign-off outputs unless named otherwise
if {$level eq "egr_top"} {
  set signoff_out [flat_setting CHECK_TOP_SIGNOFF build/signoff/egr_top]
  set netlist [flat_setting CHECK_TOP_NETLIST $signoff_out/layout/final.v]
  set spef [flat_setting CHECK_TOP_SPEF $signoff_out/parasitics/CORNER.spef]
} else {
  set signoff_out [flat_setting CHECK_PORT_SIGNOFF build/signoff/egr_port]
  set netlist [flat_setting CHECK_PORT_NETLIST $signoff_out/layout/final.v]
  set spef [flat_setting CHECK_PORT_SPEF $signoff_out/parasitics/CORNER.spef]
}
set corner_name [check_corner_name $corner]
set spef [string map [list CORNER $corner_name] $spef]
set signoff_inputs [expr {$spef eq "$signoff_out/parasitics/$corner_name.spef" && $netlist eq "$signoff_out/layout/final.v"}]
set parasitics [flat_setting CHECK_PARASITICS [expr {$signoff_inputs ? "sign-off extraction" : "another extraction"}]]
set estimate [expr {!$signoff_inputs || $parasitics ne "sign-off extraction"}]
set sdc [flat_setting CHECK_SDC constraints/$level.$mode.sdc]

check_read_liberty $corner
if {$level eq "egr_top"} {
  set views [flat_setting CHECK_PORT_VIEWS build/egr_port/views]
  read_liberty [flat_require "partition view $corner" $views/egr_port_$corner.lib]
}

read_verilog [flat_require netlist $netlist]
if {[catch {link_design $level} message] || ![sta::network_is_linked]} {
  flat_fail "$::flat_check: $level does not link ($message)"
}
read_spef [flat_require "extraction $corner" $spef]
set ::clock_tree_built 1
read_sdc [flat_require "constraints for $mode" $sdc]

# read again after the constraints, as flat_design.tcl explains
read_spef $spef
check_analysis

puts "$level alone: corner $corner ($corner_name), mode $mode, parasitics: $parasitics"
puts "  $netlist, $spef"
puts "  constraints $sdc"
