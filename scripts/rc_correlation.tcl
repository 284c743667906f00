# RC_LEVEL=egr_top RC_DB=build/egr_top/final.odb RC_SIGNOFF=build/signoff/egr_top \
#   openroad -no_init -no_splash -exit scripts/rc_correlation.tcl
# slack of the flow's parasitic estimates against sign-off's extraction at the
# worst endpoints, func mode at slow; RC_SPEF replaces sign-off's extraction
# with another of the same netlist

foreach name {RC_LEVEL RC_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL rc_correlation: $name is not set"
    exit 1
  }
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
proc fail {message} {
  puts "FAIL rc_correlation: $message"
  exit 1
}
set level $::env(RC_LEVEL)
set database $::env(RC_DB)
set signoff [setting RC_SIGNOFF ""]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set settings [setting RC_SETTINGS \
  "platform $flow_home/platforms/ihp-sg13g2/setRC.tcl flow [file dirname [info script]]/../flow/lib/rc.tcl"]
set reference [setting RC_REFERENCE spef]
set count [setting RC_ENDPOINTS 20]
set report_file [setting RC_REPORT build/rc/$level.correlation.rpt]
set spef [setting RC_SPEF $signoff/parasitics/slow_1p08V_125C.spef]
if {$signoff eq "" && ![info exists ::env(RC_SPEF)]} { fail "RC_SIGNOFF or RC_SPEF must be set" }
set signoff_slacks $signoff/timing/func/slow_1p08V_125C/sta.tsv
foreach path [list $database [expr {$reference eq "spef" ? $spef : $signoff_slacks}]] {
  if {![file exists $path]} { fail "$path is missing" }
}
if {$reference ni {spef report}} { fail "RC_REFERENCE is $reference, not spef or report" }

# liberty as the flow reads it
# The platform's cell library is the flow's and sign-off's. The kit's own copy
# is a later revision, which gives the partition's worst path of run port-08
# 0.34 ns less slack than sign-off reads, so it is not read here.
define_corners slow
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_slow_1p08V_125C.lib
}
if {$level eq "egr_top"} {
  set port_lib [setting RC_PORT_LIB build/egr_port/views/egr_port_slow.lib]
  if {![file exists $port_lib]} { fail "partition view $port_lib is missing" }
  read_liberty $port_lib
}

read_db $database
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$level.func.sdc

# each endpoint's worst setup slack, in ns
proc endpoint_slacks {} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [expr {[$path_end slack] * 1e9}]
  }
  if {[dict size $slacks] == 0} { fail "no setup paths" }
  return $slacks
}

# flow estimates
# The platform's file goes first, since it sets no TopMetal values and would
# leave the flow's in place.
set columns {}
set estimate {}
foreach {label file} $settings {
  if {![file exists $file]} { fail "settings $file are missing" }
  source $file
  estimate_parasitics -placement
  lappend columns "$label placement"
  dict set estimate "$label placement" [endpoint_slacks]
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    lappend columns "$label grt"
    dict set estimate "$label grt" [endpoint_slacks]
  }
}

# sign-off
# Its extraction is read where the database is the one that sign-off
# extracted, and otherwise its own endpoint slacks are taken from its timing
# output (RC_REFERENCE=report).
if {$reference eq "spef"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set signoff_slack [endpoint_slacks]
} else {
  set signoff_slack {}
  set channel [open $signoff_slacks]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 1] ne {slack max}} continue
    set slack [lindex $fields 4]
    set pin [lindex $fields 5]
    if {![string is double -strict $slack] || $pin eq ""} {
      close $channel
      fail "unparsed line in $signoff_slacks: $line"
    }
    if {![dict exists $signoff_slack $pin] || $slack < [dict get $signoff_slack $pin]} {
      dict set signoff_slack $pin $slack
    }
  }
  close $channel
  if {[dict size $signoff_slack] == 0} { fail "no setup slacks in $signoff_slacks" }
}

# worst endpoints
set worst [lrange [lsort -real -stride 2 -index 1 $signoff_slack] 0 [expr {2 * $count - 1}]]
set error {}
set missing {}
set lines {}
lappend lines "$level, func at slow: setup slack (ns) of the $count worst endpoints of the extraction"
lappend lines "database $database"
lappend lines "extraction [expr {$reference eq "spef" ? $spef : $signoff_slacks}]"
lappend lines ""
set header [format "%-60s %9s" endpoint extracted]
foreach column $columns {
  append header [format " %20s" $column]
}
lappend lines $header
dict for {pin slack} $worst {
  set row [format "%-60s %9.3f" $pin $slack]
  foreach column $columns {
    set slacks [dict get $estimate $column]
    if {[dict exists $slacks $pin]} {
      set value [dict get $slacks $pin]
      append row [format " %20.3f" $value]
      dict lappend error $column [expr {$value - $slack}]
    } else {
      append row [format " %20s" "-"]
      dict lappend missing $column $pin
    }
  }
  lappend lines $row
}
lappend lines ""
lappend lines [format "%-28s %8s %8s %8s %8s %8s" estimate "mean" "worst" "within" "missing" "wns"]
foreach column $columns {
  set errors [expr {[dict exists $error $column] ? [dict get $error $column] : {}}]
  set found [llength $errors]
  set mean [expr {$found ? [tcl::mathop::+ {*}$errors] / $found : 0.0}]
  set largest 0.0
  set within 0
  foreach value $errors {
    if {abs($value) > abs($largest)} { set largest $value }
    if {abs($value) <= 0.050} { incr within }
  }
  set absent [expr {[dict exists $missing $column] ? [llength [dict get $missing $column]] : 0}]
  set wns [tcl::mathfunc::min {*}[dict values [dict get $estimate $column]]]
  lappend lines [format "%-28s %8.3f %8.3f %5d/%-2d %8d %8.3f" $column $mean $largest $within $count $absent $wns]
}
lappend lines [format "%-28s %8s %8s %8s %8s %8.3f" extracted "" "" "" "" [tcl::mathfunc::min {*}[dict values $signoff_slack]]]
lappend lines "mean and worst are estimate minus extracted, within counts those inside 0.050 ns"

# spread over more endpoints
set wider [setting RC_SPREAD_ENDPOINTS 200]
lappend lines ""
lappend lines "estimate minus extracted over the $wider worst endpoints of the extraction"
lappend lines [format "%-28s %8s %8s %8s" estimate mean deviation endpoints]
set spread_ends [lrange [lsort -real -stride 2 -index 1 $signoff_slack] 0 [expr {2 * $wider - 1}]]
foreach column $columns {
  set slacks [dict get $estimate $column]
  set errors {}
  dict for {pin slack} $spread_ends {
    if {[dict exists $slacks $pin]} { lappend errors [expr {[dict get $slacks $pin] - $slack}] }
  }
  set found [llength $errors]
  if {$found < 2} {
    lappend lines [format "%-28s %8s %8s %8d" $column - - $found]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$errors] / $found}]
  set squares 0.0
  foreach value $errors { set squares [expr {$squares + ($value - $mean) ** 2}] }
  lappend lines [format "%-28s %8.3f %8.3f %8d" $column $mean [expr {sqrt($squares / ($found - 1))}] $found]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
