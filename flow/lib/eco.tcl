source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB_DIR)/cut_resistance.tcl
set start [clock seconds]
set results $::env(RESULTS_DIR)

# parasitics as sign-off extracts them
# The kit's rules are nominal. Sign-off scales their capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, and gives vias the technology LEF's
# resistance, where the platform's RC settings leave a tenth of it in the
# database. Both are done here too, so that the repair sees sign-off's slack.
proc read_signoff_parasitics {name} {
  # vias as the technology LEF
  set held [set_cut_resistance [tech_cut_resistance $::env(TECH_LEF)]]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set_cut_resistance $held

  # parasitics out of the database
  set nominal $::env(OBJECTS_DIR)/5_4_eco_$name.spef
  write_spef $nominal
  set block [ord::get_db_block]
  $block destroyParasitics [$block getNets]

  set spef [open $nominal]
  set text [read $spef]
  close $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set path $::env(OBJECTS_DIR)/5_4_eco_${name}_$corner.spef
    set spef [open $path w]
    puts -nonewline $spef $scaled
    close $spef
    read_spef -corner $corner $path
  }
  file delete $nominal
}

# slack and electrical state
# The fanout count crashes openroad unless a fanout report has run first.
proc report_state {name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -fields {fanout cap slew} -digits 3
    report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 3
  }
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3

  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      puts [format "ECO %s %s_%s_wns_ns %.3f" $name $check $corner \
        [expr {min(0.0, [sta::worst_slack -corner $corner -$delay])}]]
      puts [format "ECO %s %s_%s_tns_ns %.3f" $name $check $corner \
        [sta::total_negative_slack -corner $corner -$delay]]
    }
  }
  puts "ECO $name setup_violating_endpoints [sta::endpoint_violation_count max]"
  puts "ECO $name hold_violating_endpoints [sta::endpoint_violation_count min]"
  puts "ECO $name max_slew_violations [sta::max_slew_violation_count]"
  puts "ECO $name max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts "ECO $name max_fanout_violations [sta::max_fanout_violation_count]"
}

proc net_terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# routed database and constraints
# The database is read without the stage's written constraints, since the
# flow's own read on top of those stops openroad (ORD-2018). With
# clock_tree_built set, clocks are propagated and the port delays count from
# the built tree.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# timing before the round
read_signoff_parasitics before
report_state before

# routes taken out
# Every net is routed afresh below. With the routes in place, repair_timing
# on a resized cell crashed in the router (signal 11 in
# GlobalRouter::addDirtyNet, run port-09), so wires and guides go before the
# repairs, which then estimate changed nets from placement. The extracted
# parasitics stay on every other net.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# cells as routed
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set terminals {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terminals [$net getName] [net_terminals $net]
  }
}

# clock nets held
set clock_nets {}
set clock_terminals {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_terminals [$net getName] [net_terminals $net]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# rebuffer chains
# The earlier repairs can string single-fanout rebuffer cells along a path:
# 38 sg13g2_buf_1 and buf_2 in series on a pb_fetch credit path took 4.4 ns
# and bound the partition's setup at +0.10 ns (run port-16 trial). Chains of
# more than four such cells are taken out here, and the repairs below start
# again from the gates they joined. The names are listed, since remove_buffers
# without them strips every buffer.
set rebuffers [dict create]
foreach inst [$block getInsts] {
  if {[string match *rebuffer* [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    dict set rebuffers [$inst getName] $inst
  }
}
set chain_next [dict create]
set chain_fed [dict create]
dict for {name inst} $rebuffers {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set next [[lindex $loads 0] getInst]
  if {[dict exists $rebuffers [$next getName]]} {
    dict set chain_next $name [$next getName]
    dict set chain_fed [$next getName] 1
  }
}
set chain_cells {}
dict for {name inst} $rebuffers {
  if {[dict exists $chain_fed $name] || ![dict exists $chain_next $name]} continue
  set chain [list $name]
  while {[dict exists $chain_next [lindex $chain end]]} {
    lappend chain [dict get $chain_next [lindex $chain end]]
  }
  if {[llength $chain] > 4} {
    lappend chain_cells {*}$chain
  }
}
puts "ECO rebuffer_chain_cells [llength $chain_cells]"
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
}

# design and timing repair
# On a routed database repair_design builds each net that it repairs from the
# kept global routes, which fails on some nets here (RSZ-0074), so the nets
# that it changes are estimated from placement. The extracted parasitics stay
# on every other net, and repair_timing switches to routed estimates itself.
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src placement
# Its margins are wider than the flow's, because every net is routed again
# after it: a memory output at 80% of its load limit came back at 109% (run
# port-09).
repair_design -slew_margin 30 -cap_margin 40 -verbose

# The flow's margins of 0.20 and 0.15 ns cover the gap between estimated and
# extracted parasitics. Here every wire is laid again below, and the routed
# result read about 0.3 ns worse than the repair's view at 0.05, but at the
# flow's 0.20 the repair strung over 30 single-fanout buffers along one path,
# which then read 0.77 ns short. The hold margin is small too, since the
# flow's would pad paths that already pass. A level may set its own
# (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN in its config.mk).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# clock nets released and checked
foreach net $clock_nets {
  $net setDoNotTouch 0
}
dict for {name pins} $clock_terminals {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_terminals $net] ne $pins} {
    utl::error FLW 964 "The repair changed clock net $name."
  }
}

# legalize new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
    dict set changed $name 1
  } elseif {[dict get $before $name] ne $now} {
    if {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      incr resized
    }
    dict set changed $name 1
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "ECO cells_added $added"
puts "ECO cells_removed $removed"
puts "ECO cells_resized $resized"

# wires
# The detailed router reads a routed database's wires back wrongly. It stops
# on a wire that turns into a point with an extension (DRT-1010), and with
# those taken out it still found over 100,000 violations on the other wires
# and cleared few of them. So every signal wire is taken out, not only those
# of the nets whose pins changed or moved, and the router lays them again.
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $terminals $name] || [dict get $terminals $name] ne [net_terminals $net]} {
    incr changed_nets
  } else {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        incr changed_nets
        break
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets_changed $changed_nets"

# new global route
# The global route is built afresh for the changed netlist. An incremental
# one left the nets that the repair added without guides, and the detailed
# router then left them open.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# flow's detailed route settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt] $route_args]
detailed_route {*}$route_args

# antenna repair
# Diodes go on every net above 70% of the limit, because the changed nets are
# routed again and a long net can come back over it.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr count }
  }
  return $count
}
set diodes [diode_count]
repair_antennas -ratio_margin 30
if {[diode_count] > $diodes} {
  detailed_route {*}$route_args
}
puts "ECO diodes_added [expr {[diode_count] - $diodes}]"
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# route checks
set violations [drt::detailed_route_num_drvs]
puts "ECO route_violations $violations"
if {$violations > 0} {
  utl::error FLW 961 "$violations detailed route violations after the ECO round."
}
if {![design_is_routed -verbose]} {
  utl::error FLW 962 "Nets are left unrouted after the ECO round."
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {$open_supplies} {
  utl::error FLW 963 "$open_supplies supply pins are not connected after the ECO round."
}

# result replaces the input
# It is written before the extraction below, which drops the router's
# min-area patches from the database.
file copy -force $results/5_route.odb $results/5_route_pre_eco.odb
write_db $results/5_route.odb

# timing after the round
read_signoff_parasitics after
report_state after
puts "ECO run_time_s [expr {[clock seconds] - $start}]"
