set name $::env(DESIGN_NAME)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set source_sdc constraints/$name.$mode.sdc
set output $::env(FLOW_HANDOFF_SDC)

# the routed level as sign-off reads it
# The parasitics are read ahead of the constraints as well as after them,
# because the port budgets pick their reference register from the clock
# arrivals that the constraints find.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
set spef $::env(FLOW_EXTRACTED)/$name.$corner.spef
read_spef $spef
set ::clock_tree_built 1
cd $::env(FLOW_PROJECT)
source $source_sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# clock arrival at a reference register, in the session's time unit
# A port delay with a reference pin counts from that pin's late arrival for
# -max and its early arrival for -min, with no reconvergence credit, so the
# same sum written as a number times the port exactly alike.
proc reference_arrival {pin_name clock_name edge side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set arrivals {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> clock clock_mark]
        && $clock eq $clock_name && $clock_mark eq $mark} {
      lappend arrivals [$path arrival]
    }
  }
  $paths finish
  if {![llength $arrivals]} {
    utl::error FLW 940 "no $edge arrival of $clock_name at $pin_name"
  }
  set arrival [tcl::mathfunc::$side {*}$arrivals]
  set edge_time [[sta::find_clock $clock_name] time $edge]
  return [sta::time_sta_ui [expr {$arrival - $edge_time}]]
}

# constraints as the timer holds them
set held $output.held
write_sdc -no_timestamp -digits 6 $held
set input [open $held]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $held

# port delays with their reference arrivals added
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]*)\}\] (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set written {}
set references {}
set converted 0
foreach line $lines {
  if {[string match #* $line]} {
    continue
  }
  if {![regexp $pattern $line -> command delay clock options pin objects]} {
    if {[string match *-reference_pin* $line]} {
      utl::error FLW 941 "unread reference pin in: $line"
    }
    lappend written $line
    continue
  }
  set edge [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side *" $options]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [reference_arrival $pin $clock $edge $side]
    dict set references "$clock $edge" $side [format %.6f $arrival]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    regsub -all { -(min|max) } " $options" " " others
    lappend written [format "%s %.6f -clock \[get_clocks {%s}\] -%s%s%s" \
      $command $value $clock $side $others $objects]
  }
  incr converted
}
if {!$converted} {
  utl::warn FLW 942 "$source_sdc sets no port delay with a reference pin"
}

# the hand-off file
set file [open $output w]
puts $file "# written by flow/lib/handoff_sdc.tcl from $source_sdc on the routed $name at the $corner corner"
puts $file "# Port budgets count from the mean register clock arrival. Here they include"
puts $file "# these arrivals, which hold only with this corner's parasitics:"
dict for {key sides} $references {
  lassign $key clock edge
  set times {}
  foreach side {min max} {
    if {[dict exists $sides $side]} {
      lappend times "[dict get {min early max late} $side] [dict get $sides $side] ns"
    }
  }
  puts $file "#   $clock $edge, [join $times {, }]"
}
puts $file [join $written \n]
close $file
puts "wrote $output with $converted port delays made numeric"
