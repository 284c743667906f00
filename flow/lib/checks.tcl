source $::env(FLOW_LIB_DIR)/load.tcl
flow_load $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# endpoints, clocks and loops
# the scan inputs of the flip-flops stay open until the chains are stitched,
# and a spare flip-flop's clock is tied, so both are counted apart from the
# other unconstrained endpoints and unclocked pins
# An input that the mode holds by case analysis and defines no clock on, such
# as scan_clk in func, leaves the partitions' scan_clk checks disabled, and
# check_setup still lists every pin with such a check as unconstrained. These
# pins count apart when every other check into them is timed.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set held_ports {}
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1} && [get_full_name $port] ni $clock_sources} {
    lappend held_ports [get_full_name $port]
  }
}

proc on_held_port {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] in $::held_ports} {
      return 1
    }
  }
  return 0
}

proc checked_against_held {pin} {
  set held 0
  set clocked 0
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] ne "setup"} continue
    set clock_pin [$edge from_pin]
    if {[llength [get_property $clock_pin clocks]]} {
      set clocked 1
    } elseif {[$edge is_disabled_constant] && [on_held_port $clock_pin]} {
      set held 1
    } else {
      return 0
    }
  }
  if {$clocked && [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    return 0
  }
  return $held
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set open_scan 0
set tied_clocks 0
set held_clocks 0
set held_ends 0
set section ""
set findings {}
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match "Warning:*" $line]} {
    set section $line
    continue
  }
  set pin [sta::find_pin $line]
  if {$pin ne "NULL" && $pin ne "" && [file tail $line] in {SCD SCE} && [$pin net] eq "NULL"} {
    incr open_scan
    continue
  }
  if {$pin ne "NULL" && $pin ne "" && [file tail $line] eq "CLK" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied_clocks
    continue
  }
  if {$pin ne "NULL" && $pin ne "" && [string match "*unclocked*" $section] && [on_held_port $pin]} {
    incr held_clocks
    continue
  }
  if {$pin ne "NULL" && $pin ne "" && [string match "*unconstrained endpoint*" $section] && [checked_against_held $pin]} {
    incr held_ends
    continue
  }
  lappend findings $line
}
puts "unstitched scan inputs: $open_scan"
puts "flip-flops with a tied clock (spares): $tied_clocks"
puts "inputs held by case analysis with no clock: [join $held_ports]"
puts "clock pins on those inputs: $held_clocks"
puts "endpoints with setup checks against those clock pins: $held_ends"
if {$findings ne {}} {
  puts [join [lrange $findings 0 40] "\n"]
  lappend failures "check_setup: [llength $findings] lines of unconstrained or unclocked logic"
}

# macro legality
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set expected ""
  foreach {pattern orientation} $::env(MACRO_ORIENTATIONS) {
    if {[string match $pattern $name]} {
      set expected $orientation
      break
    }
  }
  if {[$inst getOrient] ne $expected} {
    lappend failures "macro $name is [$inst getOrient], not [expr {$expected eq {} ? {listed} : $expected}]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros: [llength $macros]"

# supply pins and grids
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not connected"
}
set grid_args [expr {$::env(FLOW_STAGE) eq "global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# cell legality after detailed placement
if {$::env(FLOW_STAGE) eq "detail" && [catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

if {$failures ne {}} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 930 "[llength $failures] flow checks failed on $::env(FLOW_DB)"
}
puts "flow checks passed on $::env(FLOW_DB)"
