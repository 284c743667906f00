# FILL_DB=final.odb FILL_GROUNDED=grounded.odb openroad -no_init -exit scripts/fill_ground.tcl
# a copy of a routed database with every metal fill shape on the ground net

read_db $::env(FILL_DB)
set block [ord::get_db_block]

set ground [$block findNet VSS]
if {$ground eq "NULL" || ![$ground isSpecial] || [$ground getSigType] ne "GROUND"} {
  puts "FAIL fill_ground: [$block getName] has no special ground net VSS"
  exit 1
}

# fill shapes as ground wires
# The extraction reads only nets, so each shape becomes a box of a special
# wire of VSS, which it then takes as grounded metal beside the signal wires.
set wire [odb::dbSWire_create $ground ROUTED]
set areas [dict create]
set count 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  set layer [$fill getTechLayer]
  odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  dict incr areas [$layer getName] [expr {[$box dx] * [$box dy]}]
  odb::dbFill_destroy $fill
  incr count
}
if {$count == 0} {
  puts "FAIL fill_ground: [$block getName] in $::env(FILL_DB) holds no fill shape"
  exit 1
}

set dbu [$block getDbUnitsPerMicron]
puts "fill_ground: $count fill shapes of [$block getName] on VSS"
dict for {layer area} $areas {
  puts [format "fill_ground: %s %.0f um2" $layer [expr {$area / double($dbu * $dbu)}]]
}
write_db $::env(FILL_GROUNDED)
