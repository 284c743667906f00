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
  set flop([get_full_name $pin]) [string match sg13g2_*df* $cell]
}
set macro_count [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
if {$macro_count == 0 || $macro_pins != 2 * $macro_count} {
  flat_fail "clock_check: $macro_pins macro clock pins among the sinks for $macro_count macros"
}

# gated nets
# A clock gate's GCLK and the buffers and inverters below it form one gated
# net. A gate behind another gate starts a gated net of its own. Any other
# pin on a gated net fails, but for antenna diodes, which are reported.
set gates [lsort [lmap cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {get_full_name $cell}]]
array set gate_of {}
array set gate_other_loads {}
array set gate_diodes {}
foreach gate $gates {
  set other_loads 0
  set diodes 0
  set pending [list [sta::find_pin $gate/GCLK]]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {[$load is_top_level_port] || [$load is_hierarchical] || [get_property $load direction] ne "input"} continue
      set instance [$load instance]
      set library_cell [$instance liberty_cell]
      if {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
          set pin [$pins next]
          if {[get_property $pin direction] eq "output"} { lappend pending $pin }
        }
        $pins finish
      } elseif {[get_property $load is_register_clock]} {
        set gate_of([get_full_name $load]) $gate
      } elseif {[get_property $instance ref_name] eq "sg13g2_antennanp"} {
        # an antenna diode is capacitance on the net, and no load that
        # takes the clock; it is counted and reported
        incr diodes
      } elseif {![string match sg13g2_slgcp* [get_property $instance ref_name]]} {
        incr other_loads
      }
    }
    $loads finish
  }
  set gate_other_loads($gate) $other_loads
  set gate_diodes($gate) $diodes
}

proc level_of {pin} {
  if {[regexp {^(u_port[0-3])/} $pin -> port]} {
    return $port
  }
  return top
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
set gated_insertions [dict create]
set ungated_insertions [dict create]
lappend lines [format "clock tree, corner %s (%s), mode %s, parasitics: %s, arrivals without derates (ns)" \
  $flat_corner $flat_corner_name $flat_mode $flat_parasitics]
if {$flat_estimate} {
  lappend lines "ESTIMATE: every figure here rests on $flat_parasitics, not on the sign-off extraction."
}
lappend lines [format "%-9s %-20s %6s %7s %7s %7s %11s %7s  %s" clock where sinks min max skew limit verdict "earliest and latest sinks"]
set references [dict create]
foreach row $rows {
  lassign $row clock where reference scope insertion_limit skew_limit
  dict set references "$clock $scope" $reference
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

# gated nets against the ungated sinks of their level
# Each gated net's mean arrival must lie within 0.15 ns of the mean of the
# same clock's ungated sinks at its own level, counted from the same reference
# as the rows above. This is judged in func. In shift the tx domain's
# registers take scan_clk through their own short tree, and with most core
# banks gated they pulled the ungated mean 0.17 ns early in the gating trial,
# so the shift rows are reported only.
set gated_limit 0.15
foreach clock [lsort [array names arrivals]] {
  foreach sink $arrivals($clock) {
    lassign $sink pin arrival
    set level [level_of $pin]
    if {[dict exists $references "$clock $level"]} {
      set reference [dict get $references "$clock $level"]
    } elseif {[dict exists $references "$clock *"]} {
      set reference [dict get $references "$clock *"]
    } else {
      flat_fail "clock_check: no reference arrival for $clock at $level"
    }
    set insertion [expr {$arrival - $reference}]
    if {[info exists gate_of($pin)]} {
      dict lappend gated_insertions [list $clock $gate_of($pin)] $insertion
    } else {
      dict lappend ungated_insertions "$clock $level" $insertion
    }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

lappend lines ""
lappend lines [format "gated nets, %d clock gates, each against its level's ungated sinks of the same clock (ns, limit %.2f)" \
  [llength $gates] $gated_limit]
lappend lines [format "%-9s %-8s %-48s %5s %7s %7s %7s %8s %7s %7s" clock where "clock gate" sinks mean min max ungated offset verdict]
foreach gate $gates {
  set found 0
  foreach key [lsort [dict keys $gated_insertions]] {
    lassign $key clock key_gate
    if {$key_gate ne $gate} continue
    set level [level_of $gate]
    set values [dict get $gated_insertions $key]
    set found 1
    if {![dict exists $ungated_insertions "$clock $level"]} {
      lappend lines [format "%-9s %-8s %-48s %5d %7.3f %7.3f %7.3f %8s %7s %7s" $clock $level $gate [llength $values] \
        [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] - - FAIL]
      incr failed
      continue
    }
    set ungated [mean [dict get $ungated_insertions "$clock $level"]]
    set offset [expr {[mean $values] - $ungated}]
    set verdict PASS
    if {$flat_mode eq "shift"} {
      set verdict report
    } elseif {abs($offset) > $gated_limit} {
      set verdict FAIL
      incr failed
    }
    lappend lines [format "%-9s %-8s %-48s %5d %7.3f %7.3f %7.3f %8.3f %+7.3f %7s" $clock $level $gate [llength $values] \
      [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $ungated $offset $verdict]
  }
  if {!$found} {
    lappend lines [format "%-9s %-8s %-48s %5d %7s %7s %7s %8s %7s %7s" - [level_of $gate] $gate 0 - - - - - FAIL]
    incr failed
  }
  if {$gate_other_loads($gate)} {
    lappend lines "FAIL $gate drives $gate_other_loads($gate) pins that are neither registers nor clock tree cells"
    incr failed
  }
  if {$gate_diodes($gate)} {
    lappend lines "report: $gate's gated net carries $gate_diodes($gate) antenna diodes, timed as capacitance in its arrivals"
  }
}
if {![llength $gates]} {
  lappend lines "The design has no clock gate."
}

# gated share of the flip-flops
lappend lines ""
lappend lines "flip-flops behind clock gates, by clock"
lappend lines [format "%-9s %-12s %10s %7s %8s" clock where flip-flops gated fraction]
foreach clock [lsort [array names arrivals]] {
  array unset flops
  array unset gated_flops
  foreach sink $arrivals($clock) {
    set pin [lindex $sink 0]
    if {!$flop($pin)} continue
    foreach where [list "both levels" [level_of $pin]] {
      incr flops($where)
      if {[info exists gate_of($pin)]} { incr gated_flops($where) }
    }
  }
  foreach where [list "both levels" top {*}$flat_ports] {
    if {![info exists flops($where)]} continue
    set gated [expr {[info exists gated_flops($where)] ? $gated_flops($where) : 0}]
    lappend lines [format "%-9s %-12s %10d %7d %7.1f%%" $clock $where $flops($where) $gated \
      [expr {100.0 * $gated / $flops($where)}]]
  }
}

# taps' offset
# The top's taps aim at the partitions' mean register arrival plus the routed
# offset that the trunk script assumes. After routing at slow, the mean of the
# top's own core_clk sinks must lie within 0.05 ns of the partitions' mean in
# flat timing. The partition's view gives a second figure for comparison.
if {$flat_mode eq "func"} {
  set tap_limit 0.05
  set top_sinks {}
  set partition_sinks {}
  foreach sink $arrivals(core_clk) {
    lassign $sink pin arrival
    if {[level_of $pin] eq "top"} {
      lappend top_sinks $arrival
    } else {
      lappend partition_sinks $arrival
    }
  }
  set reference [port_arrival core_clk]
  set top_mean [expr {[mean $top_sinks] - $reference}]
  set partition_mean [expr {[mean $partition_sinks] - $reference}]
  set tap_offset [expr {$top_mean - $partition_mean}]
  set views [flat_setting CHECK_PORT_VIEWS build/egr_port/views]
  set view_file [flat_require "partition clock view $flat_corner" $views/egr_port_$flat_corner.clock]
  set view_latency ""
  set channel [open $view_file]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "core_clk"} { set view_latency [lindex $line 1] }
  }
  close $channel
  if {![string is double -strict $view_latency]} {
    flat_fail "clock_check: $view_file gives no mean arrival of core_clk"
  }
  set view_arrivals [lmap port $flat_ports {expr {[partition_pin_arrival $port core_clk] - $reference + $view_latency}}]
  set view_mean [mean $view_arrivals]
  if {$flat_corner ne "slow"} {
    set verdict "report (judged at slow)"
  } elseif {$flat_estimate} {
    set verdict "not judged (placement estimates, judged after routing)"
  } elseif {abs($tap_offset) > $tap_limit} {
    set verdict FAIL
    incr failed
  } else {
    set verdict PASS
  }
  lappend lines ""
  lappend lines [format "taps' offset, core_clk mean arrival (ns, limit %.2f)" $tap_limit]
  lappend lines [format "  top's own sinks %.3f (%d), partitions' sinks %.3f (%d), top less partitions %+.3f: %s" \
    $top_mean [llength $top_sinks] $partition_mean [llength $partition_sinks] $tap_offset $verdict]
  lappend lines [format "  by the partition's view: pins %s plus %.3f gives %.3f, top less view %+.3f (report)" \
    [join [lmap value $view_arrivals {format %.3f [expr {$value - $view_latency}]}] {, }] $view_latency $view_mean \
    [expr {$top_mean - $view_mean}]]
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
