# settings and failures shared by the flat checks

proc flat_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat_fail {message} {
  puts "FAIL $message"
  exit 1
}

proc flat_require {what path} {
  if {![file isfile $path]} {
    flat_fail "$::flat_check: $what is missing ($path)"
  }
  if {[file size $path] == 0} {
    flat_fail "$::flat_check: $what is empty ($path)"
  }
  return $path
}

# liberty of one corner, as sign-off reads it
proc check_corner_name {corner} {
  array set names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  if {![info exists names($corner)]} {
    flat_fail "$::flat_check: unknown corner $corner (slow, typ or fast)"
  }
  return $names($corner)
}

proc check_read_liberty {corner} {
  array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  set cells [flat_setting CHECK_CELL_LIBS [flat_setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
  set srams [flat_setting CHECK_SRAM_LIBS [flat_setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
  set files [list $cells/sg13g2_stdcell_[check_corner_name $corner].lib]
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    lappend files $srams/${sram}_$sram_corner($corner).lib
  }
  foreach path $files {
    read_liberty [flat_require "liberty $corner" $path]
  }
}

# timing as sign-off sets it
proc check_analysis {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# loaded nets without parasitics
# Unconnected outputs (the write ports' read data, the tree's dummy loads)
# have no net to annotate and are left out.
proc check_loaded_annotation {label} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {[regexp -all {Found \d+} $annotation] != 2} {
    flat_fail "$label: unread parasitic annotation report"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      flat_fail "$label: unannotated driver $name not found"
    }
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    flat_fail "$label: [llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
  }
}
