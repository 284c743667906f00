source $::env(FLOW_LIB_DIR)/load.tcl
flow_load $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
estimate_parasitics -placement

# size and utilization
set cells 0
set flops 0
set scan_flops 0
set buffers 0
set spares 0
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getName] eq $partition} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  # spare cells count as cells, and again on their own; their tie cells
  # count only as cells
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  if {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} { incr flops }
  if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE flops %d" $flops]
puts [format "FIGURE scan_flops %d" $scan_flops]
puts [format "FIGURE buffers_and_inverters %d" $buffers]
puts [format "FIGURE spare_cells %d" $spares]
puts [format "FIGURE spare_area_um2 %.0f" $spare_area]
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE macro_area_um2 %.0f" $macro_area]
puts [format "FIGURE partition_area_um2 %.0f" $partition_area]
puts [format "FIGURE core_area_um2 %.0f" $core_area]

# own regions, without the partitions
set own_area [expr {$core_area - $partition_area}]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $own_area}]]
puts [format "FIGURE cell_density_pct %.1f" [expr {100.0 * $cell_area / ($own_area - $macro_area)}]]

# slack at the slow corner
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "FIGURE setup_wns_ns %.3f" [expr {min(0.0, $wns * 1e9)}]]
puts [format "FIGURE setup_worst_slack_ns %.3f" [expr {$wns * 1e9}]]
puts [format "FIGURE setup_tns_ns %.3f" [expr {$tns * 1e9}]]
puts [format "FIGURE hold_worst_slack_ns %.3f" [expr {$hold * 1e9}]]
report_clock_min_period

# worst paths by endpoint
proc unit_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] > 2} {
    return [lindex $parts 0]
  }
  return top
}

proc report_worst {delay count} {
  puts "\nworst $delay paths (slack ns, levels, start unit, end unit, start, end)"
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} { incr levels }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts [format "%8.3f %3d  %-16s %-16s %s -> %s" [expr {[$path_end slack] * 1e9}] [expr {max(0, $levels - 1)}] \
      [unit_of $start] [unit_of $end] $start $end]
  }
}
report_worst max 30
report_worst min 10

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
