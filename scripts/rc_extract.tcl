# slow-corner extraction of a routed database in the way that sign-off
# extracts, as a reference for a stage that sign-off did not extract
# (RC_DB RC_SPEF; capacitance scale RC_SCALE, 1.12 unless given)

foreach name {RC_DB RC_SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL rc_extract: $name is not set"
    exit 1
  }
}
set scale [expr {[info exists ::env(RC_SCALE)] ? $::env(RC_SCALE) : 1.12}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set rules [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

read_db $::env(RC_DB)

# cut resistance of the technology LEF, which the flow's stages overwrite
source [file dirname [file normalize [info script]]]/../flow/lib/cut_resistance.tcl
set_cut_resistance [tech_cut_resistance $flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(RC_SPEF).nominal
set channel [open $::env(RC_SPEF).nominal]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  puts "FAIL rc_extract: no C_UNIT line in the extraction"
  exit 1
}
set channel [open $::env(RC_SPEF) w]
puts -nonewline $channel $text
close $channel
file delete $::env(RC_SPEF).nominal
