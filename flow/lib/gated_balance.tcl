# gated nets of core_clk against the ungated registers
# The tree builder gives each gated net a tree of its own but balances it only
# coarsely against the free branches: in release 1.3 the partition's gated
# nets arrived up to 0.154 ns before the ungated mean at slow (run port-15).
# Each gated net whose mean lies more than half a stage early gets a chain of
# sg13g2_buf_4 stages between its gate and its tree, at the gate. A net that
# arrives late cannot be corrected here and is reported.

# flip-flop clock pins behind a gated net, through its tree
proc ::gated_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend sinks [$iterm getName]
        continue
      }
      foreach output_name {X Y} {
        set output [$inst findITerm $output_name]
        if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc ::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 1001 "$pin has no clock arrival."
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc ::balance_gated_nets {rounds stage_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set_case_analysis 0 [get_ports test_mode]
    set gates {}
    set gated_pins [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
      set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks] == 0} continue
      lappend gates [list $inst $sinks]
      foreach sink $sinks { dict set gated_pins $sink 1 }
    }
    set ungated {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $gated_pins $name]} continue
      if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend ungated $name
    }
    set target [mean_arrival $ungated]
    set changed 0
    foreach entry $gates {
      lassign $entry inst sinks
      set offset [expr {[mean_arrival $sinks] - $target}]
      set stages [expr {round(-$offset / $stage_delay)}]
      if {$offset > 0.15} {
        utl::warn FLW 1002 [format "%s: gated net %.3f ns after the ungated mean" [$inst getName] $offset]
      }
      if {$stages < 1} continue
      set output [$inst findITerm GCLK]
      set tree_net [$output getNet]
      $output disconnect
      set line gate_delay_$added
      set net [odb::dbNet_create $block ${line}_in]
      $net setSigType CLOCK
      $output connect $net
      lassign [$inst getLocation] x y
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set name ${line}_$stage
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        if {$stage == $stages} {
          set net $tree_net
        } else {
          set net [odb::dbNet_create $block ${name}_out]
          $net setSigType CLOCK
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
      }
      utl::info FLW 1003 [format "%s round %d: %.3f ns from the ungated mean %.3f ns, %d stages" \
        [$inst getName] $round $offset $target $stages]
      incr added $stages
      incr changed
    }
    unset_case_analysis [get_ports test_mode]
    if {!$changed} break
    detailed_placement
  }
  estimate_parasitics -placement
  utl::info FLW 1004 "$added delay stages behind the clock gates"
}
