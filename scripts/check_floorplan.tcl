# FLOORPLAN_LEVEL=egr_port FLOORPLAN_CONFIG=flow/egr_port/config.mk FLOORPLAN_DB=placed.odb \
#   openroad -no_init -exit scripts/check_floorplan.tcl
# egr_top reads FLOORPLAN_NETLIST, its synthesized netlist, in place of a database.

set level $::env(FLOORPLAN_LEVEL)
set config $::env(FLOORPLAN_CONFIG)
set pending_file [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : "signoff/pending"}]
set results {}

proc result {key passed figure {reason ""}} {
  lappend ::results [list "floorplan.$::level.$key" $passed $figure $reason]
}

proc within {value low high} {
  expr {$value >= $low && $value <= $high}
}

# flow settings, as make resolves them
proc setting_of {config name} {
  set output [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file normalize $config] print-$name]
  if {![regexp "^$name: ?(.*)$" [lindex [split [string trim $output] "\n"] end] -> value]} {
    error "cannot read the flow setting $name from $config"
  }
  return [string trim $value]
}

proc setting {name} {
  if {![info exists ::settings($name)]} {
    set ::settings($name) [setting_of $::config $name]
  }
  return $::settings($name)
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc box_area {box} {
  lassign $box left bottom right top
  expr {($right - $left) * ($top - $bottom)}
}

proc overlaps {first second} {
  lassign $first a_left a_bottom a_right a_top
  lassign $second b_left b_bottom b_right b_top
  expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}
}

proc grow {box x y} {
  lassign $box left bottom right top
  list [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right + $x}] [expr {$top + $y}]
}

# cells that the estimates count: logic and ties, not taps, fill or macros
proc logic_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_insts {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# the flop after a net along a scan chain, through buffers; "" at the chain's end port
proc next_on_chain {net end_port} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end_port} { return "" }
    }
    set buffer_output "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set buffer_output [[[$iterm getInst] findITerm X] getNet]
      }
      # lockup latches pass the chain on from D to Q
      if {[$master getName] eq "sg13g2_dllrq_1" && [[$iterm getMTerm] getName] eq "D"} {
        set buffer_output [[[$iterm getInst] findITerm Q] getNet]
      }
    }
    set net $buffer_output
  }
  return "NULL"
}

# chains from scan_in[k] to scan_out[k]: {lengths flops_on_chains broken}
proc trace_chains {block count} {
  set lengths {}
  set broken {}
  set on_chain 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    set length 0
    set flop [next_on_chain [$start getNet] "scan_out\[$chain\]"]
    while {$flop ne "" && $flop ne "NULL" && $length <= 100000} {
      incr length
      set output [$flop findITerm Q]
      set flop [next_on_chain [expr {$output eq "NULL" ? "NULL" : [$output getNet]}] "scan_out\[$chain\]"]
    }
    if {$flop eq "NULL"} {
      lappend broken "chain $chain open after $length flops"
    }
    lappend lengths $length
    incr on_chain $length
  }
  list $lengths $on_chain $broken
}

# flip-flops, not clock gates or lockup latches
proc flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr count }
  }
  return $count
}

# the layers that a block's special wires use
proc special_layers {block} {
  set layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set name [[$wire getTechLayer] getName]
        if {[lsearch -exact $layers $name] < 0} { lappend layers $name }
      }
    }
  }
  return $layers
}

proc routing_level {tech name} {
  [$tech findLayer $name] getRoutingLevel
}

proc check_scan {block chains} {
  set flops [flop_count $block]
  set scan_flops [scan_flop_count $block]
  lassign [trace_chains $block $chains] lengths on_chain broken
  set figure "chains [join $lengths /] flops $on_chain of $flops ($scan_flops scan)"
  if {$broken ne {}} {
    result scan_chains 0 $figure "not stitched: [join $broken {, }]"
  } elseif {$on_chain != $flops} {
    result scan_chains 0 $figure "[expr {$flops - $on_chain}] flip-flops are on no chain"
  } else {
    result scan_chains 1 $figure
  }
}

# partition
proc check_port {} {
  read_db $::env(FLOORPLAN_DB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [box_microns [$block getDieArea]]
  set core [box_microns [$block getCoreArea]]
  lassign $die die_left die_bottom die_right die_top

  # outline: a column of about 1,100 by 860 um
  set width [expr {$die_right - $die_left}]
  set height [expr {$die_top - $die_bottom}]
  result outline [expr {[within $width 1078 1122] && [within $height 843 877]}] \
    [format "%.2f x %.2f um" $width $height] "the column is about 1,100 by 860 um"

  # utilization: about 59% of the outline, and about 50% in the logic regions
  set cells [logic_area $block]
  set macro_area 0.0
  set keepout_area 0.0
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  foreach macro [macro_insts $block] {
    set box [box_microns [$macro getBBox]]
    set macro_area [expr {$macro_area + [box_area $box]}]
    set keepout_area [expr {$keepout_area + [box_area [grow $box $halo_x $halo_y]]}]
  }
  set utilization [expr {100.0 * ($cells + $macro_area) / [box_area $core]}]
  result utilization [within $utilization 55.0 63.0] [format "%.1f%%" $utilization] "the partition starts at about 59%"
  set density [expr {100.0 * $cells / ([box_area $core] - $keepout_area)}]
  result logic_density [within $density 45.0 55.0] [format "%.1f%%" $density] "the logic regions start at about 50%"

  # keep-outs: a halo round each macro with no row in it, and once the cells
  # are legal (FLOORPLAN_STAGE=detail) no cell on a macro
  set legal [expr {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) eq "detail"}]
  set intruders {}
  if {$halo_x <= 0 || $halo_y <= 0} {
    lappend intruders "no halo set"
  }
  foreach macro [macro_insts $block] {
    set body [box_microns [$macro getBBox]]
    set keepout [grow $body $halo_x $halo_y]
    foreach row [$block getRows] {
      if {[overlaps [box_microns [$row getBBox]] $keepout]} {
        lappend intruders "row [$row getName] at [$macro getName]"
      }
    }
    if {!$legal} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      if {[overlaps [box_microns [$inst getBBox]] $body]} {
        lappend intruders "cell [$inst getName] on [$macro getName]"
      }
    }
  }
  if {!$legal} {
    puts "not judged: cells on macros, before detailed placement"
  }
  result keepouts [expr {$intruders eq {}}] "halo $halo_x x $halo_y um" [join [lrange $intruders 0 4] {, }]

  # memories: pins down, the fragment buffer above the logic band and the
  # queue memory above the queue band
  set frag {}
  set queue {}
  set wrong {}
  foreach macro [macro_insts $block] {
    set master [[$macro getMaster] getName]
    if {[$macro getOrient] ne "R0"} { lappend wrong "[$macro getName] is [$macro getOrient]" }
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { lappend frag [box_microns [$macro getBBox]] }
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} { lappend queue [box_microns [$macro getBBox]] }
  }
  if {[llength $frag] != 1 || [llength $queue] != 1} {
    result macros 0 "[llength $frag] fragment and [llength $queue] queue memories" "one of each"
  } else {
    lassign [lindex $frag 0] - frag_bottom - frag_top
    lassign [lindex $queue 0] - queue_bottom - queue_top
    set logic_band [expr {$frag_bottom - [lindex $core 1]}]
    set queue_band [expr {$queue_bottom - $frag_top}]
    if {$logic_band < 304.0} { lappend wrong "logic band under the fragment buffer is under 320 um" }
    if {$queue_band < 104.5} { lappend wrong "queue band under the queue memory is under 110 um" }
    result macros [expr {$wrong eq {}}] [format "logic band %.1f um, queue band %.1f um" $logic_band $queue_band] [join $wrong {, }]
  }

  # pins: the top-facing ones on the east 350 um of the south edge, the lane's on the north edge
  set misplaced {}
  set north_names {gmii_* tx_clk tx_clk_valid}
  set south_count 0
  set north_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set north 0
    foreach pattern $north_names {
      if {[string match $pattern $name]} { set north 1 }
    }
    set pins [$bterm getBPins]
    if {$pins eq {}} {
      lappend misplaced "$name has no pin"
      continue
    }
    foreach bpin $pins {
      lassign [box_microns [$bpin getBBox]] left bottom right top
      if {$north} {
        incr north_count
        if {abs($top - $die_top) > 0.01} { lappend misplaced "$name is off the north edge" }
      } else {
        incr south_count
        if {abs($bottom - $die_bottom) > 0.01} {
          lappend misplaced "$name is off the south edge"
        } elseif {$left < $die_right - 350.0} {
          lappend misplaced "$name is west of the east 350 um"
        }
      }
    }
  }
  result pins [expr {$misplaced eq {}}] "$south_count south, $north_count north" [join [lrange $misplaced 0 4] {, }]

  # layers: signals up to Metal5, the grid on Metal5 and TopMetal1
  set top_layer [setting MAX_ROUTING_LAYER]
  set layers [special_layers $block]
  set faults {}
  if {$top_layer ne "Metal5"} { lappend faults "MAX_ROUTING_LAYER is $top_layer" }
  foreach layer $layers {
    if {[routing_level $tech $layer] > [routing_level $tech TopMetal1]} { lappend faults "supply wires on $layer" }
  }
  foreach layer {Metal5 TopMetal1} {
    if {[lsearch -exact $layers $layer] < 0} { lappend faults "no supply straps on $layer" }
  }
  result layers [expr {$faults eq {}}] "signals to $top_layer, supplies on [join $layers /]" [join $faults {, }]

  # scan: two chains, each from scan_in[k] to scan_out[k], holding every flop
  set chains [setting SCAN_CHAINS]
  if {$chains != 2} {
    result scan_setting 0 "SCAN_CHAINS $chains" "the top passes two chains to each partition"
  } else {
    result scan_setting 1 "SCAN_CHAINS $chains"
  }
  check_scan $block 2
}

# top: settings and the synthesized netlist
proc check_top {} {
  lassign [setting DIE_AREA] die_left die_bottom die_right die_top
  lassign [setting CORE_AREA] core_left core_bottom core_right core_top
  set width [expr {$die_right - $die_left}]
  set height [expr {$die_top - $die_bottom}]
  set aspect [expr {$width / $height}]
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) / 1e6}]
  result outline [expr {[within $aspect 3.8 4.2] && [within $core_area 4.85 5.35]}] \
    [format "%.2f x %.2f um, %.2f to 1, core %.2f mm2" $width $height $aspect $core_area] \
    "the outline is about 4 to 1 with a core of about 5.1 mm2"

  set top_layer [setting MAX_ROUTING_LAYER]
  result layers [expr {$top_layer eq "TopMetal1"}] "signals to $top_layer" "the top routes up to TopMetal1"

  set chains [setting SCAN_CHAINS]
  result scan_setting [expr {$chains == 8}] "SCAN_CHAINS $chains" "eight chains, two through each partition"

  # own regions: the core less the four partition outlines, at about 30%
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_verilog $::env(FLOORPLAN_NETLIST)
  link_design egr_top
  set block [ord::get_db_block]
  set cells [logic_area $block]
  set memories 0.0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "egr_port"} {
      incr partitions
    } else {
      set memories [expr {$memories + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  lassign [setting_of flow/egr_port/config.mk DIE_AREA] - - port_width port_height
  set own [expr {$core_area * 1e6 - $partitions * $port_width * $port_height}]
  set utilization [expr {100.0 * ($cells + $memories) / $own}]
  result utilization [expr {$partitions == 4 && [within $utilization 26.0 34.0]}] \
    [format "%.1f%% of %.2f mm2 beside %d partitions" $utilization [expr {$own / 1e6}] $partitions] \
    "the top's own regions start at about 30%"
  puts "not judged: the placed top (pins, partition and memory places, channels), which this run was not given"
}

if {$level eq "egr_port"} {
  check_port
} elseif {$level eq "egr_top"} {
  check_top
} else {
  error "unknown level $level"
}

# pending rows of the project's own keys
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(floorplan\.\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

set failed 0
foreach item $results {
  lassign $item key passed figure reason
  set listed ""
  dict for {pattern note} $pending {
    if {[string match $pattern $key]} { set listed $note }
  }
  if {$passed && $listed ne ""} {
    puts "FAIL $key $figure: passes, so its pending row must go"
    incr failed
  } elseif {$passed} {
    puts "PASS $key $figure"
  } elseif {$listed ne ""} {
    puts "PENDING $key $figure: $reason ($listed)"
  } else {
    puts "FAIL $key $figure: $reason"
    incr failed
  }
}
dict for {pattern note} $pending {
  if {[string match "floorplan.$level.*" $pattern] && [lsearch -glob -index 0 $results $pattern] < 0} {
    puts "FAIL $pattern: pending row matches no item"
    incr failed
  }
}
if {$failed} {
  puts "floorplan check of $level: $failed failed"
  exit 1
}
puts "floorplan check of $level: passed"
