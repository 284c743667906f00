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

# the stage of the database: global and detail are the start of placement
proc stage {} {
  expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "global"}
}

proc start_stage {} {
  expr {[stage] in {global detail}}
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

# the flop after a net along a scan chain, through buffers and lockup
# latches, nearest first since repair buffers can split a flop's output;
# "" at the chain's end port
proc next_on_chain {net end_port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end_port} { return "" }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
      if {[$master getName] eq "sg13g2_dllrq_1" && [[$iterm getMTerm] getName] eq "D"} {
        lappend queue [[[$iterm getInst] findITerm Q] getNet]
      }
    }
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

# the kit's LEF gives its tie cells the plain CORE class
proc tie_master {master} {
  expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match sg13g2_tie* [$master getName]]}
}

# a net driven by a tie cell
proc tied_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [tie_master [[$iterm getInst] getMaster]]} {
      return 1
    }
  }
  return 0
}

# the tie cell that drives a net, or NULL
proc tie_driver {net} {
  if {$net eq "NULL"} { return "NULL" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [tie_master [[$iterm getInst] getMaster]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# a spare flip-flop has its clock tied
proc spare_flop {inst} {
  set clock [$inst findITerm CLK]
  expr {$clock ne "NULL" && [tied_net [$clock getNet]]}
}

# flip-flops in use, not spares, clock gates or lockup latches
proc flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![spare_flop $inst]} { incr count }
  }
  return $count
}

# spares that a metal-only ECO uses, by the instance names in its script
# (FLOORPLAN_SPARES_USED), comment lines left out
proc used_spares {} {
  if {![info exists ::env(FLOORPLAN_SPARES_USED)] || $::env(FLOORPLAN_SPARES_USED) eq ""} {
    return {}
  }
  set path $::env(FLOORPLAN_SPARES_USED)
  if {![file isfile $path]} {
    error "the ECO script $path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*#} $line]} continue
    lappend names {*}[regexp -all -inline {\mspare_[a-z0-9]+_[a-z0-9]+_[0-9]+\M} $line]
  }
  set names [lsort -unique $names]
  if {$names eq {}} {
    error "the ECO script $path names no spare cell"
  }
  puts "spare names in the ECO script $path: [join $names {, }]"
  return $names
}

# a spare that the ECO uses drives a load and has no open input, and not
# every input is still tied
proc check_used_spare {inst} {
  set faults {}
  set inputs 0
  set tied 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      incr inputs
      if {[$iterm getNet] eq "NULL"} {
        lappend faults "$pin is open"
      } elseif {[tied_net [$iterm getNet]]} {
        incr tied
      }
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      incr loads
    }
  }
  if {$inputs && $tied == $inputs} {
    lappend faults "[$inst getName] is used by the ECO but every input is tied"
  }
  if {!$loads} {
    lappend faults "[$inst getName] is used by the ECO but drives no load"
  }
  return $faults
}

# the pins of a net other than its driver: inputs and ports
proc net_sinks {net driver} {
  if {$net eq "NULL"} { return {} }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [$bterm getName]
  }
  return $sinks
}

# spare clusters: the clusters that the flow's settings name, each with its
# cells, every output open, and all but the flip-flops dont_touch, at 1 to 2%
# of the level's cells, the tie cells counted among the cells but not as
# spares. Every input is tied by a spare tie cell whose net reaches that input
# alone, so that a metal change frees any input by removing its net whole.
# A flip-flop's SET_B is tied high and every other input low, which holds it
# in reset with its clock stopped. The spares that an ECO uses are held to
# check_used_spare instead, and their freed tie cells may drive nothing.
proc check_spares {block} {
  set expected [dict keys [setting SPARE_CLUSTERS]]
  set high_pins {SET_B}
  set clusters [dict create]
  set faults {}
  set cells 0
  set spares 0
  set ties 0
  if {[catch {used_spares} used]} {
    result spares 0 "no spares read" $used
    return
  }
  set found_used {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr cells }
    if {![regexp {^spare_([a-z0-9]+)_(\S+)$} [$inst getName] -> cluster part]} continue
    dict incr clusters $cluster
    set name [$inst getName]

    # tie cells: one net each, with one sink
    if {[tie_master $master]} {
      incr ties
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      set sinks [net_sinks $net $output]
      set owner ""
      regexp {^(spare_[a-z0-9]+_[a-z0-9]+_[0-9]+)_} $name -> owner
      if {[llength $sinks] == 0 && $owner ni $used} {
        lappend faults "$name drives no input"
      } elseif {[llength $sinks] > 1} {
        lappend faults "tie net [$net getName] reaches [llength $sinks] pins ([join $sinks {, }])"
      } elseif {[llength $sinks] == 1 && ![regexp {^spare_[^/]*/} [lindex $sinks 0]]} {
        lappend faults "tie net [$net getName] reaches [lindex $sinks 0], which is no spare"
      }
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        lappend faults "tie net [$net getName] is not dont_touch"
      }
      continue
    }

    incr spares
    if {$name in $used} {
      lappend found_used $name
      lappend faults {*}[check_used_spare $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set tie [tie_driver [$iterm getNet]]
        if {$tie eq "NULL"} {
          lappend faults "$name/$pin is not tied"
        } elseif {![string match spare_* [$tie getName]]} {
          lappend faults "$name/$pin is tied by [$tie getName], which is no spare tie cell"
        } elseif {[[$tie getMaster] getName] eq "sg13g2_tiehi" && $pin ni $high_pins} {
          lappend faults "$name/$pin is tied high"
        } elseif {[[$tie getMaster] getName] eq "sg13g2_tielo" && $pin in $high_pins} {
          lappend faults "$name/$pin is tied low"
        }
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        lappend faults "$name/$pin drives a load"
      }
    }
    # a dont_touch flip-flop stops the clock tree builder
    if {[$master isSequential] && [$inst isDoNotTouch]} {
      lappend faults "$name is a dont_touch flip-flop"
    } elseif {![$master isSequential] && ![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
  }
  # a name that is a net, not a cell, is a cluster's tie net
  foreach name $used {
    if {$name in $found_used} continue
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] ne "NULL"} {
      puts "$name in the ECO script is a net, not a spare cell"
      continue
    }
    lappend faults "$name, which the ECO uses, is not a spare here"
  }
  foreach name $expected {
    if {![dict exists $clusters $name]} { lappend faults "no cluster $name" }
  }
  dict for {name count} $clusters {
    if {$name ni $expected} { lappend faults "cluster $name is not in the settings" }
  }
  set share [expr {$cells ? 100.0 * $spares / $cells : 0.0}]
  if {![within $share 1.0 2.0]} {
    lappend faults [format "spare cells are %.2f%% of the cells, not 1 to 2%%" $share]
  }
  set figure [format "%d clusters, %d spare cells (%.2f%%) and %d tie cells of %d cells" \
    [dict size $clusters] $spares $share $ties $cells]
  if {$used ne {}} {
    append figure ", [llength $found_used] used by the ECO"
  }
  set reason [join [lrange $faults 0 9] {, }]
  if {[llength $faults] > 10} {
    append reason ", and [expr {[llength $faults] - 10}] more"
  }
  result spares [expr {$faults eq {}}] $figure $reason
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

# supply straps of a net on a layer: shapes longer than half the core
proc strap_boxes {block net layer} {
  set core [box_microns [$block getCoreArea]]
  set half [expr {min([lindex $core 2] - [lindex $core 0], [lindex $core 3] - [lindex $core 1]) / 2.0}]
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      set box [box_microns $wire]
      lassign $box left bottom right top
      if {max($right - $left, $top - $bottom) > $half} { lappend boxes $box }
    }
  }
  return $boxes
}

# the partition's mesh: Metal5 straps across the core along rows and
# TopMetal1 straps up it, each net at most 40 um apart, and the share of
# Metal5 tracks that the straps take
proc check_grid {block} {
  set tech [[ord::get_db] getTech]
  lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
  set faults {}
  set counts {}
  set widest 0.0
  set m5_boxes {}
  foreach layer {Metal5 TopMetal1} axis {y x} {
    foreach net {VDD VSS} {
      set boxes [strap_boxes $block $net $layer]
      lappend counts "$layer $net [llength $boxes]"
      if {$boxes eq {}} {
        lappend faults "no $layer straps of $net"
        continue
      }
      if {$layer eq "Metal5"} { lappend m5_boxes {*}$boxes }
      set centres {}
      foreach box $boxes {
        lassign $box left bottom right top
        if {$axis eq "y"} {
          lappend centres [expr {($bottom + $top) / 2.0}]
          if {$right - $left < 0.95 * ($core_right - $core_left)} {
            lappend faults [format "a %s %s strap at y %.2f spans %.1f um" $layer $net [expr {($bottom + $top) / 2.0}] [expr {$right - $left}]]
          }
        } else {
          lappend centres [expr {($left + $right) / 2.0}]
        }
      }
      set centres [lsort -real $centres]
      set low [expr {$axis eq "y" ? $core_bottom : $core_left}]
      set high [expr {$axis eq "y" ? $core_top : $core_right}]
      set previous $low
      set gap 0.0
      foreach centre [concat $centres $high] {
        set gap [expr {max($gap, $centre - $previous)}]
        set previous $centre
      }
      set widest [expr {max($widest, $gap)}]
      if {$gap > 40.0} {
        lappend faults [format "%s %s straps leave %.1f um" $layer $net $gap]
      }
    }
  }

  # tracks under the straps, with the wide-metal spacing and half a wire
  set layer [$tech findLayer Metal5]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  foreach y [$grid getGridY] {
    lappend tracks [microns $y]
  }
  set blocked 0
  foreach y $tracks {
    foreach box $m5_boxes {
      lassign $box left bottom right top
      set spacing [microns [$layer getSpacing [expr {round(($top - $bottom) * 1000)}] [expr {round(($right - $left) * 1000)}]]]
      set reach [expr {$spacing + [microns [$layer getWidth]] / 2.0}]
      if {$y > $bottom - $reach && $y < $top + $reach} {
        incr blocked
        break
      }
    }
  }
  set share [expr {[llength $tracks] ? 100.0 * $blocked / [llength $tracks] : 100.0}]
  result grid [expr {$faults eq {}}] \
    [format "%s, widest gap %.1f um, %d of %d Metal5 tracks under straps (%.1f%%)" \
      [join $counts {, }] $widest $blocked [llength $tracks] $share] [join [lrange $faults 0 4] {, }]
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

  # outline: a column of 1,043.52 by 820.26 um
  set width [expr {$die_right - $die_left}]
  set height [expr {$die_top - $die_bottom}]
  result outline [expr {[within $width 1033 1054] && [within $height 812 829]}] \
    [format "%.2f x %.2f um" $width $height] "the column is 1,043.52 by 820.26 um"

  # utilization: about 59% of the core at the start, and about 45% in the
  # logic regions; after routing the figures are measured, not judged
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
  set density [expr {100.0 * $cells / ([box_area $core] - $keepout_area)}]
  if {[start_stage]} {
    result utilization [within $utilization 55.4 63.4] [format "%.1f%%" $utilization] "the partition starts at about 59.4%"
    result logic_density [within $density 40.0 50.0] [format "%.1f%%" $density] "the logic regions start at about 45%"
  } else {
    puts [format "measured utilization %.1f%%, logic density %.1f%% at stage %s, not judged against the start" \
      $utilization $density [stage]]
  }

  # keep-outs: a halo round each macro with no row in it, and once the cells
  # are legal (FLOORPLAN_STAGE=detail) no cell on a macro
  set legal [expr {[stage] ne "global"}]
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

  # memories: the fragment buffer in the south-west corner facing up, the
  # queue memory in the north-west corner facing down, and the logic band
  # between them
  set frag {}
  set queue {}
  set wrong {}
  foreach macro [macro_insts $block] {
    set master [[$macro getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      lappend frag [box_microns [$macro getBBox]]
      if {[$macro getOrient] ne "MX"} { lappend wrong "[$macro getName] is [$macro getOrient], not MX" }
    }
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      lappend queue [box_microns [$macro getBBox]]
      if {[$macro getOrient] ne "R0"} { lappend wrong "[$macro getName] is [$macro getOrient], not R0" }
    }
  }
  if {[llength $frag] != 1 || [llength $queue] != 1} {
    result macros 0 "[llength $frag] fragment and [llength $queue] queue memories" "one of each"
  } else {
    lassign [lindex $frag 0] frag_left frag_bottom frag_right frag_top
    lassign [lindex $queue 0] queue_left queue_bottom queue_right queue_top
    lassign $core core_left core_bottom core_right core_top
    if {abs($frag_left - $core_left) > 0.01 || abs($frag_bottom - $core_bottom) > 0.01} {
      lappend wrong "the fragment buffer is not in the south-west corner"
    }
    if {abs($queue_left - $core_left) > 0.01 || $core_top - $queue_top > 3.78} {
      lappend wrong "the queue memory is not in the north-west corner"
    }
    set logic_band [expr {$queue_bottom - $frag_top}]
    set east_column [expr {$core_right - max($frag_right, $queue_right)}]
    if {$logic_band < 420.0} { lappend wrong "the logic band between the memories is under 420 um" }
    if {$east_column < 320.0} { lappend wrong "the east column is under 320 um" }
    result macros [expr {$wrong eq {}}] [format "logic band %.1f um, east column %.1f um" $logic_band $east_column] [join $wrong {, }]
  }

  # pins: the top-facing ones on the east 320 um of the south edge, the lane's on the north edge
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
        } elseif {$left < $die_right - 320.0} {
          lappend misplaced "$name is west of the east 320 um"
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
  check_grid $block

  # scan: two chains, each from scan_in[k] to scan_out[k], holding every flop
  set chains [setting SCAN_CHAINS]
  if {$chains != 2} {
    result scan_setting 0 "SCAN_CHAINS $chains" "the top passes two chains to each partition"
  } else {
    result scan_setting 1 "SCAN_CHAINS $chains"
  }
  check_scan $block 2
  check_spares $block
}

# top: settings, and the synthesized netlist or the placed database
proc check_top {} {
  lassign [setting DIE_AREA] die_left die_bottom die_right die_top
  lassign [setting CORE_AREA] core_left core_bottom core_right core_top
  set width [expr {$die_right - $die_left}]
  set height [expr {$die_top - $die_bottom}]
  set aspect [expr {$width / $height}]
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) / 1e6}]
  result outline [expr {[within $aspect 3.8 4.2] && [within $core_area 4.50 4.60]}] \
    [format "%.2f x %.2f um, %.2f to 1, core %.3f mm2" $width $height $aspect $core_area] \
    "the outline is about 4 to 1 with a core of about 4.545 mm2"

  set top_layer [setting MAX_ROUTING_LAYER]
  result layers [expr {$top_layer eq "TopMetal1"}] "signals to $top_layer" "the top routes up to TopMetal1"

  set chains [setting SCAN_CHAINS]
  result scan_setting [expr {$chains == 8}] "SCAN_CHAINS $chains" "eight chains, two through each partition"

  if {[info exists ::env(FLOORPLAN_DB)]} {
    read_db $::env(FLOORPLAN_DB)
  } else {
    foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
      read_lef $lef
    }
    read_verilog $::env(FLOORPLAN_NETLIST)
    link_design egr_top
  }
  set block [ord::get_db_block]

  # own regions: the core less the four partition outlines, at about 32.8%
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
  set figure [format "%.1f%% of %.3f mm2 beside %d partitions" $utilization [expr {$own / 1e6}] $partitions]
  if {[info exists ::env(FLOORPLAN_DB)] && ![start_stage]} {
    puts "measured utilization $figure at stage [stage], not judged against the start"
  } elseif {[info exists ::env(FLOORPLAN_DB)]} {
    result utilization [expr {$partitions == 4 && [within $utilization 28.8 36.8]}] $figure \
      "the top's own regions start at about 32.8% at placement"
  } else {
    result utilization [expr {$partitions == 4 && [within $utilization 24.5 32.5]}] $figure \
      "the top's own regions hold about 28.5% at synthesis, before the repairs' buffers"
  }
  if {![info exists ::env(FLOORPLAN_DB)]} {
    puts "not judged: the placed top (pins, partition and memory places, channels, keep-outs, chains), which this run was not given"
    return
  }
  check_top_placed $block
}

# the placed top: partitions, memories, channels, pins, keep-outs and chains
proc check_top_placed {block} {
  set core [box_microns [$block getCoreArea]]
  set die [box_microns [$block getDieArea]]
  lassign $core core_left core_bottom core_right core_top

  # partitions: four columns west to east on the south strip, ports 2 and 3
  # mirrored, with channels of at most 30 um
  set columns {}
  foreach inst [macro_insts $block] {
    if {[[$inst getMaster] getName] eq "egr_port"} {
      lappend columns [list [$inst getName] {*}[box_microns [$inst getBBox]] [$inst getOrient]]
    }
  }
  set columns [lsort -real -index 1 $columns]
  set wrong {}
  set channels {}
  set index 0
  foreach column $columns {
    lassign $column name left bottom right top orient
    if {$name ne "u_port$index"} { lappend wrong "$name is column $index" }
    set expected [expr {$index < 2 ? "R0" : "MY"}]
    if {$orient ne $expected} { lappend wrong "$name is $orient, not $expected" }
    if {abs($bottom - [lindex $columns 0 2]) > 0.01} { lappend wrong "$name is not level with u_port0" }
    if {$index > 0} {
      lappend channels [format "%.2f" [expr {$left - [lindex $columns [expr {$index - 1}] 3]}]]
    }
    incr index
  }
  if {[llength $columns] != 4} { lappend wrong "[llength $columns] partitions" }
  foreach channel $channels {
    if {$channel > 30.0 || $channel < 0.0} { lappend wrong "a channel of $channel um" }
  }
  if {[llength $columns] == 4} {
    if {abs([lindex $columns 0 1] - $core_left) > 0.01 || abs([lindex $columns 3 3] - $core_right) > 0.01} {
      lappend wrong "the columns do not span the core"
    }
  }
  result partitions [expr {$wrong eq {}}] "channels [join $channels /] um" [join $wrong {, }]

  # statistics memories: in the south strip at its two ends, facing down, and
  # clear of every partition pin on the south edges
  set strip_top [expr {[llength $columns] ? [lindex $columns 0 2] : $core_top}]
  set wrong {}
  set halo_x [setting MACRO_ROWS_HALO_X]
  set memory_boxes {}
  foreach inst [macro_insts $block] {
    if {[[$inst getMaster] getName] eq "egr_port"} continue
    set box [box_microns [$inst getBBox]]
    lappend memory_boxes $box
    lassign $box left bottom right top
    if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] is [$inst getOrient], not R0" }
    if {$top > $strip_top} { lappend wrong "[$inst getName] reaches above the south strip" }
    if {abs($left - $core_left) > 0.5 && abs($right - $core_right) > 0.5} {
      lappend wrong "[$inst getName] is at neither end of the strip"
    }
  }
  foreach inst [macro_insts $block] {
    if {[[$inst getMaster] getName] ne "egr_port"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found || [microns $y] > $strip_top + 1.0} continue
      set x [microns $x]
      foreach box $memory_boxes {
        if {$x > [lindex $box 0] - $halo_x && $x < [lindex $box 2] + $halo_x} {
          lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] is above a memory"
        }
      }
    }
  }
  result memories [expr {[llength $memory_boxes] == 2 && $wrong eq {}}] "[llength $memory_boxes] memories" \
    [join [lrange $wrong 0 4] {, }]

  # keep-outs: no row under a macro's halo, and no cell on a macro
  set halo_y [setting MACRO_ROWS_HALO_Y]
  set intruders {}
  foreach macro [macro_insts $block] {
    set body [box_microns [$macro getBBox]]
    set keepout [grow $body $halo_x $halo_y]
    foreach row [$block getRows] {
      if {[overlaps [box_microns [$row getBBox]] $keepout]} {
        lappend intruders "row [$row getName] at [$macro getName]"
      }
    }
    if {[stage] eq "global"} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      if {[overlaps [box_microns [$inst getBBox]] $body]} {
        lappend intruders "cell [$inst getName] on [$macro getName]"
      }
    }
  }
  result keepouts [expr {$intruders eq {}}] "halo $halo_x x $halo_y um" [join [lrange $intruders 0 4] {, }]

  # pins: APB, test and scan on the west edge, the lanes on the north edge
  # above their partition's pins, the rest on the south edge
  lassign $die die_left die_bottom die_right die_top
  set misplaced {}
  set counts [dict create west 0 north 0 south 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(apb_|irq$|scan_|test_mode)} $name]} {
      set edge west
    } elseif {[regexp {^(gmii|tx_clk)} $name]} {
      set edge north
    } else {
      set edge south
    }
    set pins [$bterm getBPins]
    if {$pins eq {}} {
      lappend misplaced "$name has no pin"
      continue
    }
    dict incr counts $edge
    lassign [box_microns [[lindex $pins 0] getBBox]] left bottom right top
    set off [dict get [dict create west [expr {abs($left - $die_left)}] north [expr {abs($top - $die_top)}] \
      south [expr {abs($bottom - $die_bottom)}]] $edge]
    if {$off > 0.01} {
      lappend misplaced "$name is off the $edge edge"
      continue
    }
    if {$edge eq "north" && [regexp {^(gmii|tx_clk_valid|tx_clk)(\d)(.*)$} $name -> base port rest]} {
      set partition [$block findInst u_port$port]
      set inner [expr {$base eq "gmii" ? "gmii$rest" : $base}]
      set iterm [expr {$partition eq "NULL" ? "NULL" : [$partition findITerm $inner]}]
      if {$iterm eq "NULL"} {
        lappend misplaced "$name has no partition pin $inner"
      } else {
        lassign [$iterm getAvgXY] found x
        if {abs([microns $x] - ($left + $right) / 2.0) > 1.0} {
          lappend misplaced "$name is not above u_port$port/$inner"
        }
      }
    }
  }
  result pins [expr {$misplaced eq {}}] \
    "[dict get $counts west] west, [dict get $counts south] south, [dict get $counts north] north" \
    [join [lrange $misplaced 0 4] {, }]

  # chains: each scan input straight to its partition's pin as in the RTL,
  # and every own flip-flop behind a partition's scan output
  check_top_scan $block
}

# the partition pin on a net, through buffers: {instance pin} or ""
proc partition_entry {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
    lappend seen [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "egr_port"} {
        return [list $inst [[$iterm getMTerm] getName]]
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc check_top_scan {block} {
  set flops [flop_count $block]
  set on_chain 0
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    set entry [partition_entry [$start getNet]]
    if {$entry eq ""} {
      lappend broken "scan_in\[$chain\] reaches no partition pin"
      continue
    }
    lassign $entry inst pin
    set out_pin [string map {scan_in scan_out} $pin]
    set output [$inst findITerm $out_pin]
    set length 0
    set flop [next_on_chain [expr {$output eq "NULL" ? "NULL" : [$output getNet]}] "scan_out\[$chain\]"]
    while {$flop ne "" && $flop ne "NULL" && $length <= 100000} {
      incr length
      set q [$flop findITerm Q]
      set flop [next_on_chain [expr {$q eq "NULL" ? "NULL" : [$q getNet]}] "scan_out\[$chain\]"]
    }
    if {$flop eq "NULL"} {
      lappend broken "chain $chain open after [$inst getName]/$out_pin and $length flops"
    }
    lappend lengths "[$inst getName]/$pin+$length"
    incr on_chain $length
  }
  set figure "$on_chain of $flops own flops behind the partitions"
  if {$broken ne {}} {
    result scan_chains 0 $figure [join $broken {, }]
  } elseif {$on_chain != $flops} {
    result scan_chains 0 $figure "[expr {$flops - $on_chain}] flip-flops are on no chain"
  } else {
    result scan_chains 1 $figure
  }
  puts "chains: [join $lengths {, }]"
  check_spares $block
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
