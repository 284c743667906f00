# CHECK_LEVEL=flat CHECK_CORNER=slow CHECK_MODE=func sta -no_init -exit scripts/reset_report.tcl
# CHECK_LEVEL is flat, egr_port or egr_top

set flat_check reset_report
source [file join [file dirname [info script]] check_settings.tcl]
set design [flat_setting CHECK_LEVEL flat]
if {$design eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  source [file join [file dirname [info script]] flat_exceptions.tcl]
  set mode $flat_mode
  set corner $flat_corner
  set corner_name $flat_corner_name
  set parasitics $flat_parasitics
  set estimate $flat_estimate
  set synchronizers 15
} else {
  source [file join [file dirname [info script]] level_design.tcl]
  set synchronizers 3
}
source [file join [file dirname [info script]] reset_releases.tcl]
set report_file [flat_setting CHECK_REPORT build/checks/resets/$design.$corner.$mode.rpt]
set rows_file [file rootname $report_file].rows
file mkdir [file dirname $report_file]

lassign [release_table $design $mode $corner $synchronizers] rows notes failures

set lines {}
lappend lines "reset releases of $design, mode $mode, corner $corner ($corner_name), parasitics: $parasitics (ns)"
if {$estimate} {
  lappend lines "ESTIMATE: these figures rest on $parasitics, not on the sign-off extraction."
}
lappend lines [release_header]
lappend lines {*}$rows
lappend lines {*}$notes {*}[release_notes]
lappend lines {*}$failures
if {[llength $failures]} {
  lappend lines "FAIL reset_report $design $corner $mode, findings: [llength $failures]"
} else {
  lappend lines "PASS reset_report $design $corner $mode[expr {$estimate ? { (estimate)} : {}}]"
}
puts [join $lines "\n"]

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $rows_file w]
puts $channel [join $rows "\n"]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
