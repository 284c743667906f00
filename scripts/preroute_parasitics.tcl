# netlist and estimated parasitics of a database before routing, as a stand-in
# for a level's final netlist and extraction while those are not built

foreach name {PREROUTE_LEVEL PREROUTE_DB PREROUTE_OUT PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL preroute: $name is not set"
    exit 1
  }
}
set level $::env(PREROUTE_LEVEL)
set database $::env(PREROUTE_DB)
set output $::env(PREROUTE_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rc_settings [file join [file dirname [file normalize [info script]]] .. flow lib rc.tcl]
foreach path [list $database $kit $rc_settings] {
  if {![file exists $path]} {
    puts "FAIL preroute: $path is missing"
    exit 1
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
if {$level eq "egr_top"} {
  if {![info exists ::env(PREROUTE_PARTITION_LIB)] || ![file isfile $::env(PREROUTE_PARTITION_LIB)]} {
    puts "FAIL preroute: the partition's view PREROUTE_PARTITION_LIB is missing"
    exit 1
  }
  read_liberty $::env(PREROUTE_PARTITION_LIB)
}
read_db $database
source $rc_settings

# placement estimate
# the session has one corner, which takes the slow corner's wire values, and
# its file stands in for typ and fast too
file mkdir $output
estimate_parasitics -placement -spef_file $output/$level.spef
write_verilog $output/$level.v
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  file copy -force $output/$level.spef $output/$level.$corner.spef
}
file delete $output/$level.spef
puts "wrote $output/$level.v and $output/$level.CORNER.spef for each corner"
