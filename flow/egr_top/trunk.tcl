set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]

# a chain of buffers evenly spaced along an L from one point to another, the
# last on the end point, going first along x or first along y
proc ::clock_chain {input x0 y0 x1 y1 stages master name {order x}} {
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
    set net [odb::dbNet_create $block ${name}_out_$stage]
    $net setSigType CLOCK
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
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION)} {
    lappend partition_pins $iterm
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

# delay stages of each tap
# Set from the arrivals at the slow corner, so that every tap's registers come
# about 1.77 ns after the partition pins. A stage adds about 0.15 ns there, and
# the counts follow the partition's latency in its timing views.
set delay_stages {column0 6 column1 8 column2 8 column3 8 channel0 11 channel1 9 channel2 11 memory0 12 memory1 12}
set ::core_clock_taps {}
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
  set stages [dict get $delay_stages $name]
  set order [expr {$kind eq "memory" ? "y" : "x"}]
  set tap [clock_chain [lindex $leaves $column] [lindex $pin_x $column 0] $trunk_y $tap_x $tap_y \
    $stages $delay_master core_clock_$name $order]
  foreach member $members {
    [lindex $member 0] connect $tap
  }
  if {$kind ne "memory"} {
    lappend ::core_clock_taps [$tap getName]
  }
  utl::info FLW 991 "core_clk $name: $count sinks on [$tap getName] after $stages delay stages"
}

# scan_clk to the partitions and the clock muxes
# In shift the top's registers see scan_clk through the core_clk trunk, so the
# partition pins get a delay line ahead of their own h-tree, and the pins then
# lead the top's registers by about the partition's internal latency. The
# apb_clk mux gets a delay line too, because in shift its registers feed core
# registers on the same clock, and its own tree is 2.5 ns shorter.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_pins {}
set scan_mux_pin [$mux findITerm A1]
set apb_mux_pin [[$block findInst u_apb_clock_mux/u_cell] findITerm A1]
foreach iterm [$scan_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION)} {
    lappend scan_pins $iterm
  }
}
if {[llength $scan_pins] != 4} {
  utl::error FLW 993 "scan_clk reaches [llength $scan_pins] partition pins, not 4."
}
# it runs along the strip's south band, under the statistics memory at the west end
set scan_y 40.0
set scan_delay_stages 5
set apb_delay_stages 30
set edge_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 6.0}]
set bterm_box [[$block findBTerm scan_clk] getBBox]
set scan_start [clock_chain $scan_net $edge_x [expr {[$bterm_box yMin] / double($dbu)}] $edge_x $scan_y 1 \
  $trunk_master scan_clock_edge]
$scan_mux_pin disconnect
$scan_mux_pin connect [clock_chain $scan_start $edge_x $scan_y [expr {$mux_x / double($dbu)}] \
  [expr {$mux_y / double($dbu) + 8.0}] 8 $trunk_master scan_clock_mux]
set scan_delay [clock_chain $scan_start $edge_x $scan_y [expr {$edge_x + 60.0}] $scan_y \
  $scan_delay_stages $delay_master scan_clock_delay]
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
lassign [[$apb_mux_pin getInst] getLocation] apb_x apb_y
set apb_y [expr {$apb_y / double($dbu) + 16.0}]
$apb_mux_pin disconnect
$apb_mux_pin connect [clock_chain $scan_net $edge_x $apb_y [expr {$edge_x + 120.0}] $apb_y \
  $apb_delay_stages $delay_master scan_clock_apb]
utl::info FLW 994 "scan_clk: partition pins after $scan_delay_stages delay stages, apb_clk mux after $apb_delay_stages"
