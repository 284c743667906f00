# A deliberately bad partition for the floorplan check: the fragment buffer
# turned to face south, gmii_txd[0] moved to the west end of the south edge,
# the Metal5 straps of VDD taken out, and one spare gate's input cut from its
# tie cell.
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

set spare [$block findInst spare_regs_nand2_0]
if {$spare eq "NULL"} {
  error "no spare_regs_nand2_0 to break"
}
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
[$spare findITerm A] disconnect

write_db $::env(FLOORPLAN_BAD)
