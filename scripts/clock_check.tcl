# CHECK_CORNER=slow CHECK_MODE=func sta -no_init -exit scripts/clock_check.tcl

set flat_check clock_check
source [file join [file dirname [info script]] flat_design.tcl]
set report_file [flat_setting CHECK_REPORT build/checks/clock/$flat_corner.$flat_mode.rpt]
file mkdir [file dirname $report_file]

# arrivals without derates
# The constraints' 5% early and late derates would count into the skew as
# if they were tree imbalance, so the tree is measured at its own delays.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side 1.0 $kind
  }
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# sinks by clock
# Every register and macro clock pin counts, clock gates excepted, and all of
# them take the clock's rising edge.
set sinks [all_registers -clock_pins]
set macro_pins 0
set unclocked {}
set scan_only 0
set tied 0
array set arrivals {}
foreach pin $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell]} { incr macro_pins }
  set clocks [get_property $pin clocks]
  # the lockup latches behind the partitions' chains hang on scan_clk alone,
  # which func does not define, so they are judged in shift only
  if {[llength $clocks] == 0 && $flat_mode eq "func" && $cell eq "sg13g2_dllrq_1"
      && [string match scan_lockup* [get_full_name [get_cells -of_objects $pin]]]} {
    incr scan_only
    continue
  }
  # spare flip-flops have their clock tied low
  if {[llength $clocks] == 0 && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
    continue
  }
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    lappend arrivals([get_name $clock]) [list [get_full_name $pin] $arrival]
  }
}
set macro_count [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
if {$macro_count == 0 || $macro_pins != 2 * $macro_count} {
  flat_fail "clock_check: $macro_pins macro clock pins among the sinks for $macro_count macros"
}

# references
# core_clk, apb_clk and scan_clk count from the top's pin. A tx clock counts
# from its partition's pin, taken at the first cells on that net inside the
# partition, so the partition's wire from its pin to them is left out.
proc port_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    flat_fail "clock_check: no port $name"
  }
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    flat_fail "clock_check: $name carries no clock arrival"
  }
  return $arrival
}

proc partition_pin_arrival {port pin_name} {
  set net [get_nets -quiet $port/$pin_name]
  if {[llength $net] != 1} {
    flat_fail "clock_check: no net $port/$pin_name inside the partition"
  }
  set earliest ""
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} continue
    set arrival [late_arrival $load]
    if {$arrival eq ""} continue
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  if {$earliest eq ""} {
    flat_fail "clock_check: $port/$pin_name reaches no cell with a clock arrival"
  }
  return $earliest
}

# rows: clock, where, reference, sink filter, insertion limit, skew limit
# The limits are the specification's for the clock tree (core_clk 5.1 ns and
# 0.8 ns over every register and macro clock pin of both levels, each tx clock
# 2.7 ns and 0.5 ns inside its partition).
if {$flat_mode eq "func"} {
  set rows [list [list core_clk "both levels" [port_arrival core_clk] * 5.1 0.8]]
  lappend rows [list core_clk "top" [port_arrival core_clk] top "" ""]
  foreach port $flat_ports {
    lappend rows [list core_clk $port [port_arrival core_clk] $port "" ""]
  }
  foreach port $flat_ports {
    set index [string index $port end]
    lappend rows [list tx_clk$index "$port from its pin" [partition_pin_arrival $port tx_clk] $port 2.7 0.5]
  }
  lappend rows [list apb_clk "top" [port_arrival apb_clk] * "" ""]
} else {
  set rows [list [list scan_clk "both levels" [port_arrival scan_clk] * "" ""]]
  lappend rows [list scan_clk "top" [port_arrival scan_clk] top "" ""]
  foreach port $flat_ports {
    lappend rows [list scan_clk $port [port_arrival scan_clk] $port "" ""]
  }
}

proc in_scope {pin scope} {
  switch -- $scope {
    * { return 1 }
    top { return [expr {![string match u_port*/* $pin]}] }
    default { return [string match $scope/* $pin] }
  }
}

# table
set failed 0
set lines {}
lappend lines [format "clock tree, corner %s (%s), mode %s, parasitics: %s, arrivals without derates (ns)" \
  $flat_corner $flat_corner_name $flat_mode $flat_parasitics]
if {$flat_estimate} {
  lappend lines "ESTIMATE: every figure here rests on $flat_parasitics, not on the sign-off extraction."
}
lappend lines [format "%-9s %-20s %6s %7s %7s %7s %11s %7s  %s" clock where sinks min max skew limit verdict "earliest and latest sinks"]
foreach row $rows {
  lassign $row clock where reference scope insertion_limit skew_limit
  set earliest ""
  set latest ""
  set latest_pin ""
  set earliest_pin ""
  set count 0
  if {[info exists arrivals($clock)]} {
    foreach sink $arrivals($clock) {
      lassign $sink pin arrival
      if {![in_scope $pin $scope]} continue
      set insertion [expr {$arrival - $reference}]
      incr count
      if {$earliest eq "" || $insertion < $earliest} {
        set earliest $insertion
        set earliest_pin $pin
      }
      if {$latest eq "" || $insertion > $latest} {
        set latest $insertion
        set latest_pin $pin
      }
    }
  }
  if {$count == 0} {
    lappend lines [format "%-9s %-20s %6d %7s %7s %7s %11s %7s" $clock $where 0 - - - - FAIL]
    incr failed
    continue
  }
  set skew [expr {$latest - $earliest}]
  if {$insertion_limit eq ""} {
    set limit -
    set verdict report
  } else {
    set limit [format "%.1f / %.1f" $insertion_limit $skew_limit]
    set verdict PASS
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failed
    }
  }
  lappend lines [format "%-9s %-20s %6d %7.3f %7.3f %7.3f %11s %7s  %s, %s" \
    $clock $where $count $earliest $latest $skew $limit $verdict $earliest_pin $latest_pin]
}
lappend lines "limit: insertion / skew. Rows marked report are figures without a limit."
if {$flat_mode eq "shift"} {
  lappend lines "In shift every clock mux selects scan_clk, so core_clk and tx_clk carry no edge."
  lappend lines "Their limits are judged in func only, and scan_clk's figures are reported, not judged."
}
if {$tied} {
  lappend lines "$tied register clock pins are tied (spare flip-flops) and carry no clock."
}
if {$scan_only} {
  lappend lines "$scan_only lockup latches on scan_clk alone are judged in shift only."
}
if {[llength $unclocked]} {
  lappend lines "FAIL [llength $unclocked] register clock pins carry no clock: [join [lrange $unclocked 0 9] {, }]"
  incr failed
}
if {$failed} {
  lappend lines "FAIL clock_check $flat_corner $flat_mode: $failed rows failed[expr {$flat_estimate ? { (estimate)} : {}}]"
} else {
  lappend lines "PASS clock_check $flat_corner $flat_mode[expr {$flat_estimate ? { (estimate)} : {}}]"
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {$failed ? 1 : 0}]
