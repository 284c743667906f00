source $::env(FLOW_LIB_DIR)/load.tcl
flow_load $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# endpoints, clocks and loops
# the scan inputs of the flip-flops stay open until the chains are stitched,
# and a spare flip-flop's clock is tied, so both are counted apart from the
# other unconstrained endpoints and unclocked pins
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set open_scan 0
set tied_clocks 0
set findings {}
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning:*" $line]} continue
  set pin [sta::find_pin $line]
  if {$pin ne "NULL" && $pin ne "" && [file tail $line] in {SCD SCE} && [$pin net] eq "NULL"} {
    incr open_scan
    continue
  }
  if {$pin ne "NULL" && $pin ne "" && [file tail $line] eq "CLK" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied_clocks
    continue
  }
  lappend findings $line
}
puts "unstitched scan inputs: $open_scan"
puts "flip-flops with a tied clock (spares): $tied_clocks"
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
