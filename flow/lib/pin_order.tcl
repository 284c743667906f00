read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# signal pins by edge
set rows {}
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$terminal getIoType]]
  foreach pin [$terminal getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } else {
        utl::error FLW 950 "pin [$terminal getName] does not reach an edge"
      }
      lappend rows [list $edge $along [$terminal getName] $direction [[$box getTechLayer] getName] $x $y]
    }
  }
}

# each edge from its lower coordinate, west to east or south to north
set output [open $::env(FLOW_PIN_ORDER) w]
puts $output "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {south east north west} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $output [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr order] $name $direction $layer \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  puts "$edge edge: $order pins"
}
close $output
