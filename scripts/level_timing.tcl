# CHECK_LEVEL=egr_port CHECK_CORNER=slow CHECK_MODE=func sta -no_init -exit scripts/level_timing.tcl
# figures of one level alone for flat timing to compare against, the partition
# by its view at the top; nothing is judged here

set flat_check level_timing
source [file join [file dirname [info script]] level_design.tcl]
set figures_file [flat_setting CHECK_FIGURES build/checks/timing/$level.$corner.$mode.fig]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1.0} {
    flat_fail "level_timing: unreadable slack $value"
  }
}
file mkdir [file dirname $figures_file]
set channel [open $figures_file w]
puts $channel [format "FIGURE setup_slack_%s_%s_ns %.3f" $mode $corner_name [expr {$setup * 1e9}]]
puts $channel [format "FIGURE hold_slack_%s_%s_ns %.3f" $mode $corner_name [expr {$hold * 1e9}]]
close $channel
set marker [expr {$estimate ? " (estimate: $parasitics)" : ""}]
puts [format "%s alone, %s %s: setup %.3f ns, hold %.3f ns%s" $level $corner $mode [expr {$setup * 1e9}] [expr {$hold * 1e9}] $marker]
