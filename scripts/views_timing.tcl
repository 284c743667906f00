# one level's hand-off views in a plain sta session, against sign-off's worst
# slack at the same mode and corner

set flat_check views_timing
source [file join [file dirname [info script]] check_settings.tcl]

set level [flat_setting CHECK_LEVEL egr_port]
set mode [flat_setting CHECK_MODE func]
set corner [flat_setting CHECK_CORNER slow]
set handoff [flat_setting CHECK_HANDOFF build/handoff]
set signoff [flat_setting CHECK_SIGNOFF build/signoff/$level]
set tolerance [flat_setting CHECK_TOLERANCE_NS 0.003]
set platform [flat_setting CHECK_PLATFORM [flat_setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
set srams [flat_setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set label "$level $mode $corner"

# sign-off's worst slack from its reports
set matches [glob -nocomplain -type d $signoff/timing/$mode/${corner}_*]
if {[llength $matches] != 1} {
  flat_fail "views_timing $label: no single sign-off timing folder for $mode $corner under $signoff"
}
set reports [lindex $matches 0]
foreach {side report} {setup setup.rpt hold hold.rpt} {
  set channel [open [flat_require "sign-off $side report" $reports/$report]]
  set slacks {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $channel
  if {![llength $slacks]} {
    flat_fail "views_timing $label: no slack in $reports/$report"
  }
  set signoff_slack($side) [tcl::mathfunc::min {*}$slacks]
}

# kit views of the corner and the partition's own
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  flat_fail "views_timing: unknown corner $corner"
}
read_liberty [flat_require liberty $platform/sg13g2_stdcell_$cell_corner($corner).lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [flat_require liberty $srams/${sram}_$sram_corner($corner).lib]
}
if {$level eq "egr_top"} {
  read_liberty [flat_require "partition liberty" $handoff/egr_port/egr_port_$corner.lib]
}

# hand-off netlist, constraints and parasitics
read_verilog [flat_require netlist $handoff/$level/$level.v]
if {[catch {link_design $level} message]} {
  flat_fail "views_timing $label: $level does not link ($message)"
}
set sdc [flat_require constraints $handoff/$level/$level.$mode.$corner.sdc]
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|read_sdc|include)\s} $text] || [string match */opt/signoff* $text]} {
  flat_fail "views_timing $label: $sdc reads another file"
}
if {[catch {read_sdc $sdc} message]} {
  flat_fail "views_timing $label: $sdc does not read ($message)"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef [flat_require parasitics $handoff/$level/$level.$corner.spef]

# every loaded net annotated
check_loaded_annotation "views_timing $label"

# worst slack against sign-off's
set failed 0
foreach {side delay} {setup max hold min} {
  set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  set difference [expr {$slack - $signoff_slack($side)}]
  if {abs($difference) < 5e-5} {
    set difference 0.0
  }
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s views_timing %s %s: %.4f ns, sign-off %.4f ns, difference %.4f ns" \
    $verdict $label $side $slack $signoff_slack($side) $difference]
}
exit $failed
