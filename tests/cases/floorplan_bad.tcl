# A deliberately bad partition for the floorplan check: the fragment buffer
# turned to face south, gmii_txd[0] moved to the west end of the south edge,
# the Metal5 straps of VDD taken out, one spare gate's input cut from its
# tie cell, another's second input moved onto its first input's tie net, and
# a spare flip-flop's reset moved onto its set's tie net, which takes it out
# of reset.
read_db $::env(FLOORPLAN_GOOD)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}

set bterm [$block findBTerm "gmii_txd\[0\]"]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set dbu [$block getDbUnitsPerMicron]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer Metal2] \
  [expr {10 * $dbu}] 0 [expr {round(10.3 * $dbu)}] [expr {round(0.9 * $dbu)}]
$bpin setPlacementStatus PLACED

foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5" && [$wire getDX] > 500 * $dbu} {
      odb::dbSBox_destroy $wire
    }
  }
}

proc spare_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no $inst_name to break"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin_name is open already"
  }
  return $iterm
}

# moves a spare input onto another input's net, or off every net; the cell
# and the nets keep their dont_touch
proc move_spare_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set objects [list $inst $old]
  if {$net ne "NULL"} { lappend objects $net }
  set kept {}
  foreach object $objects {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $objects state $kept {
    $object setDoNotTouch $state
  }
}

move_spare_pin [spare_pin spare_regs_nand2_0 A] "NULL"
move_spare_pin [spare_pin spare_regs_nand2_1 B] [[spare_pin spare_regs_nand2_1 A] getNet]
move_spare_pin [spare_pin spare_regs_dff_0 RESET_B] [[spare_pin spare_regs_dff_0 SET_B] getNet]

write_db $::env(FLOORPLAN_BAD)
