source $::env(FLOW_LIB_DIR)/common.tcl

# partition columns over the south strip
# Ports 2 and 3 are mirrored about their vertical axis, so that every
# partition's pin field faces the centre of the strip.
set ::south_strip 219.24
set ::channel 29.76

proc partition_origin {index} {
  lassign [core_box] core_left core_bottom
  lassign [master_size $::env(PARTITION)] width height
  return [list [expr {$core_left + $index * ($width + $::channel)}] [expr {$core_bottom + $::south_strip}]]
}

proc partition_orientation {index} {
  expr {$index < 2 ? "R0" : "MY"}
}

# pin box of a master
proc master_pin_box {master_name pin_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mterm [$master findMTerm $pin_name]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# x of a partition pin's centre once the partition is placed
proc partition_pin_x {index pin_name} {
  lassign [partition_origin $index] origin_x
  lassign [master_size $::env(PARTITION)] width
  lassign [master_pin_box $::env(PARTITION) $pin_name] x0 y0 x1
  set x [expr {($x0 + $x1) / 2.0}]
  if {[partition_orientation $index] eq "MY"} {
    set x [expr {$width - $x}]
  }
  return [expr {$origin_x + $x}]
}
