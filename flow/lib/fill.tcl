# the routed database of the flow's results, or one named
if {[info exists ::env(FLOW_DB)]} {
  set routed $::env(FLOW_DB)
  set filled $::env(FLOW_FILLED)
} else {
  set routed $::env(RESULTS_DIR)/5_route.odb
  set filled $::env(RESULTS_DIR)/6_1_fill.odb
}
read_db $routed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# fill cells, the widest first
# The kit's fill cells carry more Activ the wider they are (fill_1 24% of its
# area, fill_8 37%).
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# signal wires on Metal1
# A decap draws Metal1 across its whole height, so it may only go where no
# signal wire, via or patch of the router lies within the clearance. The
# decoder gives no patch to Tcl, so patches are read from the wire's raw
# data, as rectangles relative to the point before them.
set metal1 [$tech findLayer Metal1]
set clearance [expr {round(0.3 * $dbu)}]
set rect_opcode 14
set operand_opcode 11

proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == $::rect_opcode} {
      set deltas {}
      for {set k 1} {$k <= 3} {incr k} {
        if {([$wire getOpcode [expr {$index + $k}]] & 0x1f) != $::operand_opcode} {
          utl::error FLW 971 "unexpected patch encoding in [[$wire getNet] getName]"
        }
      }
      for {set k 0} {$k <= 3} {incr k} {
        lappend deltas [$wire getData [expr {$index + $k}]]
      }
      lappend patches $deltas
    }
  }
  return $patches
}

set boxes {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set patches [wire_patches $wire]
  set points [dict create]
  set layer NULL
  set last {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set last {}
      if {$opcode == $::odb::dbWireDecoder_JUNCTION} {
        set last [dict get $points [$decoder getJunctionValue]]
      }
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set reach [expr {[$layer getWidth] / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y reach
      }
      if {$layer eq $metal1} {
        if {$last eq {}} { set last [list $x $y] }
        lassign $last x0 y0
        lappend boxes [list [expr {min($x0, $x) - $reach}] [expr {min($y0, $y) - $reach}] \
          [expr {max($x0, $x) + $reach}] [expr {max($y0, $y) + $reach}]]
      }
      set last [list $x $y]
      dict set points [$decoder getJunctionId] $last
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $last x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $metal1} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      if {[$layer getName] eq [[$via getBottomLayer] getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      dict set points [$decoder getJunctionId] $last
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set patches [lassign $patches deltas]
      if {$layer eq $metal1} {
        lassign $last x y
        lassign $deltas x1 y1 x2 y2
        lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
}
odb::delete_dbWireDecoder $decoder

# sites under those wires
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x [$core xMin]
set core_y [$core yMin]
array set blocked {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set first_row [expr {($y1 - $core_y) / $row_height}]
  set last_row [expr {($y2 - $core_y) / $row_height}]
  set first_site [expr {($x1 - $clearance - $core_x) / $site_width}]
  set last_site [expr {($x2 + $clearance - $core_x) / $site_width}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set site $first_site} {$site <= $last_site} {incr site} {
      set blocked($row,$site) 1
    }
  }
}

# decaps where Metal1 is free
# Each free four sites of a fill_8 or fill_4 take a decap_4, which holds 49%
# Activ against the fill_4's 34%. Decaps placed after routing broke M1.b
# where the router had laid Metal1 through the fill, hence the check above.
set decap [[ord::get_db] findMaster sg13g2_decap_4]
set fill_4 [[ord::get_db] findMaster sg13g2_fill_4]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_fill_8 sg13g2_fill_4}} continue
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set row [expr {($y - $core_y) / $row_height}]
  set first_site [expr {($x - $core_x) / $site_width}]
  set slots [expr {$master eq "sg13g2_fill_8" ? 2 : 1}]
  set free {}
  for {set slot 0} {$slot < $slots} {incr slot} {
    set clear 1
    for {set site [expr {$first_site + 4 * $slot}]} {$site < $first_site + 4 * $slot + 4} {incr site} {
      if {[info exists blocked($row,$site)]} { set clear 0 }
    }
    lappend free $clear
  }
  if {1 ni $free} continue
  set name [$inst getName]
  odb::dbInst_destroy $inst
  for {set slot 0} {$slot < $slots} {incr slot} {
    set master [expr {[lindex $free $slot] ? $decap : $fill_4}]
    set cell [odb::dbInst_create $block $master ${name}_$slot]
    $cell setOrient $orient
    $cell setLocation [expr {$x + 4 * $slot * $site_width}] $y
    $cell setPlacementStatus PLACED
  }
}
global_connect
check_placement

# fill cells per master
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts "FILL cells $master $count"
}

# metal fill
# Fill keeps one free routing track and its spacing from every wire and
# stays clear of a band at the outline: 1 um inside the core on Metal1 to
# Metal5 and 5 um on the top metals, for the wires of the level above that
# run along the outline or in the core's margins.
# density_fill reads its -area argument wrongly in this build (the whole area
# came out as one region and the run ran out of memory), so the command
# below it is given the box.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set band [expr {round(1.0 * $dbu)}]
fin::density_fill_cmd $::env(FLOW_FILL_RULES) [odb::Rect fill_box \
  [expr {[$core xMin] + $band}] [expr {[$core yMin] + $band}] \
  [expr {[$core xMax] - $band}] [expr {[$core yMax] - $band}]]

# top metals out of their wider band
set top_band [expr {round(5.0 * $dbu)}]
foreach fill [$block getFills] {
  if {![string match TopMetal* [[$fill getTechLayer] getName]]} continue
  set box [$fill getRect]
  if {[$box xMin] < [$core xMin] + $top_band || [$box yMin] < [$core yMin] + $top_band
      || [$box xMax] > [$core xMax] - $top_band || [$box yMax] > [$core yMax] - $top_band} {
    odb::dbFill_destroy $fill
  }
}

# fill per layer
set areas [dict create]
foreach fill [$block getFills] {
  set box [$fill getRect]
  dict incr areas [[$fill getTechLayer] getName] [expr {[$box dx] * [$box dy]}]
}
dict for {layer area} $areas {
  puts [format "FILL metal %s %.0f um2" $layer [expr {$area / double($dbu * $dbu)}]]
}

write_db $filled
