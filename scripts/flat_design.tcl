# egr_top read flat in sta, with the partition's netlist and extraction under
# each u_portN, for one corner and mode a session

source [file join [file dirname [info script]] check_settings.tcl]

set flat_corner [flat_setting CHECK_CORNER slow]
set flat_mode [flat_setting CHECK_MODE func]
set flat_ports {u_port0 u_port1 u_port2 u_port3}

# inputs
set kit [flat_setting CHECK_KIT [flat_setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref]
set top_netlist [flat_setting CHECK_TOP_NETLIST build/egr_top/final.v]
set port_netlist [flat_setting CHECK_PORT_NETLIST build/egr_port/final.v]
set top_spef [string map [list CORNER $flat_corner] [flat_setting CHECK_TOP_SPEF build/egr_top/final.CORNER.spef]]
set port_spef [string map [list CORNER $flat_corner] [flat_setting CHECK_PORT_SPEF build/egr_port/final.CORNER.spef]]
set top_sdc [flat_setting CHECK_SDC constraints/egr_top.$flat_mode.sdc]

# liberty for the corner
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($flat_corner)]} {
  flat_fail "$::flat_check: unknown corner $flat_corner (slow, typ or fast)"
}
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($flat_corner).lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend liberty_files $kit/sg13g2_sram/lib/${sram}_$sram_corner($flat_corner).lib
}
foreach path $liberty_files {
  read_liberty [flat_require "liberty $flat_corner" $path]
}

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
read_spef [flat_require "top extraction $flat_corner" $top_spef]
foreach port $flat_ports {
  read_spef -path $port [flat_require "partition extraction $flat_corner" $port_spef]
}

# constraints
# The top's constraints are written for the partition as a macro. Their
# bounds to u_portN/core_rst_n and u_portN/tx_clk_valid name pins that are
# hierarchical here, which the timer drops with a warning (1551); flat
# timing replaces them by whole-path bounds.
set ::clock_tree_built 1
read_sdc [flat_require "constraints for $flat_mode" $top_sdc]

puts "flat design: corner $flat_corner, mode $flat_mode"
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
