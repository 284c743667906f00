# CHECK_LEVEL=egr_port CHECK_CORNER=slow CHECK_MODE=func sta -no_init -exit scripts/level_timing.tcl
# figures of one level alone for flat timing to compare against, the partition
# by its view at the top; nothing is judged here

set flat_check level_timing
source [file join [file dirname [info script]] check_settings.tcl]

set level [flat_setting CHECK_LEVEL egr_port]
set corner [flat_setting CHECK_CORNER slow]
set mode [flat_setting CHECK_MODE func]
set kit [flat_setting CHECK_KIT [flat_setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref]
if {$level eq "egr_top"} {
  set netlist [flat_setting CHECK_TOP_NETLIST build/egr_top/final.v]
  set spef [flat_setting CHECK_TOP_SPEF build/egr_top/final.CORNER.spef]
} else {
  set netlist [flat_setting CHECK_PORT_NETLIST build/egr_port/final.v]
  set spef [flat_setting CHECK_PORT_SPEF build/egr_port/final.CORNER.spef]
}
set spef [string map [list CORNER $corner] $spef]
set figures_file [flat_setting CHECK_FIGURES build/checks/timing/$level.$corner.$mode.fig]

# liberty
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  flat_fail "level_timing: unknown corner $corner"
}
read_liberty [flat_require liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [flat_require liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib]
}
if {$level eq "egr_top"} {
  set views [flat_setting CHECK_PORT_VIEWS build/egr_port/views]
  read_liberty [flat_require "partition view" $views/egr_port_$corner.lib]
}

read_verilog [flat_require netlist $netlist]
if {[catch {link_design $level} message]} {
  flat_fail "level_timing: $level does not link ($message)"
}
read_spef [flat_require extraction $spef]
set ::clock_tree_built 1
read_sdc [flat_require constraints constraints/$level.$mode.sdc]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1.0} {
    flat_fail "level_timing: unreadable slack $value"
  }
}
file mkdir [file dirname $figures_file]
set channel [open $figures_file w]
puts $channel [format "FIGURE setup_slack_%s_%s_ns %.3f" $mode $corner [expr {$setup * 1e9}]]
puts $channel [format "FIGURE hold_slack_%s_%s_ns %.3f" $mode $corner [expr {$hold * 1e9}]]
close $channel
puts [format "%s alone, %s %s: setup %.3f ns, hold %.3f ns" $level $corner $mode [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
