# CHECK_LEVEL=flat CHECK_CORNER=slow CHECK_MODE=func sta -no_init -exit scripts/fill_timing.tcl
# worst setup and hold for make fill-timing, which judges them

set flat_check fill_timing
set scripts [file dirname [info script]]
source [file join $scripts check_settings.tcl]
set timing_level [flat_setting CHECK_LEVEL egr_port]
set figures_file [flat_setting CHECK_FIGURES build/fill_timing/$timing_level.fig]

if {$timing_level eq "flat"} {
  source [file join $scripts flat_design.tcl]
  source [file join $scripts flat_exceptions.tcl]
  set corner $flat_corner
  set mode $flat_mode
} else {
  source [file join $scripts level_design.tcl]
}

# worst path of each check
set lines {}
foreach delay {max min} kind {setup hold} {
  set found [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    flat_fail "fill_timing: no $kind path in $timing_level $corner $mode"
  }
  # a path end lives only until the next search, so it is read at once
  set path_end [lindex $found 0]
  set slack [$path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1.0} {
    flat_fail "fill_timing: unreadable $kind slack $slack in $timing_level $corner $mode"
  }
  set endpoint [get_full_name [get_property $path_end endpoint]]
  lappend lines [format "FIGURE %s %.3f %s" $kind [expr {$slack * 1e9}] $endpoint]
}

# drivers without parasitics
# Unloaded outputs (spares, dummy clock loads, unused macro outputs) count
# here too, so fill-timing compares the count with the unfilled extraction's.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  flat_fail "fill_timing: report_parasitic_annotation gave no count"
}
lappend lines "FIGURE unannotated $unannotated"

file mkdir [file dirname $figures_file]
set channel [open $figures_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
