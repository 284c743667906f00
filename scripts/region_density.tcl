# DENSITY_DB=placed.odb openroad -no_init -exit scripts/region_density.tcl
# Cell density of a placed level by region, and the densest 50 um bins.

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [list [expr {[[$block getCoreArea] xMin] / $dbu}] [expr {[[$block getCoreArea] yMin] / $dbu}] \
  [expr {[[$block getCoreArea] xMax] / $dbu}] [expr {[[$block getCoreArea] yMax] / $dbu}]] left bottom right top

# free row area and cell area in 50 um bins
set bin 50.0
set columns [expr {int(ceil(($right - $left) / $bin))}]
set rows [expr {int(ceil(($top - $bottom) / $bin))}]
proc add_box {array_name x0 y0 x1 y1} {
  upvar $array_name area
  upvar left left bottom bottom bin bin columns columns rows rows
  for {set i [expr {max(0, int(($x0 - $left) / $bin))}]} {$i <= min($columns - 1, int(($x1 - $left) / $bin))} {incr i} {
    for {set j [expr {max(0, int(($y0 - $bottom) / $bin))}]} {$j <= min($rows - 1, int(($y1 - $bottom) / $bin))} {incr j} {
      set bx0 [expr {$left + $i * $bin}]
      set by0 [expr {$bottom + $j * $bin}]
      set w [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
      set h [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
      if {$w > 0 && $h > 0} {
        set key $i,$j
        if {![info exists area($key)]} { set area($key) 0.0 }
        set area($key) [expr {$area($key) + $w * $h}]
      }
    }
  }
}
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  add_box free [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
array set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
  set box [$inst getBBox]
  add_box used [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# regions: DENSITY_REGIONS is a list of {name x0 y0 x1 y1} in microns
set regions [expr {[info exists ::env(DENSITY_REGIONS)] ? $::env(DENSITY_REGIONS) : {}}]
puts [format "%-24s %12s %12s %8s %8s" region free_um2 cells_um2 density max_bin]
foreach region [concat [list [list core $left $bottom $right $top]] $regions] {
  lassign $region name x0 y0 x1 y1
  set free_sum 0.0
  set used_sum 0.0
  set worst 0.0
  foreach key [array names free] {
    lassign [split $key ,] i j
    set cx [expr {$left + ($i + 0.5) * $bin}]
    set cy [expr {$bottom + ($j + 0.5) * $bin}]
    if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
    set u [expr {[info exists used($key)] ? $used($key) : 0.0}]
    set free_sum [expr {$free_sum + $free($key)}]
    set used_sum [expr {$used_sum + $u}]
    if {$free($key) > 0.25 * $bin * $bin} { set worst [expr {max($worst, $u / $free($key))}] }
  }
  if {$free_sum <= 0} {
    puts [format "%-24s %12s" $name "no rows"]
    continue
  }
  puts [format "%-24s %12.0f %12.0f %7.1f%% %7.1f%%" $name $free_sum $used_sum \
    [expr {100.0 * $used_sum / $free_sum}] [expr {100.0 * $worst}]]
}
