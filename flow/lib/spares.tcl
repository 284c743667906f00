# spare cell clusters
# Each cluster is placed at the centre of the cells that it serves, with
# every input tied and every output open. Each input has a tie cell and a tie
# net of its own, so that the router never runs a tie net's trunk over a
# spare pin, and a metal change frees an input by removing its net whole.
# The gates, the tie cells and the tie nets are dont_touch, so that no repair
# resizes, buffers or removes them. The flip-flops are left free, since the
# clock tree builder stops on a dont_touch flop (ODB-0370), and with a tied
# clock no repair sees them.

namespace eval spares {
  # master, kind and count of a cluster's cells; a metal change takes the
  # inverting gates most, so they come six to a cluster
  variable kinds {
    sg13g2_sdfbbp_1 dff 2
    sg13g2_nand2_1 nand2 6
    sg13g2_nor2_1 nor2 6
    sg13g2_inv_1 inv 6
    sg13g2_mux2_1 mux2 2
    sg13g2_a21o_1 ao21 2
    sg13g2_buf_2 buf 2
  }
  # the flip-flop is held in reset with its set released, and its clock is
  # tied low; every other input ties low too
  variable high_pins {SET_B}
  variable prefix spare_
  # rows of a cluster, about its anchor
  variable rows 5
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

# a tie cell and a net of its own for one spare input: INSTANCE_PIN_tie
# drives the net INSTANCE_PIN, which reaches that input alone
proc spares::tie_input {iterm} {
  variable high_pins
  set block [ord::get_db_block]
  set pin [[$iterm getMTerm] getName]
  set name "[[$iterm getInst] getName]_[string tolower $pin]"
  if {$pin in $high_pins} {
    set tie [spares::create_cell sg13g2_tiehi ${name}_tie]
    set output L_HI
  } else {
    set tie [spares::create_cell sg13g2_tielo ${name}_tie]
    set output L_LO
  }
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 966 "spare cluster: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  [$tie findITerm $output] connect $net
  $iterm connect $net
  $net setDoNotTouch 1
  return $tie
}

proc spares::insert_cluster {name pattern} {
  variable kinds
  variable prefix
  variable rows
  set block [ord::get_db_block]
  set base $prefix$name

  # cells, each followed by the tie cells of its inputs
  set cells {}
  set ties {}
  set order {}
  foreach {master kind count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [spares::create_cell $master ${base}_${kind}_$index]
      lappend cells $inst
      lappend order $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [spares::tie_input $iterm]
        lappend ties $tie
        lappend order $tie
      }
    }
  }

  # places, in rows about the anchor and inside the core; detailed
  # placement legalizes them
  lassign [spares::anchor $pattern] x y
  set row [spares::row_at $y]
  if {$row eq "NULL"} {
    utl::error FLW 963 "spare cluster $name: no row at the centre of $pattern"
  }
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set width 0
  foreach inst $order {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / $rows + 4 * $site_width}]
  set core [$block getCoreArea]
  set left [expr {min(max($x - $row_width / 2, [$core xMin]), [$core xMax] - $row_width)}]
  set first_line [expr {-($rows / 2)}]
  set bottom [expr {min(max([[$row getBBox] yMin] + $first_line * $row_height, [$core yMin]), \
    [$core yMax] - $rows * $row_height)}]
  set place_x $left
  set line 0
  foreach inst $order {
    set inst_width [[$inst getMaster] getWidth]
    if {$place_x + $inst_width - $left > $row_width && $line < $rows - 1} {
      set place_x $left
      incr line
    }
    set place_y [expr {$bottom + $line * $row_height}]
    set snapped [expr {($place_x / $site_width) * $site_width}]
    set cell_row [spares::row_at $place_y]
    $inst setOrient [expr {$cell_row eq "NULL" ? "R0" : [$cell_row getOrient]}]
    $inst setLocation $snapped $place_y
    $inst setPlacementStatus PLACED
    incr place_x $inst_width
  }
  utl::info FLW 964 [format "spare cluster %s: %d cells and %d tie cells at (%.1f, %.1f) by %s" \
    $name [llength $cells] [llength $ties] [spares::microns $x] [spares::microns $y] $pattern]
  return [list $cells $ties]
}

# every cluster of a list of name and pattern pairs
# The supplies are joined first, since global_connect skips a dont_touch cell.
proc spares::insert {clusters} {
  set cells {}
  set ties {}
  foreach {name pattern} $clusters {
    lassign [spares::insert_cluster $name $pattern] cluster_cells cluster_ties
    lappend cells {*}$cluster_cells
    lappend ties {*}$cluster_ties
  }
  global_connect

  # gates and tie cells dont_touch, flip-flops free
  foreach inst [concat $cells $ties] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 965 "[expr {[llength $clusters] / 2}] spare clusters, [llength $cells] spare cells and [llength $ties] tie cells."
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
