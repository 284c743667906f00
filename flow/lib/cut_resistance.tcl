# cut resistance per layer from a technology LEF
# The flow's stages keep a tenth of it in the database, and sign-off's
# extraction reads the LEF's own figures, so every extraction that stands in
# for sign-off's sets these first.
proc tech_cut_resistance {lef_path} {
  set lef [open $lef_path]
  set layer ""
  set cut 0
  set resistance {}
  while {[gets $lef line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      dict set resistance $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $layer} {
      set layer ""
    }
  }
  close $lef
  if {[dict size $resistance] == 0} {
    error "no cut layer with a resistance in $lef_path"
  }
  return $resistance
}

# set them in the database, returning the figures that they replace
proc set_cut_resistance {resistance} {
  set tech [ord::get_db_tech]
  set replaced {}
  dict for {layer ohms} $resistance {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "cut layer $layer is not in the database"
    }
    dict set replaced $layer [$tech_layer getResistance]
    $tech_layer setResistance $ohms
  }
  return $replaced
}
