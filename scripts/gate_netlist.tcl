set flat_check gate_netlist
source [file join [file dirname [info script]] check_settings.tcl]

set level [flat_setting GATE_LEVEL egr_port]
if {$level ni {egr_port egr_top}} {
  flat_fail "gate_netlist: unknown level $level (egr_port or egr_top)"
}
set netlist [flat_setting GATE_NETLIST build/$level/synth.v]
set sdc [flat_setting GATE_SDC constraints/$level.func.sdc]
set wrapper_source [flat_setting GATE_WRAPPER rtl/clock_gate.sv]

# the wrapper's own cell name
set channel [open [flat_require "clock gate wrapper" $wrapper_source]]
set wrapper_text [read $channel]
close $channel
if {![regexp {sg13g2_slgcp_1\s+([A-Za-z_][A-Za-z0-9_]*)\s*\(} $wrapper_text -> gate_cell]} {
  flat_fail "gate_netlist: no sg13g2_slgcp_1 instance in $wrapper_source"
}

# netlist and functional constraints
check_read_liberty slow
if {$level eq "egr_top"} {
  set views [flat_setting GATE_PORT_VIEWS build/egr_port/views]
  read_liberty [flat_require "partition view" $views/egr_port_slow.lib]
}
read_verilog [flat_require netlist $netlist]
if {[catch {link_design $level} message] || ![sta::network_is_linked]} {
  flat_fail "gate_netlist: $level does not link ($message)"
}
read_sdc [flat_require "functional constraints" $sdc]

# tx clocks by their source port
set tx_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[regexp {^tx_clk[0-9]*$} [get_full_name $source]]} {
      lappend tx_clocks [get_name $clock]
    }
  }
}
if {[llength $tx_clocks] == 0} {
  flat_fail "gate_netlist: $sdc defines no clock on a tx_clk port"
}

# wrapper instances
array set wrapper_cells {}
foreach wrapper [get_cells -hierarchical -quiet -filter "ref_name =~ clock_gate*" *] {
  if {[regexp {^clock_gate(\$|$)} [get_property $wrapper ref_name]]} {
    set wrapper_cells([get_full_name $wrapper]) 0
  }
}

# every gate
set faults {}
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
foreach gate $gates {
  set name [get_full_name $gate]
  set parent [join [lrange [split $name /] 0 end-1] /]
  if {[file tail $name] eq $gate_cell && [info exists wrapper_cells($parent)]} {
    incr wrapper_cells($parent)
  } else {
    lappend faults "$name (sg13g2_slgcp_1) is not the $gate_cell of a clock_gate instance"
  }

  set clock_pin {}
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    lappend faults "$name has no CLK pin"
    continue
  }
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] == 0} {
    lappend faults "$name: no clock reaches CLK"
  }
  foreach clock $clocks {
    if {$clock in $tx_clocks} {
      lappend faults "$name is clocked by $clock"
    }
  }
}

foreach wrapper [lsort [array names wrapper_cells]] {
  if {$wrapper_cells($wrapper) != 1} {
    lappend faults "clock_gate instance $wrapper holds $wrapper_cells($wrapper) sg13g2_slgcp_1 cells named $gate_cell, not 1"
  }
}

puts "gate_netlist $level: $netlist, constraints $sdc"
puts "  [llength $gates] sg13g2_slgcp_1 cells, [array size wrapper_cells] clock_gate instances, tx clocks [join $tx_clocks {, }]"
foreach fault $faults {
  puts "FAIL gate_netlist $level: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "PASS gate_netlist $level: [llength $gates] gates, all in clock_gate, none on tx_clk"
