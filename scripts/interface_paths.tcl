# worst path of each interface between its pins and the registers, on one
# level's hand-off views at one mode and corner

set flat_check interface_paths
source [file join [file dirname [info script]] check_settings.tcl]

set level [flat_setting CHECK_LEVEL egr_top]
set mode [flat_setting CHECK_MODE func]
set corner [flat_setting CHECK_CORNER slow]
set handoff [flat_setting CHECK_HANDOFF build/handoff]
set report [flat_setting CHECK_REPORT build/records/interfaces/$level.$mode.$corner.rpt]
set label "$level $mode $corner"

# interfaces as the interface manual and the integration notes group the pins
# Each is a name, a direction and port patterns. Resets, clock-valid and scan
# pins carry only bounds in func, where scan_en and test_mode are constant.
set interfaces(egr_top) {
  {{packet buffer, read request} output {pb_rd_req_valid pb_rd_req_addr* pb_rd_req_tag*}}
  {{packet buffer, request ready} input {pb_rd_req_ready}}
  {{packet buffer, read response} input {pb_rd_rsp_*}}
  {{forwarding engine, descriptors} input {fe_desc_valid fe_desc_data*}}
  {{forwarding engine, hold, verify and respond} input {fe_hold_req* fe_verify_rx* fe_respond_rx*}}
  {{forwarding engine, descriptor ready} output {fe_desc_ready*}}
  {{APB, inputs} input {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
  {{APB, outputs} output {apb_prdata* apb_pready apb_pslverr irq}}
  {{GMII, port 0} output {gmii0_*}}
  {{GMII, port 1} output {gmii1_*}}
  {{GMII, port 2} output {gmii2_*}}
  {{GMII, port 3} output {gmii3_*}}
  {{resets} input {core_rst_n apb_rst_n}}
  {{clock valid} input {tx_clk_valid*}}
  {{scan inputs} input {scan_in*}}
  {{scan outputs} output {scan_out*}}
  {{scan enable and test mode} input {scan_en test_mode}}
}
set interfaces(egr_port) {
  {{descriptors} input {desc_valid desc_addr* desc_length* desc_priority*}}
  {{descriptor ready} output {desc_ready*}}
  {{hold, verify and respond} input {hold_req verify_rx respond_rx}}
  {{read request} output {rd_req_valid rd_req_addr* rd_req_express}}
  {{read request ready} input {rd_req_ready}}
  {{read response} input {rd_rsp_*}}
  {{statistics, outputs} output {stat_valid stat_counter* stat_amount*}}
  {{statistics, ready} input {stat_ready}}
  {{registers, inputs} input {reg_valid reg_write reg_addr* reg_wdata*}}
  {{registers, outputs} output {reg_rvalid reg_rdata* irq*}}
  {{GMII} output {gmii_*}}
  {{reset} input {core_rst_n}}
  {{clock valid} input {tx_clk_valid}}
  {{scan inputs} input {scan_in*}}
  {{scan outputs} output {scan_out*}}
  {{scan enable and test mode} input {scan_en test_mode}}
}
if {![info exists interfaces($level)]} {
  flat_fail "interface_paths: no interfaces of $level"
}

# kit, partition and level views
check_read_liberty $corner
if {$level eq "egr_top"} {
  read_liberty [flat_require "partition liberty" $handoff/egr_port/egr_port_$corner.lib]
}
read_verilog [flat_require netlist $handoff/$level/$level.v]
if {[catch {link_design $level} message]} {
  flat_fail "interface_paths $label: $level does not link ($message)"
}
set sdc [flat_require constraints $handoff/$level/$level.$mode.$corner.sdc]
if {[catch {read_sdc $sdc} message]} {
  flat_fail "interface_paths $label: $sdc does not read ($message)"
}
check_analysis
read_spef [flat_require parasitics $handoff/$level/$level.$corner.spef]

# each port in exactly one interface, the clock pins apart
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
array set owner {}
foreach interface $interfaces($level) {
  lassign $interface name direction patterns
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    flat_fail "interface_paths $label: interface '$name' matches no port ($patterns)"
  }
  foreach port $ports {
    set port_name [get_full_name $port]
    if {[info exists owner($port_name)]} {
      flat_fail "interface_paths $label: $port_name is in '$owner($port_name)' and in '$name'"
    }
    if {[get_property $port direction] ne $direction} {
      flat_fail "interface_paths $label: $port_name of '$name' is not an $direction"
    }
    set owner($port_name) $name
  }
}
set missing {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {![info exists owner($port_name)] && [lsearch -exact $clock_ports $port_name] < 0} {
    lappend missing $port_name
  }
}

# logic cells on a path, buffers and delay cells apart, with the endpoint and
# the cell of the register behind or before the pin
# The path's pins run back from the endpoint through the launching register
# into the clock tree, so the walk stops at the first clock pin, and the
# register or partition that owns it is left out. get_property on a port's
# pin crashes this sta, so ports are skipped by name first.
proc path_cells {path_end} {
  set drivers {}
  set launch ""
  foreach pin [[$path_end path] pins] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin direction] eq "input"} {
      if {[get_property $pin is_clock]} {
        set launch $cell
        break
      }
      continue
    }
    lappend drivers $cell
  }
  set cells 0
  set logic 0
  foreach cell $drivers {
    if {$cell eq $launch} {
      continue
    }
    incr cells
    if {![get_property [get_lib_cells -of_objects [get_cells $cell]] is_buffer]} {
      incr logic
    }
  }
  set end [get_full_name [$path_end pin]]
  if {$launch ne ""} {
    set register [get_property [get_cells $launch] ref_name]
  } elseif {[get_ports -quiet $end] ne ""} {
    set register port
  } else {
    set register [get_property [get_cells -of_objects [$path_end pin]] ref_name]
  }
  return [list $logic $cells $end $register]
}

# worst path of each interface and side
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "interface_paths $label from $handoff"
puts $channel "constraints $sdc"
puts $channel "ungrouped [lsort $missing]"
foreach interface $interfaces($level) {
  lassign $interface name direction patterns
  set ports [get_ports $patterns]
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  puts $channel "interface {$name} $direction $names"
  foreach delay {max min} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    # with_output_to_variable evaluates its body in its own scope and hides its
    # errors, so the report is redirected here directly
    sta::redirect_string_begin
    set status [catch {report_checks $through $ports -path_delay $delay \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4} message]
    set text [sta::redirect_string_end]
    if {$status} {
      flat_fail "interface_paths $label: report_checks of '$name' failed ($message)"
    }
    puts $channel "side $delay"
    puts $channel $text
  }

  # deepest logic behind each pin, over its worst path to each endpoint
  foreach port $ports {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay max]
    }
    set deepest {}
    foreach path_end $ends {
      set figures [path_cells $path_end]
      if {$deepest eq "" || [lindex $figures 0] > [lindex $deepest 0]} {
        set deepest $figures
      }
    }
    puts $channel "depth [get_full_name $port] [expr {$deepest eq "" ? "none" : $deepest}]"
  }
}
puts $channel "end"
close $channel
puts "interface_paths $label: [llength $interfaces($level)] interfaces, report $report"
