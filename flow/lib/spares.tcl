# spare cell clusters
# Each cluster is placed at the centre of the cells that it serves. Inputs
# are tied through tie cells of the cluster and outputs stay open. The cells
# and their tie nets are dont_touch, so that no repair resizes, buffers or
# removes them. The flip-flops are left free, since the clock tree builder
# stops on a dont_touch flop (ODB-0370), and with a tied clock no repair
# sees them.

namespace eval spares {
  # master, kind and count of a cluster's cells
  variable kinds {
    sg13g2_sdfbbp_1 dff 2
    sg13g2_nand2_1 nand2 4
    sg13g2_nor2_1 nor2 4
    sg13g2_inv_1 inv 4
    sg13g2_mux2_1 mux2 2
    sg13g2_a21o_1 ao21 2
    sg13g2_buf_2 buf 2
  }
  # the flip-flop is held in reset with its set released; every other input
  # ties low
  variable high_pins {SET_B}
  # the kit's fanout limit
  variable tie_fanout 8
  variable prefix spare_
}

proc spares::microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# centre of the placed cells whose names match a pattern
proc spares::anchor {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 960 "spare cluster: no placed cell matches $pattern"
  }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# the row at a height, for its orientation
proc spares::row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return "NULL"
}

proc spares::create_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "spare cluster: no master $master_name"
  }
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 962 "spare cluster: $name exists already"
  }
  odb::dbInst_create $block $master $name
}

proc spares::insert_cluster {name pattern} {
  variable kinds
  variable high_pins
  variable tie_fanout
  variable prefix
  set block [ord::get_db_block]
  set base $prefix$name

  # cells
  set cells {}
  foreach {master kind count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [spares::create_cell $master ${base}_${kind}_$index]
    }
  }

  # tie cells, one for each tie_fanout inputs
  set low_pins {}
  set high_list {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in $high_pins} {
        lappend high_list $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set ties {}
  foreach {level pins master pin} [list lo $low_pins sg13g2_tielo L_LO hi $high_list sg13g2_tiehi L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set index [expr {$first / $tie_fanout}]
      set tie [spares::create_cell $master ${base}_tie${level}_$index]
      set net [odb::dbNet_create $block ${base}_${level}_$index]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
  }
  # places, in three rows about the anchor; detailed placement legalizes them
  lassign [spares::anchor $pattern] x y
  set row [spares::row_at $y]
  if {$row eq "NULL"} {
    utl::error FLW 963 "spare cluster $name: no row at the centre of $pattern"
  }
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set all [concat $cells $ties]
  set width 0
  foreach inst $all {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + $site_width}]
  set left [expr {$x - $row_width / 2}]
  set bottom [[$row getBBox] yMin]
  set place_x $left
  set line 0
  foreach inst $all {
    if {$place_x - $left > $row_width} {
      set place_x $left
      incr line
    }
    set place_y [expr {$bottom + ($line - 1) * $row_height}]
    set snapped [expr {(($place_x) / $site_width) * $site_width}]
    set cell_row [spares::row_at $place_y]
    $inst setOrient [expr {$cell_row eq "NULL" ? "R0" : [$cell_row getOrient]}]
    $inst setLocation $snapped $place_y
    $inst setPlacementStatus PLACED
    incr place_x [[$inst getMaster] getWidth]
  }
  utl::info FLW 964 [format "spare cluster %s: %d cells and %d tie cells at (%.1f, %.1f) by %s" \
    $name [llength $cells] [llength $ties] [spares::microns $x] [spares::microns $y] $pattern]
  return $all
}

# every cluster of a list of name and pattern pairs
# The supplies are joined first, since global_connect skips a dont_touch cell.
proc spares::insert {clusters} {
  set cells {}
  foreach {name pattern} $clusters {
    lappend cells {*}[spares::insert_cluster $name $pattern]
  }
  global_connect
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 965 "[expr {[llength $clusters] / 2}] spare clusters, [llength $cells] cells."
}

# a cell is free while its outputs drive nothing
proc spares::is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

# free spare cells nearest first to a point in microns, optionally of one
# kind (dff, nand2, nor2, inv, mux2, ao21, buf): {distance name master x y}
proc spares::nearest {x y {kind *}} {
  variable prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$prefix*_${kind}_*" $name] || [string match "*_tie*" $name]} continue
    if {![spares::is_free $inst]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    lappend found [list [format %.1f $distance] $name [[$inst getMaster] getName] \
      [format %.2f $cx] [format %.2f $cy]]
  }
  lsort -real -index 0 $found
}
