set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]

# a chain of buffers evenly spaced along an L from one point to another, the
# last on the end point, going first along x or first along y
proc ::clock_chain {input x0 y0 x1 y1 stages master name {order x} {output ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {($dx + $dy) * $stage / double($stages)}]
    if {$order eq "x"} {
      set along_x [expr {min($distance, $dx)}]
      set along_y [expr {$distance - $along_x}]
    } else {
      set along_y [expr {min($distance, $dy)}]
      set along_x [expr {$distance - $along_y}]
    }
    set x [expr {$x1 >= $x0 ? $x0 + $along_x : $x0 - $along_x}]
    set y [expr {$y1 >= $y0 ? $y0 + $along_y : $y0 - $along_y}]
    set inst [odb::dbInst_create $block $master ${name}_$stage]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    # nets and instances share one name space in the netlist
    if {$stage == $stages && $output ne ""} {
      set net $output
    } else {
      set net [odb::dbNet_create $block ${name}_out_$stage]
      $net setSigType CLOCK
    }
    [$inst findITerm X] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
  return $net
}

# h-tree from a root chain to four partition pins, returning the leaf nets
# The pins stand in mirrored pairs about the centre of the strip, so a root at
# their midpoint and a branch at the midpoint of each pair give every pin the
# same wire and the same buffers at every corner.
proc ::clock_h_tree {input start_x start_y pins y root_stages master name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_x {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x pin_y
    lappend pin_x [list [expr {$x / double($dbu)}] $iterm]
  }
  set pin_x [lsort -real -index 0 $pin_x]
  foreach entry $pin_x { [lindex $entry 1] disconnect }
  set root_x [expr {([lindex $pin_x 0 0] + [lindex $pin_x 3 0]) / 2.0}]
  set west_x [expr {([lindex $pin_x 0 0] + [lindex $pin_x 1 0]) / 2.0}]
  set east_x [expr {([lindex $pin_x 2 0] + [lindex $pin_x 3 0]) / 2.0}]
  set root [clock_chain $input $start_x $start_y $root_x $y $root_stages $master ${name}_root]
  set west [clock_chain $root $root_x $y $west_x $y 4 $master ${name}_west]
  set east [clock_chain $root $root_x $y $east_x $y 4 $master ${name}_east]
  set leaves {}
  foreach index {0 1 2 3} branch [list $west $west $east $east] branch_x [list $west_x $west_x $east_x $east_x] {
    lassign [lindex $pin_x $index] x iterm
    set leaf [clock_chain $branch $branch_x $y $x $y 2 $master ${name}_leaf$index]
    $iterm connect $leaf
    lappend leaves $leaf
  }
  return $leaves
}

# sinks of the clock mux
set mux [$block findInst u_core_clock_mux/u_cell]
set root_net [[$mux findITerm X] getNet]
set partition_pins {}
set register_pins {}
set gate_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master_name [[[$iterm getInst] getMaster] getName]
  if {$master_name eq $::env(PARTITION)} {
    lappend partition_pins $iterm
  } elseif {$master_name eq "sg13g2_slgcp_1"} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 992 "core_clk reaches [llength $partition_pins] partition pins, not 4."
}
set pin_x {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] ok x y
  lappend pin_x [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
}
set pin_x [lsort -real -index 0 $pin_x]

# positions are read before the pins are disconnected
set register_xy {}
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] ok x y
  lappend register_xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $iterm disconnect
}
set gate_xy {}
foreach iterm $gate_pins {
  lassign [$iterm getAvgXY] ok x y
  lappend gate_xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $iterm disconnect
}

# core_clk trunk
# it runs two rows under the partitions, between the statistics memories
set partition_bottom [expr {[[[[lindex $pin_x 0 2] getInst] getBBox] yMin] / double($dbu)}]
set trunk_y [expr {$partition_bottom - 7.56}]
lassign [$mux getLocation] mux_x mux_y
set leaves [clock_h_tree $root_net [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}] \
  $partition_pins $trunk_y 2 $trunk_master core_clock]

# taps for the top's own registers and memories
# Each group hangs on a delay line from the leaf of the nearest partition pin,
# so that it is clocked with the partition's registers behind that pin. Column
# borders lie halfway between the pins. Registers in the channels get a tap of
# their own, and so does each memory, because the tree builder clocks a
# memory well ahead of the registers that share its tap.
set strip_top [expr {[[[[lindex $pin_x 0 2] getInst] getBBox] yMin] / double($dbu)}]
set groups [dict create]
foreach iterm $register_pins xy $register_xy {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set column 0
  while {$column < 3 && $x > ([lindex $pin_x $column 0] + [lindex $pin_x [expr {$column + 1}] 0]) / 2.0} {
    incr column
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set group [list memory [$inst getName] $column]
  } elseif {[lindex $xy 1] > $strip_top} {
    set group [list channel [expr {min($column, 2)}] [expr {min($column, 2)}]]
  } else {
    set group [list column $column $column]
  }
  dict lappend groups $group [list $iterm {*}$xy]
}

# delay lines
# A line ends on a net of its own, so that it can be built again with another
# count of stages while its loads stay.
set ::clock_lines [dict create]
proc ::delay_line {input x0 y0 x1 y1 stages name order} {
  set output [odb::dbNet_create [ord::get_db_block] ${name}_tap]
  $output setSigType CLOCK
  clock_chain $input $x0 $y0 $x1 $y1 $stages [[ord::get_db] findMaster sg13g2_buf_4] $name $order $output
  dict set ::clock_lines $name [dict create input $input start [list $x0 $y0] end [list $x1 $y1] \
    order $order stages $stages output $output]
  return $output
}

proc ::rebuild_line {name stages} {
  set block [ord::get_db_block]
  set line [dict get $::clock_lines $name]
  set old [dict get $line stages]
  for {set stage 1} {$stage <= $old} {incr stage} {
    odb::dbInst_destroy [$block findInst ${name}_$stage]
    if {$stage < $old} {
      odb::dbNet_destroy [$block findNet ${name}_out_$stage]
    }
  }
  lassign [dict get $line start] x0 y0
  lassign [dict get $line end] x1 y1
  clock_chain [dict get $line input] $x0 $y0 $x1 $y1 $stages [[ord::get_db] findMaster sg13g2_buf_4] \
    $name [dict get $line order] [dict get $line output]
  dict set ::clock_lines $name stages $stages
}

# partition's mean register arrival, from its slow view
proc ::port_clock_latency {clock} {
  set file [file join $::env(FLOW_PORT_VIEWS) $::env(PARTITION)_slow.clock]
  set channel [open $file]
  set latency ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq $clock} { set latency [lindex $line 1] }
  }
  close $channel
  if {![string is double -strict $latency]} {
    utl::error FLW 990 "$file gives no mean arrival of $clock."
  }
  return $latency
}

# core_clk taps
# Every tap's registers are to be clocked at the partition's mean register
# arrival behind the nearest partition pin. The first count takes a stage as
# 0.15 ns and a tap's own tree as 0.6 ns, and balance_clocks corrects both
# once the taps' trees are built.
# Balanced on placement estimates alone, the top's registers came 0.16 ns
# before the partitions' in flat timing at slow (3.250 against 3.408 ns, run
# top-16): routed, the tap trees read 0.06 ns faster and the trunk 0.03 ns
# slower, and the partition's registers 0.05 ns later than its view gives.
# The targets are set that much later.
# The gates' delay lines take an offset of their own. With the taps' 0.15 ns,
# the 21 gated nets of run top-19 were clocked 0.013 to 0.173 ns after the
# top's ungated registers at slow, +0.075 ns on average, while their lines
# had ended within -0.053 to +0.064 ns of their targets (+0.002 on average)
# on placement estimates: routed, a gate, its line and the tree below it read
# about 0.07 ns slower than estimated, against the taps' trees that read
# faster. The lines aim 0.075 ns earlier than the taps.
set ::core_clock_routed_offset 0.15
set ::core_clock_gate_routed_offset 0.075
set ::core_clock_groups [dict create]
set ::core_clock_taps {}
set core_latency [port_clock_latency core_clk]
set memory_index 0
foreach group [lsort [dict keys $groups]] {
  lassign $group kind key column
  set members [dict get $groups $group]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set count [llength $members]
  set tap_x [expr {$sum_x / $count}]
  set tap_y [expr {$sum_y / $count}]
  if {$kind eq "memory"} {
    set key $memory_index
    incr memory_index
    set box [[$block findInst [lindex $group 1]] getBBox]
    set tap_y [expr {[$box yMin] / double($dbu) - 8.0}]
  } elseif {$kind eq "column"} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$tap_x * $dbu > [$box xMin] && $tap_x * $dbu < [$box xMax] && $tap_y * $dbu > [$box yMin] && $tap_y * $dbu < [$box yMax]} {
        set tap_y [expr {[$box yMin] / double($dbu) - 10.0}]
      }
    }
  }
  set name $kind$key
  set tree [expr {$kind eq "memory" ? 0.0 : 0.6}]
  set stages [expr {max(1, round(($core_latency - $tree) / 0.15))}]
  set order [expr {$kind eq "memory" ? "y" : "x"}]
  set tap [delay_line [lindex $leaves $column] [lindex $pin_x $column 0] $trunk_y $tap_x $tap_y \
    $stages core_clock_$name $order]
  set sinks {}
  foreach member $members {
    [lindex $member 0] connect $tap
    lappend sinks [[lindex $member 0] getName]
  }
  dict set ::core_clock_groups core_clock_$name [dict create sinks $sinks port [[lindex $pin_x $column 2] getName]]
  if {$kind ne "memory"} {
    lappend ::core_clock_taps [$tap getName]
  }
  utl::info FLW 991 "core_clk $name: $count sinks on [$tap getName] after $stages delay stages"
}

# clock gates
# A gate on a tap would be clocked with that tap's registers and its bank
# 0.3 to 0.6 ns after them (CLK to GCLK and the tree below the gate). Each gate
# hangs on a delay line of its own from its column's trunk leaf instead, which
# balance_clocks sets from the mean arrival of the flip-flops behind the gate.
# The first count allows 0.3 ns for the gate and 0.6 ns for its tree. The
# lines of a column start from branch buffers at its trunk leaf, up to seven
# lines each, since the leaf itself would pass the kit's fanout limit of 8
# (core_clock_leaf1_2 drove 10 pins in the gating trial).
set ::core_clock_gates [dict create]
set gate_index 0
set column_lines [dict create]
set branch [dict create]
foreach iterm $gate_pins xy $gate_xy {
  lassign $xy gate_x gate_y
  set column 0
  while {$column < 3 && $gate_x > ([lindex $pin_x $column 0] + [lindex $pin_x [expr {$column + 1}] 0]) / 2.0} {
    incr column
  }
  set count [expr {[dict exists $column_lines $column] ? [dict get $column_lines $column] : 0}]
  if {$count % 7 == 0} {
    set branch_x [lindex $pin_x $column 0]
    dict set branch $column [clock_chain [lindex $leaves $column] $branch_x $trunk_y $branch_x $trunk_y 1 \
      $trunk_master core_clock_gates${column}_[expr {$count / 7}]]
  }
  dict set column_lines $column [expr {$count + 1}]
  set stages [expr {max(1, round(($core_latency - 1.0) / 0.15))}]
  set name core_clock_gate$gate_index
  set line [delay_line [dict get $branch $column] [lindex $pin_x $column 0] $trunk_y $gate_x $gate_y \
    $stages $name x]
  $iterm connect $line
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  dict set ::core_clock_gates $name [dict create gate [$gate getName] net [$gated_net getName] \
    port [[lindex $pin_x $column 2] getName]]
  lappend ::core_clock_taps [$gated_net getName]
  utl::info FLW 996 "core_clk gate [$gate getName]: [$gated_net getName] after $stages delay stages"
  incr gate_index
}

# scan_clk to the partitions and the clock muxes
# In shift the top's registers see scan_clk through the core_clk trunk, so the
# partition pins get a delay line ahead of their own h-tree, which
# balance_clocks sets so that the partitions' registers are clocked with the
# top's. The apb_clk mux gets a delay line too, because in shift its
# registers feed core registers on the same clock, and its own tree is
# shorter. Both first counts are those of release 1.2.
set scan_net [[$block findBTerm scan_clk] getNet]
set ::scan_clock_pins {}
set scan_mux_pin [$mux findITerm A1]
set apb_mux_pin [[$block findInst u_apb_clock_mux/u_cell] findITerm A1]
foreach iterm [$scan_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION)} {
    lappend ::scan_clock_pins $iterm
  }
}
if {[llength $::scan_clock_pins] != 4} {
  utl::error FLW 993 "scan_clk reaches [llength $::scan_clock_pins] partition pins, not 4."
}
set scan_pins $::scan_clock_pins
set ::scan_clock_pins [lmap iterm $scan_pins {$iterm getName}]
# it runs along the strip's south band, under the statistics memory at the west end
set scan_y 40.0
set edge_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 6.0}]
set bterm_box [[$block findBTerm scan_clk] getBBox]
set scan_start [clock_chain $scan_net $edge_x [expr {[$bterm_box yMin] / double($dbu)}] $edge_x $scan_y 1 \
  $trunk_master scan_clock_edge]
$scan_mux_pin disconnect
$scan_mux_pin connect [clock_chain $scan_start $edge_x $scan_y [expr {$mux_x / double($dbu)}] \
  [expr {$mux_y / double($dbu) + 8.0}] 8 $trunk_master scan_clock_mux]
set scan_delay [delay_line $scan_start $edge_x $scan_y [expr {$edge_x + 60.0}] $scan_y 5 scan_clock_delay x]
set scan_pin_x [lsort -real [lmap iterm $scan_pins {expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}}]]
set scan_leaves [clock_h_tree $scan_delay [expr {$edge_x + 60.0}] $scan_y $scan_pins $scan_y 8 $trunk_master scan_clock]

# lockup latches behind the partitions' chains
# Each latch holds the last bit of a partition's chain, so it is clocked from
# the leaf of the nearest partition's scan_clk pin, as that chain is.
set lockups 0
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1" || [[$iterm getMTerm] getName] ne "GATE_N"} continue
  set x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
  set nearest 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $scan_pin_x $index]) < abs($x - [lindex $scan_pin_x $nearest])} {
      set nearest $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $scan_leaves $nearest]
  incr lockups
}
utl::info FLW 995 "$lockups lockup latches moved to the partitions' scan_clk leaves."

# the apb_clk mux lies under the statistics memory, so its line runs below it
set ::apb_clock_sinks [lmap pin [all_registers -clock apb_clk -clock_pins] {get_full_name $pin}]
lassign [[$apb_mux_pin getInst] getLocation] apb_x apb_y
set apb_y [expr {$apb_y / double($dbu) + 16.0}]
$apb_mux_pin disconnect
$apb_mux_pin connect [delay_line $scan_net $edge_x $apb_y [expr {$edge_x + 120.0}] $apb_y 30 scan_clock_apb x]
utl::info FLW 994 "scan_clk: [llength $::apb_clock_sinks] apb_clk registers behind the apb_clk mux"

source $::env(FLOW_LIB_DIR)/gated_balance.tcl

# balancing once the taps' trees are built
# The flow's constraints leave test_mode free, so that core_clk and scan_clk
# reach the same pins through the clock muxes. Each is timed here with
# test_mode held, core_clk at 0 and scan_clk at 1, at the slow corner.

proc ::balance_line {name round arrival target} {
  set stages [dict get $::clock_lines $name stages]
  set line_start [mean_arrival ${name}_1/A]
  set line_end [mean_arrival ${name}_$stages/X]
  set stage_delay [expr {max(0.05, ($line_end - $line_start) / $stages)}]
  set wanted [expr {max(1, $stages + round(($target - $arrival) / $stage_delay))}]
  utl::info FLW 988 [format "%s round %d: %d stages of %.3f ns, mean arrival %.3f ns, target %.3f ns" \
    $name $round $stages $stage_delay $arrival $target]
  if {$wanted == $stages} {
    return 0
  }
  rebuild_line $name $wanted
  return 1
}

proc ::balance_clocks {rounds} {
  set core_latency [port_clock_latency core_clk]
  set scan_latency [port_clock_latency scan_clk]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set changed 0
    set_case_analysis 0 [get_ports test_mode]
    set top_sinks {}
    dict for {name group} $::core_clock_groups {
      set target [expr {[mean_arrival [dict get $group port]] + $core_latency + $::core_clock_routed_offset}]
      incr changed [balance_line $name $round [mean_arrival [dict get $group sinks]] $target]
      lappend top_sinks {*}[dict get $group sinks]
    }
    dict for {name gate} $::core_clock_gates {
      set target [expr {[mean_arrival [dict get $gate port]] + $core_latency + $::core_clock_gate_routed_offset}]
      set sinks [gated_sinks [[ord::get_db_block] findNet [dict get $gate net]]]
      if {[llength $sinks] == 0} {
        utl::error FLW 997 "No flip-flop is clocked behind [dict get $gate net]."
      }
      incr changed [balance_line $name $round [mean_arrival $sinks] $target]
      lappend top_sinks {*}$sinks
    }
    set_case_analysis 1 [get_ports test_mode]
    set top [mean_arrival $top_sinks]
    set partitions [expr {[mean_arrival $::scan_clock_pins] + $scan_latency}]
    incr changed [balance_line scan_clock_delay $round $partitions $top]
    incr changed [balance_line scan_clock_apb $round [mean_arrival $::apb_clock_sinks] $top]
    unset_case_analysis [get_ports test_mode]
    if {!$changed} break
    detailed_placement
  }
  estimate_parasitics -placement
  dict for {name line} $::clock_lines {
    utl::info FLW 987 "$name: [dict get $line stages] delay stages"
  }
}
