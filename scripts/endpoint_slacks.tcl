# CHECK_LEVEL=egr_port CHECK_CORNER=slow CHECK_MODE=func CHECK_SIDE=setup CHECK_SLACKS=FILE \
#   sta -no_init -exit scripts/endpoint_slacks.tcl
# every endpoint's worst setup (max) or hold (min) slack of one level alone,
# read as level_design.tcl reads it, a line each, INF where nothing is timed

set flat_check endpoint_slacks
source [file join [file dirname [info script]] level_design.tcl]

set side [flat_setting CHECK_SIDE setup]
if {$side ni {setup hold}} {
  flat_fail "endpoint_slacks: unknown side $side (setup or hold)"
}
set property [expr {$side eq "setup" ? "slack_max" : "slack_min"}]
set slacks_file [flat_setting CHECK_SLACKS build/eco/slack/$level.$mode.$side.slacks]

set endpoints [sta::endpoints]
if {![llength $endpoints]} {
  flat_fail "endpoint_slacks: $level has no endpoints"
}
set lines {}
set timed 0
foreach pin $endpoints {
  set slack [get_property $pin $property]
  if {$slack ne "INF"} {
    if {![string is double -strict $slack]} {
      flat_fail "endpoint_slacks: unreadable slack $slack at [get_full_name $pin]"
    }
    incr timed
  }
  lappend lines "[get_full_name $pin] $slack"
}

# the file is written whole or not at all
file mkdir [file dirname $slacks_file]
set channel [open $slacks_file.part w]
puts $channel "# $level $mode $corner $side, netlist $netlist, parasitics $spef, constraints $sdc"
puts $channel [join [lsort $lines] "\n"]
close $channel
file rename -force $slacks_file.part $slacks_file
puts [format "%s %s %s %s: %d endpoints, %d timed, worst %.3f ns" $level $mode $corner $side \
  [llength $endpoints] $timed [sta::time_sta_ui [sta::worst_slack_cmd [expr {$side eq "setup" ? "max" : "min"}]]]]
