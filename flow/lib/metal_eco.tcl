# metal-only change of a routed database: the level's edits reconnect
# placed spare cells, and every net that gains a pin or changes its driver
# loses its wires, to be routed again on its own while every other wire is
# held
# A tie net loses its one pin here and is removed whole, wires and all,
# afterwards (metal_eco_trim.py).
source $::env(FLOW_LIB_DIR)/spares.tcl

namespace eval metal_eco {
  variable changed {}
  variable used {}
  variable freed {}
  # the kit's fanout limit
  variable max_fanout 8
}

proc metal_eco::inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "metal ECO: no instance $name"
  }
  return $inst
}

proc metal_eco::pin {inst_name pin_name} {
  set iterm [[metal_eco::inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "metal ECO: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc metal_eco::net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "metal ECO: no net $name"
  }
  return $net
}

proc metal_eco::touch {net} {
  variable changed
  if {[$net getName] ni $changed} {
    lappend changed [$net getName]
  }
}

proc metal_eco::new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 952 "metal ECO: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  metal_eco::touch $net
  return $net
}

proc metal_eco::connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    metal_eco::touch $old
    $iterm disconnect
  }
  $iterm connect $net
  metal_eco::touch $net
}

# a spare input INSTANCE/PIN is taken only while the cell's outputs are
# open; it leaves its tie net, and the cell's other inputs stay tied
proc metal_eco::use_spare {input} {
  variable used
  variable freed
  set name [file dirname $input]
  set inst [metal_eco::inst $name]
  if {![string match $spares::prefix* $name] || ![spares::is_free $inst]} {
    utl::error FLW 953 "metal ECO: $name is not a free spare cell"
  }
  set iterm [metal_eco::pin $name [file tail $input]]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match $spares::prefix* [$tie getName]]} {
    utl::error FLW 958 "metal ECO: $input is not tied"
  }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  lappend freed [list [$tie getName] $name [file tail $input]]
  $iterm disconnect
  $tie setDoNotTouch 1
  lappend used $name
  return $iterm
}

proc metal_eco::output {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  utl::error FLW 959 "metal ECO: [[$iterm getInst] getName] has no output"
}

# a register that keeps its flip-flop and stores the inverse of its old
# value, so that its reset value flips
# One spare inverting gate drives D from the old D net, the other takes
# every functional load of Q. A scan input stays on Q, so that the chains and
# the values shifted out after reset do not change.
proc metal_eco::invert_register {flop d_input q_input stem} {
  set d_in [metal_eco::use_spare $d_input]
  set q_in [metal_eco::use_spare $q_input]

  set d [metal_eco::pin $flop D]
  metal_eco::connect $d_in [$d getNet]
  set stored_d [metal_eco::new_net ${stem}_d]
  metal_eco::connect [metal_eco::output $d_in] $stored_d
  metal_eco::connect $d $stored_d

  set q [metal_eco::pin $flop Q]
  set q_net [$q getNet]
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm getInst] eq [$q getInst] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    utl::error FLW 954 "metal ECO: $flop drives no functional load"
  }
  set value [metal_eco::new_net ${stem}_q]
  metal_eco::connect [metal_eco::output $q_in] $value
  foreach iterm $loads {
    metal_eco::connect $iterm $value
  }
  metal_eco::connect $q_in $q_net
  utl::info FLW 955 "metal ECO: $flop stores the inverse, D through $d_input, [llength $loads] loads of Q through $q_input"
}

proc metal_eco::check_fanout {} {
  variable changed
  variable max_fanout
  set block [ord::get_db_block]
  foreach name $changed {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $max_fanout && ![string match $spares::prefix* $name]} {
      utl::error FLW 956 "metal ECO: $name has $loads loads, more than $max_fanout"
    }
  }
}

# edits
read_db $::env(ECO_START_DB)
source $::env(ECO_EDITS)
metal_eco::check_fanout

# used spares stay dont_touch as functional cells
foreach name [lsort -unique $metal_eco::used] {
  [metal_eco::inst $name] setDoNotTouch 1
}

# changed nets lose every wire
set block [ord::get_db_block]
foreach name $metal_eco::changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 957 "metal ECO: [llength [lsort -unique $metal_eco::used]] spare cells used, [llength $metal_eco::changed] nets to route"

set out $::env(ECO_OUT)
set file [open $out/changed_nets.txt w]
puts $file [join $metal_eco::changed \n]
close $file
set file [open $out/freed_pins.txt w]
foreach pin $metal_eco::freed {
  puts $file [join $pin \t]
}
close $file
set file [open $out/used_spares.txt w]
puts $file [join [lsort -unique $metal_eco::used] \n]
close $file
set file [open $out/lefs.txt w]
puts $file [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $file
write_db $out/edited.odb
