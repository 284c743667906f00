# the estimators' own view of every net of a routed database: the placement
# estimate at 1 ohm and 1 fF a micron, whose capacitance is then the Steiner
# length, and the global route estimate with 1 fF a micron on one layer and
# 1 ohm on one cut layer at a time, which gives the route's length on that
# layer and its vias there; and the clock nets
# (RC_LEVEL RC_DB RC_OUT, and RC_PORT_LIB at the top)

foreach name {RC_LEVEL RC_DB RC_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL rc_lengths: $name is not set"
    exit 1
  }
}
set level $::env(RC_LEVEL)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sram_dir [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_slow_1p08V_125C.lib
}
if {$level eq "egr_top"} {
  read_liberty $::env(RC_PORT_LIB)
}
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$level.func.sdc

set_wire_rc -resistance 0.001 -capacitance 0.001
estimate_parasitics -placement -spef_file $::env(RC_OUT).steiner.spef

if {![grt::have_routes]} {
  puts "FAIL rc_lengths: $::env(RC_DB) holds no global route"
  exit 1
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cuts {Via1 Via2 Via3 Via4 TopVia1 TopVia2 {}}
foreach layer $layers cut $cuts {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 0 -capacitance [expr {$other eq $layer ? 0.001 : 0}]
  }
  foreach other [lrange $cuts 0 end-1] {
    set_layer_rc -via $other -resistance [expr {$other eq $cut ? 0.001 : 0}]
  }
  estimate_parasitics -global_routing -spef_file $::env(RC_OUT).grt_$layer.spef
}

set channel [open $::env(RC_OUT).clock_nets w]
foreach net [sta::find_all_clk_nets] {
  puts $channel [$net getName]
}
close $channel
