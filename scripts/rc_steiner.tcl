# placement estimate of every net of a routed database at one ohm and one fF
# a micron, so that the estimate's resistance is its Steiner length, and the
# clock nets (RC_LEVEL RC_DB RC_OUT, and RC_PORT_LIB at the top)

foreach name {RC_LEVEL RC_DB RC_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL rc_steiner: $name is not set"
    exit 1
  }
}
set level $::env(RC_LEVEL)
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
if {$level eq "egr_top"} {
  read_liberty $::env(RC_PORT_LIB)
}
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set_wire_rc -resistance 0.001 -capacitance 0.001
estimate_parasitics -placement -spef_file $::env(RC_OUT).steiner.spef

set channel [open $::env(RC_OUT).clock_nets w]
foreach net [sta::find_all_clk_nets] {
  puts $channel [$net getName]
}
close $channel
