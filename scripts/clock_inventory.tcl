# INVENTORY_LEVEL=egr_port INVENTORY_SIGNOFF=build/signoff/egr_port INVENTORY_OUT=FILE \
#   openroad -no_init -exit scripts/clock_inventory.tcl

set flat_check clock_inventory
source [file join [file dirname [info script]] check_settings.tcl]

set level [flat_setting INVENTORY_LEVEL egr_port]
set signoff_out [flat_setting INVENTORY_SIGNOFF build/signoff/$level]
set out_file [flat_setting INVENTORY_OUT build/records/power/clock_inventory_$level.tsv]
if {$level ni {egr_port egr_top}} {
  flat_fail "clock_inventory: unknown level $level (egr_port or egr_top)"
}

# sign-off's power setup: typical corner, the layout and its extraction
# The memories' and the partition's views are the copies that sign-off's
# power step read.
set corner typ
set cells [flat_setting CHECK_CELL_LIBS [flat_setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
read_liberty [flat_require "liberty $corner" $cells/sg13g2_stdcell_[check_corner_name $corner].lib]
set views [lsort [glob -nocomplain $signoff_out/power/macro*.lib]]
if {[llength $views] == 0} {
  flat_fail "clock_inventory: no memory or partition views in $signoff_out/power"
}
foreach view $views {
  read_liberty $view
}
read_db [flat_require "layout" $signoff_out/layout/final.odb]
set spef [flat_require "extraction $corner" $signoff_out/parasitics/[check_corner_name $corner].spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set scene [sta::cmd_scene]
set block [ord::get_db_block]

proc picofarads {farads} {
  format %.5f [expr {$farads * 1e12}]
}

# routed length along the wires' centre lines, vias not counted
set decoder [odb::dbWireDecoder]
proc wire_microns {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  $::decoder begin $wire
  set length 0
  set last {}
  while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$::decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    }
  }
  format %.2f [expr {$length / double([$::block getDbUnitsPerMicron])}]
}

proc net_figures {net} {
  list [picofarads [$net capacitance $::scene max]] [picofarads [$net wire_capacitance $::scene max]] \
    [wire_microns $net]
}

# who placed a cell, by its name: the clock scripts' trunk and delay stages, the tree builder
# (buffers, latency delay buffers and dummy loads), the RTL's clock gates and
# muxes, or timing repair
proc builder_of {name role} {
  if {$role in {port register}} { return "" }
  if {[regexp {^(core|scan)_clock_|^gate_delay_} $name]} { return trunk }
  if {[regexp {(^|/)(clkbuf|delaybuf)_|(^|/)clkload[0-9]+$} $name]} { return tree }
  if {[regexp {u_[a-z_]*gate/u_cell$|_clock_mux/u_cell$} $name]} { return rtl }
  return repair
}

proc sink_kind {pin} {
  set master [get_property [$pin instance] ref_name]
  if {$master eq "egr_port"} { return partition }
  if {[string match RM_IHPSG13_* $master]} { return memory }
  if {[string match sg13g2_dl* $master]} { return latch }
  if {[string match sg13g2_*df* $master]} { return flop }
  return other
}

# forward walk of a clock or bus net
# Buffers and inverters carry the walk on. On a clock, a clock gate carries
# it into a gated part of its own, and a clock mux only from its functional
# input A0, since func selects it. Every other load pin ends the walk.
set rows {}
set sinks {}
array set seen {}

proc count_sink {clock part kind pin depth} {
  set capacitance 0.0
  if {[$pin liberty_port] ne "NULL"} {
    set capacitance [[$pin liberty_port] capacitance $::scene max]
  }
  lappend ::sinks [list sink $clock $part [get_full_name [$pin instance]] [get_property $pin lib_pin_name] \
    $depth "" 0 0 0 [picofarads $capacitance] 0 0 [get_property [$pin instance] ref_name] $kind ""]
}

proc walk {clock part net depth driver master role parent} {
  if {[info exists ::seen([get_full_name $net])]} return
  set ::seen([get_full_name $net]) 1
  set next {}
  set register_sinks 0
  set tree_loads 0
  set other_loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_top_level_port] || [$pin is_hierarchical] || ![$pin is_load]} continue
    set inst [$pin instance]
    set load_master [get_property $inst ref_name]
    set lib_cell [$inst liberty_cell]
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      lappend next [list $inst $part tree]
      incr tree_loads
    } elseif {$part ne "bus" && [string match sg13g2_slgcp* $load_master] && $lib_pin eq "CLK"} {
      lappend next [list $inst gate gate]
      incr tree_loads
    } elseif {$part ne "bus" && [string match sg13g2_mux2* $load_master] && $lib_pin eq "A0"} {
      lappend next [list $inst $part mux]
      incr tree_loads
    } elseif {$part ne "bus" && [string match sg13g2_mux2* $load_master] && $lib_pin eq "A1"} {
      count_sink $clock $part "clock mux test input" $pin $depth
      incr other_loads
    } elseif {$part ne "bus" && ([get_property $pin is_register_clock] || [sink_kind $pin] in {partition memory})} {
      count_sink $clock $part [sink_kind $pin] $pin $depth
      incr register_sinks
    } elseif {$part eq "bus" && [sink_kind $pin] ne "other"} {
      count_sink $clock $part [sink_kind $pin] $pin $depth
      incr register_sinks
    } else {
      count_sink $clock $part other $pin $depth
      incr other_loads
    }
  }
  lassign [net_figures $net] load wire length
  lappend ::rows [list cell $clock $part $driver $role $depth [get_full_name $net] \
    $register_sinks $tree_loads $other_loads $load $wire $length $master [builder_of $driver $role] $parent]
  foreach entry $next {
    lassign $entry inst next_part next_role
    set name [get_full_name $inst]
    set next_master [get_property $inst ref_name]
    if {$next_role eq "gate"} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set next_part "gated [regsub {\[[0-9]+\]$} [get_full_name [$output net]] {[*]}]"
    }
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[$output net] eq "NULL"} {
        lappend ::rows [list cell $clock $part $name load [expr {$depth + 1}] "" 0 0 0 0 0 0 \
          $next_master [builder_of $name $next_role] $driver]
        continue
      }
      walk $clock $next_part [$output net] [expr {$depth + 1}] $name $next_master $next_role $driver
    }
  }
}

# clocks at the level's pins
set clocks {}
foreach port [get_ports -quiet {core_clk tx_clk* scan_clk apb_clk}] {
  if {![regexp {^(core_clk|tx_clk[0-3]?|scan_clk|apb_clk)$} [get_full_name $port]]} continue
  lappend clocks [get_full_name $port]
}
if {"core_clk" ni $clocks} {
  flat_fail "clock_inventory: $level has no core_clk port"
}
foreach clock $clocks {
  set net [sta::find_net $clock]
  if {$net eq "NULL" || $net eq ""} {
    flat_fail "clock_inventory: no net on the port $clock"
  }
  walk $clock tree $net 0 $clock "" port ""
}
if {[llength [lsearch -all -index 1 $sinks core_clk]] == 0} {
  flat_fail "clock_inventory: core_clk of $level reaches no register"
}

# read-data bus into each partition
# The partition's walk starts at its rd_rsp_data pins, the top's at the
# response data registers of the arbiter, one copy a port.
if {$level eq "egr_port"} {
  foreach port [get_ports -quiet rd_rsp_data*] {
    walk rd_rsp_data bus [sta::find_net [get_full_name $port]] 0 [get_full_name $port] "" port ""
  }
} else {
  foreach register [get_cells -quiet u_pb_arbiter/port_rsp_data*] {
    if {![string match sg13g2_*df* [get_property $register ref_name]]} continue
    set output [get_pins -of_objects $register -filter "direction == output"]
    walk rd_rsp_data bus [$output net] 0 [get_full_name $register] [get_property $register ref_name] register ""
  }
}
if {[llength [lsearch -all -inline -index 14 -regexp [lsearch -all -inline -index 1 $sinks rd_rsp_data] {^(flop|partition)$}]] == 0} {
  flat_fail "clock_inventory: the read-data bus of $level reaches no register"
}

# table
file mkdir [file dirname $out_file]
set table [open $out_file w]
puts $table [join {record clock part cell role depth net register_sinks tree_loads other_loads load_pf wire_pf wire_um master class parent} \t]
foreach row $rows {
  puts $table [join $row \t]
}
foreach row $sinks {
  puts $table [join $row \t]
}
close $table
puts "PASS clock_inventory $level: [llength $rows] nets, [llength $sinks] sink pins in $out_file"
