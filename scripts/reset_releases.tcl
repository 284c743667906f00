# reset releases of the loaded design, found from the netlist and checked at
# every asynchronous reset pin; sourced by flat_timing.tcl and reset_report.tcl

proc release_ns {seconds} {
  format "%.3f" [expr {$seconds * 1e9}]
}

proc release_tied {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# reset pins
# Every register's RESET_B and SET_B, except those tied to a constant, which
# release nothing.
proc release_reset_pins {} {
  set pins {}
  set tied 0
  foreach cell [all_registers -cells] {
    foreach name {RESET_B SET_B} {
      foreach pin [get_pins -quiet -of_objects $cell -filter "name == $name"] {
        if {[release_tied $pin]} {
          incr tied
          continue
        }
        lappend pins $pin
      }
    }
  }
  return [list $pins $tied]
}

# path ends from one release: recovery, removal and bounds to partition pins
proc release_figures {from partition_pins} {
  set figures [dict create recovery 0 removal 0 bound 0 domains {} ends {} partition {}]
  foreach delay {max min} {
    set found [find_timing_paths -from $from -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $found {
      set role [$path_end check_role]
      set end [get_full_name [get_property $path_end endpoint]]
      set slack [$path_end slack]
      if {[dict exists $partition_pins $end]} {
        dict set figures partition $end $delay [list $slack [$path_end is_path_delay]]
        continue
      }
      if {$role ni {recovery removal}} continue
      dict incr figures $role
      set worst_key worst_$role
      if {![dict exists $figures $worst_key] || $slack < [dict get $figures $worst_key]} {
        dict set figures $worst_key $slack
        dict set figures ${role}_end $end
      }
      if {$role eq "recovery"} {
        dict lappend figures ends $end
        if {[$path_end is_path_delay]} { dict incr figures bound }
        set clock [get_property $path_end endpoint_clock]
        if {$clock ne "" && $clock ne "NULL"} {
          set name [get_name $clock]
          if {$name ni [dict get $figures domains]} { dict lappend figures domains $name }
        }
      }
    }
  }
  return $figures
}

# release_table DESIGN MODE CORNER SYNCHRONIZERS
# Returns the table's rows, its notes and the failures. SYNCHRONIZERS is the
# number of reset_sync instances that the design holds.
proc release_table {design mode corner synchronizers} {
  set failures {}

  # releases named by the netlist
  # Each synchronizer releases its domain from its last stage, and the reset
  # pins release the synchronizers' stages.
  set releases {}
  foreach bypass [get_cells -quiet -hierarchical *u_bypass] {
    set sync [string range [get_full_name $bypass] 0 end-[string length /u_bypass]]
    set last_stages [get_cells -quiet $sync/stage2*]
    if {[llength $last_stages] == 0} {
      lappend failures "FAIL release $sync: reset synchronizer without a last stage"
      continue
    }
    lappend releases [list $sync synchronizer [get_pins -of_objects $last_stages -filter "name == CLK"]]
  }
  if {[llength $releases] != $synchronizers} {
    lappend failures "FAIL release: [llength $releases] reset synchronizers in $design, not $synchronizers"
  }
  set reset_ports [get_ports -quiet *rst_n]
  if {[llength $reset_ports] == 0} {
    lappend failures "FAIL release: $design has no reset pin"
  }
  foreach port $reset_ports {
    lappend releases [list [get_full_name $port] pin $port]
  }

  # the partition's reset pins, where the top is read with the partition's view
  set partition_pins [dict create]
  foreach pin [get_pins -quiet u_port*/core_rst_n] {
    if {[get_property $pin is_hierarchical]} continue
    dict set partition_pins [get_full_name $pin] 1
  }

  # every reset pin's worst recovery path
  # A pin reached from no release named above adds its start as a release of
  # its own, so that each pin is covered by one row.
  lassign [release_reset_pins] reset_pins tied
  if {[llength $reset_pins] == 0} {
    lappend failures "FAIL release: no reset pin of a register in $design"
  }
  set starts [dict create]
  set constrained [dict create]
  foreach path_end [find_timing_paths -to $reset_pins -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
    if {[$path_end check_role] ne "recovery"} continue
    set end [get_full_name [get_property $path_end endpoint]]
    dict set constrained $end 1
    dict set starts $end [get_property $path_end startpoint]
  }
  set unconstrained {}
  foreach pin $reset_pins {
    if {![dict exists $constrained [get_full_name $pin]]} { lappend unconstrained [get_full_name $pin] }
  }

  set rows {}
  set covered [dict create]
  set pending $releases
  set added [dict create]
  while {[llength $pending]} {
    set next {}
    foreach release $pending {
      lassign $release name kind from
      set figures [release_figures $from $partition_pins]
      foreach end [dict get $figures ends] { dict set covered $end 1 }
      lappend rows [list $name $kind $figures]
    }
    foreach {end start} $starts {
      if {[dict exists $covered $end]} continue
      if {[$start is_top_level_port]} {
        set key [get_full_name $start]
        set kind pin
      } else {
        set key [get_full_name [get_cells -of_objects $start]]
        set kind register
      }
      if {[dict exists $added $key]} continue
      dict set added $key 1
      lappend next [list $key $kind $start]
    }
    set pending $next
  }

  # table
  set lines {}
  set format "%-8s %-5s %-4s %-42s %-16s %9s %9s %9s  %s"
  foreach row [lsort -index 0 $rows] {
    lassign $row name kind figures
    set recovery_count [dict get $figures recovery]
    set removal_count [dict get $figures removal]
    foreach role {recovery removal} {
      set $role -
      if {[dict exists $figures worst_$role]} { set $role [release_ns [dict get $figures worst_$role]] }
    }
    set bound [dict get $figures bound]
    set domains [release_domains [dict get $figures domains]]
    set label $kind
    if {$recovery_count > 0 && $bound == $recovery_count} {
      set label "$kind, bound"
      if {$removal_count == 0} { set removal "false" }
    }
    if {$recovery_count == 0 && $kind eq "synchronizer" && $mode eq "shift"} {
      set label "bypassed"
    }
    lappend lines [format $format $design $mode $corner $name $label $recovery_count $recovery $removal $domains]

    if {$recovery_count == 0 && !($kind eq "synchronizer" && $mode eq "shift")} {
      lappend failures "FAIL release $name: releases no reset pin in $mode"
    }
    foreach role {recovery removal} {
      if {[dict exists $figures worst_$role] && [dict get $figures worst_$role] < 0} {
        lappend failures "FAIL release $name: $role slack [release_ns [dict get $figures worst_$role]] ns at [dict get $figures ${role}_end]"
      }
    }
    if {$bound < $recovery_count && $removal_count < $recovery_count} {
      lappend failures "FAIL release $name: [expr {$recovery_count - $removal_count}] of its $recovery_count reset pins have no removal check"
    }
    foreach pin [lsort [dict keys [dict get $figures partition]]] {
      set ends [dict get $figures partition $pin]
      set label "partition pin"
      set late -
      set early -
      if {[dict exists $ends max]} {
        lassign [dict get $ends max] slack bounded
        set late [release_ns $slack]
        if {$bounded} {
          set label "partition, bound"
          set early false
        }
        if {$slack < 0} {
          lappend failures "FAIL release $name: slack [release_ns $slack] ns to $pin"
        }
      }
      if {[dict exists $ends min]} {
        lassign [dict get $ends min] slack bounded
        set early [release_ns $slack]
        if {$slack < 0} {
          lappend failures "FAIL release $name: early slack [release_ns $slack] ns to $pin"
        }
      }
      lappend lines [format $format $design $mode $corner "$name to $pin" $label 1 $late $early -]
      dict unset partition_pins $pin
    }
  }
  foreach pin [dict keys $partition_pins] {
    lappend failures "FAIL release: the partition's reset pin $pin is reached by no bound from a reset pin"
  }
  if {[llength $unconstrained]} {
    lappend failures "FAIL release: [llength $unconstrained] reset pins without a recovery check ([join [lrange $unconstrained 0 4] {, }])"
  }
  set uncovered 0
  foreach end [dict keys $constrained] {
    if {![dict exists $covered $end]} { incr uncovered }
  }
  if {$uncovered} {
    lappend failures "FAIL release: $uncovered reset pins that no row covers"
  }

  set notes [list "$design $mode $corner: [llength $reset_pins] reset pins of registers in $design, [dict size $covered] covered by the rows, $tied tied to a constant"]
  return [list $lines $notes $failures]
}

proc release_header {} {
  format "%-8s %-5s %-4s %-42s %-16s %9s %9s %9s  %s" design mode corn release kind endpoints recovery removal domain
}

proc release_notes {} {
  list "Endpoints are the reset pins of registers that a release reaches, recovery and removal the worst slack there." \
    "bound: released asynchronously under a set_max_delay bound, whose removal the constraints make a false path (false)." \
    "bypassed: a synchronizer that test_mode bypasses in shift, where the reset pins release every register." \
    "partition pin: the top read with the partition's view, where no removal check ends at core_rst_n (-); the egr_port and flat rows give the partition's own reset pins."
}

# clock names with the four tx clocks as one
proc release_domains {clocks} {
  set clocks [lsort $clocks]
  if {[llength $clocks] == 0} { return - }
  set tx [lsearch -all -inline $clocks tx_clk?]
  if {[llength $tx] == 4} {
    set clocks [concat [lsearch -all -inline -not $clocks tx_clk?] tx_clk0-3]
  }
  join $clocks ,
}
