source $::env(FLOW_LIB_DIR)/common.tcl

# memories against the west edge, facing the logic band
# The fragment buffer takes the south-west corner mirrored, so that its pins
# face up, and the queue memory the north-west corner with its pins down. Both
# memories' data pins run along their whole width, so the logic band between
# them holds the capture and write registers under each pin. The east column
# beside the fragment buffer leads to the top's pin field, and the corner
# beside the queue memory holds the tx domain under the GMII pins.
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
set frag_master RM_IHPSG13_2P_512x32_c2_bm_bist

lassign [core_box] core_left core_bottom core_right core_top
lassign [master_size $queue_master] queue_width queue_height

set queue_y [row_below [expr {$core_top - $queue_height}]]

set placements [list \
  $frag_master [list $core_left $core_bottom] MX \
  $queue_master [list $core_left $queue_y] R0]

foreach {master location orientation} $placements {
  set insts [instances_of $master]
  if {[llength $insts] != 1} {
    utl::warn FLW 910 "expected one $master, found [llength $insts]"
  }
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  }
}
