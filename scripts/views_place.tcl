# the top placed from its hand-off DEF on the partition's hand-off LEF, then
# timed at the slow corner in func with the partition's hand-off Liberty

set flat_check views_place
source [file join [file dirname [info script]] check_settings.tcl]

set handoff [flat_setting CHECK_HANDOFF build/handoff]
set signoff [flat_setting CHECK_SIGNOFF build/signoff/egr_top]
set tolerance [flat_setting CHECK_TOLERANCE_NS 0.003]
set platform [flat_setting CHECK_PLATFORM [flat_setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set srams [flat_setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set failed 0

# layout
read_lef [flat_require "technology lef" $platform/lef/sg13g2_tech.lef]
read_lef [flat_require "cell lef" $platform/lef/sg13g2_stdcell.lef]
read_lef [flat_require "memory lef" $srams/lef/$sram.lef]
read_lef [flat_require "partition lef" $handoff/egr_port/egr_port.lef]
set def [flat_require "top def" $handoff/egr_top/egr_top.def]
if {[catch {read_def $def} message]} {
  flat_fail "views_place: $def does not read on the partition's LEF ($message)"
}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster egr_port]

# partition connections as the DEF gives them
set channel [open $def]
set text [read $channel]
close $channel
set partitions {}
foreach instance [$block getInsts] {
  if {[$instance getMaster] ne $master} {
    continue
  }
  set name [$instance getName]
  lappend partitions $name
  set connected 0
  foreach terminal [$instance getITerms] {
    if {[$terminal getNet] ne "NULL" && [[$terminal getMTerm] getSigType] ni {POWER GROUND}} {
      incr connected
    }
  }
  regsub -all {\W} $name {\\&} quoted
  set listed [regexp -all "\\(\\s+$quoted\\s+\\S+\\s+\\)" $text]
  if {$connected != $listed} {
    puts "FAIL views_place: $name has $connected signal connections on the LEF, and the DEF lists $listed"
    set failed 1
  }
}
if {[llength $partitions] != 4} {
  flat_fail "views_place: [llength $partitions] partitions in the DEF, not four"
}

# legality of the placement around the partitions' outlines
if {[catch {check_placement -verbose} message]} {
  puts "FAIL views_place: placement is not legal ($message)"
  set failed 1
}

# partition pins in the LEF, the pin order and the Liberty
set micron [$block getDbUnitsPerMicron]
set lef_pins {}
set supplies {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supplies [$terminal getName]
    continue
  }
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      dict set lef_pins [$terminal getName] [list [[$box getTechLayer] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]]
    }
  }
}
set channel [open [flat_require "pin order" $handoff/egr_port/egr_port.pins.csv]]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set ordered {}
foreach row $rows {
  lassign [split $row ,] edge order name direction layer x y
  dict set ordered $name [list $layer [format %.3f $x] [format %.3f $y]]
}
set mismatched 0
dict for {name place} $lef_pins {
  if {![dict exists $ordered $name] || [dict get $ordered $name] ne $place} {
    incr mismatched
  }
}
if {$mismatched || [dict size $ordered] != [dict size $lef_pins]} {
  puts "FAIL views_place: $mismatched of [dict size $lef_pins] LEF pins differ from the pin order's [dict size $ordered]"
  set failed 1
}

read_liberty [flat_require liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [flat_require liberty $srams/lib/${sram}_slow_1p08V_125C.lib]
read_liberty [flat_require "partition liberty" $handoff/egr_port/egr_port_slow.lib]
set liberty_pins {}
foreach port [get_lib_pins egr_port/*] {
  if {![$port is_bus] && [get_name $port] ni $supplies} {
    lappend liberty_pins [get_name $port]
  }
}
set lef_names [lsort [dict keys $lef_pins]]
if {$lef_names ne [lsort $liberty_pins]} {
  puts "FAIL views_place: the partition's LEF has [llength $lef_names] signal pins and its Liberty [llength $liberty_pins], not the same"
  set failed 1
}

# timing on the LEF-based layout
read_sdc [flat_require constraints $handoff/egr_top/egr_top.func.slow.sdc]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The database takes the '/' in a flattened name as its own divider, so the
# parasitics are read with theirs.
# The DEF escapes the '/' that the tree builder copies from a gated net's name
# into its buffers' and nets' names (clkbuf_5_5__f_u_top_regs\/reply_clk),
# and the database keeps the backslash, which no name in the parasitics has.
# Those names are written plain first.
set escaped 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    $object rename [string map {"\\/" "/"} $name]
    incr escaped
  }
}
puts "views_place: $escaped escaped names written plain"
sta::set_path_divider |
read_spef [flat_require parasitics $handoff/egr_top/egr_top.slow.spef]
sta::set_path_divider /
check_loaded_annotation views_place
set matches [glob -nocomplain -type d $signoff/timing/func/slow_*]
if {[llength $matches] != 1} {
  flat_fail "views_place: no single sign-off timing folder for func slow under $signoff"
}
foreach {side delay report} {setup max setup.rpt hold min hold.rpt} {
  set channel [open [flat_require "sign-off $side report" [lindex $matches 0]/$report]]
  set slacks [regexp -all -inline -line {^\s*-?[0-9.]+(?=\s+slack \((?:MET|VIOLATED)\))} [read $channel]]
  close $channel
  if {![llength $slacks]} {
    flat_fail "views_place: no slack in the sign-off $side report"
  }
  set reference [tcl::mathfunc::min {*}$slacks]
  set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  if {abs($slack - $reference) > $tolerance} {
    puts [format "FAIL views_place: %s %.4f ns on the LEF-based layout, sign-off %.4f ns" $side $slack $reference]
    set failed 1
  } else {
    puts [format "views_place: %s %.4f ns on the LEF-based layout, sign-off %.4f ns" $side $slack $reference]
  }
}

if {$failed} {
  puts "FAIL views_place"
  exit 1
}
puts "PASS views_place: [llength $partitions] partitions on the LEF, [llength $lef_names] pins agree with the pin order and the Liberty"
