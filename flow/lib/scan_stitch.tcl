# scan chains stitched by location after global placement
#
# Where a hardened block's scan_in pin is on the scan_in[k] port's net, the
# block's pins stay as the RTL joins them, and this level's flops of chain k
# follow the block's scan_out pin, behind a lockup latch on the block's
# scan_clk pin, and then drive scan_out[k].

namespace eval scan {
  variable tree_of
  array set tree_of {}
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return "NULL"
}

proc scan::is_iterm {object} {
  string match *dbITerm $object
}

proc scan::is_buffer {inst} {
  string match -nocase {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc scan::input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  $iterm getNet
}

# the net behind any buffers that drive this one
proc scan::source_net {net} {
  while {1} {
    set driver [scan::driver $net]
    if {$driver eq "NULL" || ![scan::is_iterm $driver]} { return $net }
    set inst [$driver getInst]
    if {![scan::is_buffer $inst]} { return $net }
    set net [scan::input_net $inst A]
  }
}

# the net past a port's own buffer
proc scan::sink_net {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![scan::is_buffer $inst]} { return $net }
    set net [[$inst findITerm X] getNet]
  }
}

# the clock tree of a flop: its root behind buffers and clock gates
proc scan::clock_tree {net} {
  variable tree_of
  set start [$net getName]
  if {[info exists tree_of($start)]} { return $tree_of($start) }
  while {1} {
    set driver [scan::driver $net]
    if {$driver eq "NULL"} { set tree "undriven $start"; break }
    if {![scan::is_iterm $driver]} { set tree [$driver getName]; break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan::is_buffer $inst]} {
      set net [scan::input_net $inst A]
    } elseif {[string match {sg13g2_*lgcp_*} $master]} {
      set net [scan::input_net $inst CLK]
    } else {
      set tree [$inst getName]
      break
    }
  }
  set tree_of($start) $tree
  return $tree
}

# where a flop's reset comes from with test_mode high
proc scan::reset_source {net test_net} {
  while {1} {
    set driver [scan::driver $net]
    if {$driver eq "NULL"} { return "undriven [$net getName]" }
    if {![scan::is_iterm $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tiehi $master]} { return tied }
    if {[scan::is_buffer $inst]} {
      set net [scan::input_net $inst A]
    } elseif {[string match {sg13g2_mux2_*} $master]
              && [scan::source_net [scan::input_net $inst S]] eq $test_net} {
      set net [scan::input_net $inst A1]
    } else {
      return "logic [$inst getName] $master"
    }
  }
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::distance {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# flops {inst x y ...} in horizontal bands, each band run the other way, from
# the band and the end nearest the point given
proc scan::serpentine {flops x y} {
  if {[llength $flops] < 2} { return $flops }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($right - $left)) * max(1.0, double($top - $bottom))}]
  set band [expr {max(1, int(2.0 * sqrt($area / [llength $flops])))}]
  set upward [expr {abs($y - $bottom) <= abs($y - $top)}]
  set eastward [expr {abs($x - $left) <= abs($x - $right)}]
  set keyed {}
  foreach flop $flops {
    set row [expr {([lindex $flop 2] - $bottom) / $band}]
    if {!$upward} { set row [expr {($top - $bottom) / $band - $row}] }
    set along [lindex $flop 1]
    if {($row % 2 == 0) != $eastward} { set along [expr {-$along}] }
    lappend keyed [list $row $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# each synchroniser first stage goes just ahead of the nearest normal flop of
# its tree, so that it never ends a chain or feeds a lockup latch
proc scan::place_first_stages {normal first} {
  set claimed {}
  set before [dict create]
  foreach flop $first {
    lassign $flop inst x y
    set best -1
    set best_distance 0
    set index 0
    foreach candidate $normal {
      if {[lsearch -exact $claimed $index] < 0} {
        set d [scan::distance $x $y [lindex $candidate 1] [lindex $candidate 2]]
        if {$best < 0 || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
      }
      incr index
    }
    if {$best < 0} {
      utl::warn FLW 972 "[[lindex $flop 0] getName] has no normal flop of its tree to follow it."
      set best 0
    }
    lappend claimed $best
    dict lappend before $best $flop
  }
  set ordered {}
  set index 0
  foreach flop $normal {
    if {[dict exists $before $index]} { lappend ordered {*}[dict get $before $index] }
    lappend ordered $flop
    incr index
  }
  if {$normal eq {}} { return $first }
  return $ordered
}

proc scan::new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { utl::error FLW 973 "net $name exists already." }
  return $net
}

# a latch open while the source clock is low, its reset tied off
proc scan::add_lockup {block source net chain index {clock_net ""}} {
  set db [ord::get_db]
  lassign [$source getLocation] x y
  set name "scan_lockup${chain}_$index"
  set latch [scan::new_inst $block [$db findMaster sg13g2_dllrq_1] $name $x $y]
  set tie [scan::new_inst $block [$db findMaster sg13g2_tiehi] "${name}_tie" $x $y]
  set tie_net [scan::new_net $block "${name}_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $net
  if {$clock_net eq ""} { set clock_net [scan::input_net $source CLK] }
  [$latch findITerm GATE_N] connect $clock_net
  set output [scan::new_net $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

proc scan::new_inst {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { utl::error FLW 974 "instance $name exists already." }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_stage_pattern [expr {[info exists ::env(SCAN_FIRST_STAGE)] ? $::env(SCAN_FIRST_STAGE) : "*/stage1*"}]
set reset_port [expr {[info exists ::env(SCAN_RESET_PORT)] ? $::env(SCAN_RESET_PORT) : "core_rst_n"}]
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
} else {
  set report_file $::env(REPORTS_DIR)/scan_chains.rpt
}
foreach name {sg13g2_dllrq_1 sg13g2_tiehi sg13g2_buf_1} {
  if {[$db findMaster $name] eq "NULL"} { utl::error FLW 975 "$name is not in the libraries." }
}
set buffer_master [$db findMaster sg13g2_buf_1]

# control nets
set enable_port [$block findBTerm scan_en]
set test_port [$block findBTerm test_mode]
if {$enable_port eq "NULL" || $test_port eq "NULL"} {
  utl::error FLW 976 "scan_en or test_mode is not a port."
}
set enable_net [scan::sink_net [$enable_port getNet]]
set test_net [$test_port getNet]

# scan flops, their trees and resets
set flops {}
set sources [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set scd [$inst findITerm SCD]
  if {[$scd getNet] ne "NULL"} {
    utl::error FLW 977 "[$inst getName] is stitched already."
  }
  set clock_net [scan::input_net $inst CLK]
  if {$clock_net eq "NULL"} { utl::error FLW 978 "[$inst getName] has no clock." }
  set reset_net [scan::input_net $inst RESET_B]
  set source [expr {$reset_net eq "NULL" ? "none" : [scan::reset_source $reset_net $test_net]}]
  dict lappend sources $source [$inst getName]
  # kept: the flop holds its bit while only the reset port pulses in shift
  set kept [expr {$source eq "tied" || $source eq "none"
                  || ([$block findBTerm $source] ne "NULL" && $source ne $reset_port)}]
  lassign [scan::centre $inst] x y
  set first [string match $first_stage_pattern [$inst getName]]
  lappend flops [list $inst $x $y [scan::clock_tree $clock_net] $first $kept]
}

# chain ends and the blocks on them
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_REPORT)]} {
  set channel [open $::env(SCAN_BLOCK_REPORT)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set block_chains [lindex $line 2] $line
    }
  }
  close $channel
}
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 979 "scan_in\[$k\] or scan_out\[$k\] is not a port."
  }
  # a scan input that reaches nothing gets its port buffer here, since the
  # flow buffered the ports before the chains existed
  set port_net [$in_port getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] == 0} {
    if {$port_net eq "NULL"} {
      set port_net [scan::new_net $block "scan_in\[$k\]"]
      $in_port connect $port_net
    }
    set pin_box [$in_port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 4000)}]
    set buffer [scan::new_inst $block $buffer_master "scan_in_buffer$k" $x $y]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect [scan::new_net $block "scan_in_buffered$k"]
  }
  set in_net [scan::sink_net [$in_port getNet]]
  set out_net [scan::source_net [$out_port getNet]]
  set entry "NULL"
  foreach iterm [$in_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      set entry $iterm
    }
  }
  set out_driver [scan::driver $out_net]
  set block_length 0
  set block_line {}
  if {$entry ne "NULL"} {
    set block_inst [$entry getInst]
    set block_pin [[$entry getMTerm] getName]
    set out_pin [string map {scan_in scan_out} $block_pin]
    if {$out_driver eq "NULL" || ![scan::is_iterm $out_driver]
        || [$out_driver getInst] ne $block_inst || [[$out_driver getMTerm] getName] ne $out_pin} {
      utl::error FLW 980 "scan_out\[$k\] is not driven by [$block_inst getName] $out_pin."
    }
    if {![dict exists $block_chains $block_pin]} {
      utl::error FLW 981 "no chain of [[$block_inst getMaster] getName] starts at $block_pin (SCAN_BLOCK_REPORT)."
    }
    set block_line [dict get $block_chains $block_pin]
    set block_length [dict get [lrange $block_line 4 end] length]
    set position [lrange [$out_driver getAvgXY] 1 2]
  } else {
    if {$out_driver eq "NULL" || ![scan::is_iterm $out_driver]
        || [[[$out_driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
      utl::error FLW 982 "scan_out\[$k\] is not tied low, so it cannot take a chain."
    }
    set position [scan::centre $in_port]
  }
  lappend chains [dict create index $k in_net $in_net out_net $out_net entry $entry \
    block_length $block_length block_line $block_line x [lindex $position 0] y [lindex $position 1]]
}

# flops a chain, so that every chain has the same length within one
set total [llength $flops]
foreach chain $chains { incr total [dict get $chain block_length] }
set shares {}
set k 0
foreach chain $chains {
  set target [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
  lappend shares [expr {max(0, $target - [dict get $chain block_length])}]
  incr k
}
set spare [expr {[llength $flops] - [tcl::mathop::+ {*}$shares]}]
lset shares end [expr {[lindex $shares end] + $spare}]

# the order that is cut into chains: the trees one after another, largest
# first, at a level without blocks, and west to east where chains cross blocks
if {[dict get [lindex $chains 0] entry] ne "NULL"} {
  set order [lsort -integer -index 1 $flops]
  set chain_order [lsort -integer -index 1 [lmap chain $chains {list [dict get $chain index] [dict get $chain x]}]]
  set chain_order [lmap entry $chain_order {lindex $entry 0}]
} else {
  set trees [dict create]
  foreach flop $flops { dict lappend trees [lindex $flop 3] $flop }
  set sized [lsort -integer -decreasing -index 1 [lmap tree [dict keys $trees] {list $tree [llength [dict get $trees $tree]]}]]
  set x [dict get [lindex $chains 0] x]
  set y [dict get [lindex $chains 0] y]
  set order {}
  foreach entry $sized {
    set part [scan::serpentine [dict get $trees [lindex $entry 0]] $x $y]
    lappend order {*}$part
    lassign [lrange [lindex $part end] 1 2] x y
  }
  set chain_order {}
  for {set k 0} {$k < $chain_count} {incr k} { lappend chain_order $k }
}

# stitching
set lockup_count 0
set summary {}
set start 0
foreach k $chain_order {
  set chain [lindex $chains $k]
  set share [lindex $shares $k]
  set slice [lrange $order $start [expr {$start + $share - 1}]]
  incr start $share

  set trees [dict create]
  foreach flop $slice { dict lappend trees [lindex $flop 3] $flop }
  set sized [lsort -integer -decreasing -index 1 [lmap tree [dict keys $trees] {list $tree [llength [dict get $trees $tree]]}]]
  set x [dict get $chain x]
  set y [dict get $chain y]
  set ordered {}
  foreach entry $sized {
    set normal {}
    set first {}
    foreach flop [dict get $trees [lindex $entry 0]] {
      if {[lindex $flop 4]} { lappend first $flop } else { lappend normal $flop }
    }
    set part [scan::place_first_stages [scan::serpentine $normal $x $y] $first]
    lappend ordered {*}$part
    lassign [lrange [lindex $part end] 1 2] x y
  }

  set entry [dict get $chain entry]
  set net [dict get $chain in_net]
  set tree ""
  set previous "NULL"
  set lockups 0
  set kept ""
  if {$entry ne "NULL"} {
    set block_inst [$entry getInst]
    set block_name [$block_inst getName]
    set block_fields [lrange [dict get $chain block_line] 4 end]
    set first_name "$block_name/[dict get $block_fields first]"
    append kept [dict get $block_fields kept]
    set block_out [scan::driver [dict get $chain out_net]]
    if {[llength $ordered]} {
      $block_out disconnect
      set net [scan::new_net $block "scan_chain${k}_block"]
      $block_out connect $net
      set block_clock [scan::input_net $block_inst scan_clk]
      if {$block_clock eq "NULL"} { utl::error FLW 989 "$block_name has no scan_clk net." }
      set net [scan::add_lockup $block [lindex $ordered 0 0] $net $k $lockups $block_clock]
      incr lockups
    }
    set last "$block_name/[dict get $block_fields last]"
  } elseif {[llength $ordered]} {
    set first_name [[lindex $ordered 0 0] getName]
  }
  foreach flop $ordered {
    lassign $flop inst x y flop_tree
    if {$previous ne "NULL" && $flop_tree ne $tree} {
      set net [scan::add_lockup $block $previous $net $k $lockups]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [scan::new_net $block "scan_chain${k}_[string length $kept]"]
    }
    set net [$q getNet]
    set tree $flop_tree
    set previous $inst
    append kept [lindex $flop 5]
  }

  if {$previous ne "NULL"} {
    set out_net [dict get $chain out_net]
    if {$entry eq "NULL"} {
      odb::dbInst_destroy [[scan::driver $out_net] getInst]
    }
    set buffer [scan::new_inst $block $buffer_master "scan_out_buffer$k" {*}[$previous getLocation]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    set last [$previous getName]
  } elseif {$entry eq "NULL"} {
    utl::error FLW 983 "chain $k holds no flop."
  }
  incr lockup_count $lockups
  lappend summary [list chain $k scan_in\[$k\] scan_out\[$k\] length [string length $kept] \
    own [llength $ordered] lockups $lockups first $first_name last $last kept $kept]
}

# chain summary
set channel [open $report_file w]
puts $channel "design [$block getName]"
utl::info FLW 984 [format "%-6s %7s %5s %8s  %s" chain length own lockups "first ... last"]
foreach line $summary {
  set fields [lrange $line 4 end]
  utl::info FLW 985 [format "%-6s %7d %5d %8d  %s ... %s" [lindex $line 1] [dict get $fields length] \
    [dict get $fields own] [dict get $fields lockups] [dict get $fields first] [dict get $fields last]]
  puts $channel $line
}
utl::info FLW 986 "$total scan cells on $chain_count chains, [llength $flops] of this level, $lockup_count lockup latches."

# resets in shift
dict for {source names} $sources {
  set count [llength $names]
  puts $channel [list reset $source $count]
  if {[string match "logic *" $source] || [string match "undriven *" $source]} {
    utl::warn FLW 987 "$count flops reset through [lrange $source 1 end] in shift, not straight from a port: [lrange $names 0 3]"
  } elseif {$source eq "tied" || $source eq "none"} {
    utl::info FLW 988 "$count flops have no reset."
  } else {
    utl::info FLW 988 "$count flops reset in shift from $source."
  }
}
close $channel

global_connect
