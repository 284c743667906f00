# CHECK_CORNER=slow CHECK_MODE=func sta -no_init -exit scripts/flat_timing.tcl

set flat_check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]
set report_file [flat_setting CHECK_REPORT build/checks/timing/$flat_corner.$flat_mode.rpt]
set paths_file [file rootname $report_file].paths
file mkdir [file dirname $report_file]
set lines {}
proc say {line} {
  lappend ::lines $line
  puts $line
}

source [file join [file dirname [info script]] flat_exceptions.tcl]

proc ns {seconds} {
  format "%.3f" [expr {$seconds * 1e9}]
}

proc clock_name {path_end property} {
  set clock [get_property $path_end $property]
  if {$clock eq "" || $clock eq "NULL"} { return "-" }
  return [get_name $clock]
}

proc level_of {pin_name} {
  if {[regexp {^(u_port[0-3])/} $pin_name -> port]} { return $port }
  return top
}

# every endpoint's worst path
# -endpoint_path_count 1 gives each endpoint once, at its worst slack. Path
# ends live only until the next search, so each is read into a list at once.
set endpoint_limit 1000000
array set group_count {}
array set group_worst {}
array set group_tns {}
array set group_failing {}
array set level_worst {}
set failed 0
foreach delay {max min} {
  set found [find_timing_paths -path_delay $delay -group_path_count $endpoint_limit \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    flat_fail "flat_timing: no $delay paths in $flat_mode at $flat_corner"
  }
  if {[llength $found] >= $endpoint_limit} {
    flat_fail "flat_timing: $delay paths reach the limit of $endpoint_limit endpoints"
  }
  set ends($delay) {}
  foreach path_end $found {
    set role [$path_end check_role]
    if {$role eq ""} {
      flat_fail "flat_timing: a $delay path end without a check role"
    }
    set kind $role
    if {[$path_end is_output_delay] && ![string match *output* $role]} { set kind "$role output" }
    if {[$path_end is_path_delay]} { set kind "$role bound" }
    if {[[get_property $path_end startpoint] is_top_level_port]} { set kind "$kind input" }
    set launch [clock_name $path_end startpoint_clock]
    set capture [clock_name $path_end endpoint_clock]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [$path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1.0} {
      flat_fail "flat_timing: unreadable slack $slack at $end"
    }
    if {[llength $ends($delay)] < 10} {
      lappend ends($delay) [list $slack $role $launch $capture $start $end]
    }
    set key [list $kind $launch $capture]
    incr group_count($key)
    if {![info exists group_worst($key)] || $slack < $group_worst($key)} { set group_worst($key) $slack }
    if {![info exists group_tns($key)]} {
      set group_tns($key) 0.0
      set group_failing($key) 0
    }
    if {$slack < 0} {
      set group_tns($key) [expr {$group_tns($key) + $slack}]
      incr group_failing($key)
    }
    set level [list $delay [level_of $end]]
    if {![info exists level_worst($level)] || $slack < $level_worst($level)} { set level_worst($level) $slack }
  }
}

say "flat timing, corner $flat_corner ($flat_corner_name), mode $flat_mode, parasitics: $flat_parasitics (ns)"
if {$flat_estimate} {
  say "ESTIMATE: every figure here rests on $flat_parasitics, not on the sign-off extraction."
}
say ""
say [format "%-22s %-10s %-10s %9s %9s %10s %9s" check launch capture endpoints wns tns failing]
foreach key [lsort [array names group_count]] {
  lassign $key role launch capture
  set worst $group_worst($key)
  say [format "%-22s %-10s %-10s %9d %9s %10s %9d" $role $launch $capture $group_count($key) \
    [ns [expr {min(0.0, $worst)}]] [ns $group_tns($key)] $group_failing($key)]
  if {$worst < 0} { incr failed }
}
say "WNS and TNS count only negative slack. Bound marks set_max_delay paths, input and output the port paths."

# port budgets
# The constraints count them from the register nearest the mean clock
# arrival. Read flat, that mean takes in the partitions' registers too, so
# it differs from the top's own run and port slack differs with it.
say ""
say "port budget references (register nearest the mean arrival, flat)"
if {![array exists ::clock_arrival::chosen]} {
  flat_fail "flat_timing: the constraints chose no reference register for the port budgets"
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock label
  set arrival [get_property $::clock_arrival::chosen($name) arrival_max_rise]
  say [format "  %-9s %s, late arrival %.3f ns" $clock $label $arrival]
}

# worst paths
proc worst_paths {title delay} {
  say ""
  say "worst [llength $::ends($delay)] $title paths (slack, check, launch, capture, start, end)"
  foreach path $::ends($delay) {
    lassign $path slack role launch capture start end
    say [format "%8s %-9s %-9s %-9s %s -> %s" [ns $slack] $role $launch $capture $start $end]
  }
}
worst_paths setup max
worst_paths hold min

# reset releases
source [file join [file dirname [info script]] reset_releases.tcl]
lassign [release_table flat $flat_mode $flat_corner 15] release_rows release_notes release_failures
say ""
say "reset releases (worst slack at the reset pins of the registers that each one releases)"
say [release_header]
foreach line [concat $release_rows $release_notes [release_notes]] { say $line }
foreach line $release_failures {
  say $line
  incr failed
}

# each level alone
# The levels' own figures come from their own runs, given as a signoff
# report.json or as FIGURE lines of the flow's report.
package require json
proc own_figures {path} {
  if {![file isfile $path]} { return {} }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set figures {}
  if {[string match *.json $path]} {
    set data [::json::json2dict $text]
    if {[dict exists $data figures]} { set figures [dict get $data figures] }
  } else {
    foreach {-> name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)$} $text] {
      dict set figures $name $value
    }
  }
  return $figures
}

proc own_figure {figures delay} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set name ${kind}_slack_${::flat_mode}_${::flat_corner_name}_ns
  if {[dict exists $figures $name]} { return [list [dict get $figures $name] $name] }
  return {}
}

say ""
say "worst slack by the endpoint's level, flat against the level's own run"
say [format "%-8s %-6s %9s %9s  %s" level check flat own "own figure"]
foreach level [concat top $flat_ports] {
  set source [expr {$level eq "top" ? [flat_setting CHECK_TOP_FIGURES $top_signoff/report.json] \
    : [flat_setting CHECK_PORT_FIGURES $port_signoff/report.json]}]
  set figures [own_figures $source]
  foreach delay {max min} {
    set flat -
    if {[info exists level_worst([list $delay $level])]} { set flat [ns $level_worst([list $delay $level])] }
    set own [own_figure $figures $delay]
    if {[llength $own]} {
      say [format "%-8s %-6s %9s %9s  %s in %s" $level $delay $flat [format "%.3f" [lindex $own 0]] [lindex $own 1] $source]
    } else {
      say [format "%-8s %-6s %9s %9s  not compared: no %s figure in %s" $level $delay $flat - \
        [expr {$delay eq "max" ? "setup" : "hold"}] $source]
    }
  }
}

# path detail
set channel [open $paths_file w]
close $channel
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $paths_file
report_checks -path_delay min -group_path_count 10 -digits 3 >> $paths_file
if {[file size $paths_file] == 0} {
  flat_fail "flat_timing: the path report $paths_file is empty"
}

say ""
set estimate_note [expr {$flat_estimate ? " (estimate)" : ""}]
if {$failed} {
  say "FAIL flat_timing $flat_corner $flat_mode: $failed groups with negative slack or release findings$estimate_note"
} else {
  say "PASS flat_timing $flat_corner $flat_mode$estimate_note"
}
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
exit [expr {$failed ? 1 : 0}]
