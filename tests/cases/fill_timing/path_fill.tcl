# A copy of the partition's filled database with its fill drawn again at the
# kit's own spacing from the wires of its worst setup paths, for fill-timing
# to fail on. The paths come from the check's grounded extraction of the
# unchanged database.

source scripts/check_settings.tcl
set flat_check path_fill
check_read_liberty slow
read_db [flat_require database $::env(PATH_FILL_DB)]
read_spef [flat_require extraction $::env(PATH_FILL_SPEF)]
set ::clock_tree_built 1
read_sdc [flat_require constraints constraints/egr_port.func.sdc]
read_spef $::env(PATH_FILL_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# nets of the worst paths
set nets [dict create]
set found [find_timing_paths -path_delay max -group_path_count $::env(PATH_FILL_PATHS) \
  -endpoint_path_count 1 -sort_by_slack]
set found [lrange $found 0 [expr {$::env(PATH_FILL_PATHS) - 1}]]
foreach path_end $found {
  foreach point [get_property $path_end points] {
    set net [[$point pin] net]
    if {$net eq "NULL" || $net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && ![$db_net isSpecial]} { dict set nets [$db_net getName] $db_net }
  }
}
if {[dict size $nets] == 0} {
  flat_fail "path_fill: no routed net on the worst paths"
}
puts "path_fill: [llength $found] paths, worst [format %.3f [expr {[[lindex $found 0] slack] * 1e9}]] ns, [dict size $nets] nets"

# their wires
set reach [expr {round($::env(PATH_FILL_REACH) * $dbu)}]
set boxes {}
set decoder [odb::dbWireDecoder]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set layer NULL
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne {} && [$layer getName] in $layers} {
        lassign $last x0 y0
        lappend boxes [list [$layer getName] [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
          [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
      }
      set last [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[$layer getName] eq [[$via getBottomLayer] getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    }
  }
}
odb::delete_dbWireDecoder $decoder

# fill of the region taken out
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $reach}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] - $reach}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $reach}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]] + $reach}]
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni $layers} continue
  set rect [$fill getRect]
  if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
    odb::dbFill_destroy $fill
    incr removed
  }
}

# rules at the kit's spacing
# MxFil.c asks 0.42 um from any other shape of the layer, where the block's
# own rules keep one free track and more. Only Metal1 to Metal5 are filled
# again, since density_fill does not see the fill that is already there.
# PATH_FILL_SPACE draws it closer than the kit allows, for a layout whose
# margin the kit's spacing cannot take.
set space [flat_setting PATH_FILL_SPACE 0.42]
package require json
set channel [open [flat_require "fill rules" $::env(PATH_FILL_RULES)]]
set block_rules [json::json2dict [read $channel]]
close $channel
set entries {}
foreach layer $layers {
  set rule [dict get $block_rules layers $layer]
  set shapes [dict get $rule non-opc]
  lappend entries [format {"%s": {"layer": %d, "datatype": %d, "name": "%s", "space_to_outline": 0,
    "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer [dict get $rule layer] [dict get $rule datatype] $layer [dict get $shapes datatype] \
    [join [dict get $shapes width] ", "] [join [dict get $shapes height] ", "] [dict get $shapes space_to_fill] $space]
}
set outline [dict get $block_rules outline]
set rules_file [file rootname $::env(PATH_FILL_OUT)].json
set channel [open $rules_file w]
puts $channel [format {{"layers": {%s}, "outline": {"layer": %d, "datatype": %d}}} [join $entries ", "] \
  [dict get $outline layer] [dict get $outline datatype]]
close $channel

# fill again
set before [llength [$block getFills]]
fin::density_fill_cmd $rules_file [odb::Rect path_box $x1 $y1 $x2 $y2]
puts [format "path_fill: %d fill shapes taken out of %.1f x %.1f um at (%.1f, %.1f), %d drawn" $removed \
  [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] [expr {$x1 / double($dbu)}] \
  [expr {$y1 / double($dbu)}] [expr {[llength [$block getFills]] - $before}]]
write_db $::env(PATH_FILL_OUT)
