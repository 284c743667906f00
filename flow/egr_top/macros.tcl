source $::env(FLOW_BLOCK_DIR)/setup.tcl

# partitions, u_port0 to u_port3 west to east
set partitions [lsort -dictionary [lmap inst [instances_of $::env(PARTITION)] {$inst getName}]]
if {[llength $partitions] != 4} {
  utl::warn FLW 911 "expected four $::env(PARTITION), found [llength $partitions]"
}
set index 0
foreach name $partitions {
  place_macro -macro_name $name -location [partition_origin $index] \
    -orientation [partition_orientation $index] -exact
  incr index
}

# statistics memories
# They stand at the two ends of the strip, under the outer ends of ports 0 and
# 3 where no partition pin is, just below the partitions with their pins down
# toward their engines. No net to a partition passes them.
lassign [core_box] core_left core_bottom core_right
lassign [master_size $::env(SRAMS)] sram_width sram_height
set partition_bottom [lindex [partition_origin 0] 1]
set sram_y [row_below [expr {$partition_bottom - $::env(MACRO_ROWS_HALO_Y) - $sram_height}]]
foreach inst [instances_of $::env(SRAMS)] {
  if {![regexp {stats_ram(\d)} [$inst getName] -> number]} {
    utl::error FLW 912 "no place for memory [$inst getName]"
  }
  set sram_x [expr {$number == 0 ? $core_left : [snap [expr {$core_right - $sram_width}] 0.48]}]
  if {$number != 0 && $sram_x + $sram_width > $core_right} {
    set sram_x [expr {$sram_x - 0.48}]
  }
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0 -exact
}
