# A deliberately bad ECO database for the floorplan check: the first spare
# inverter whose input is still on a tie cell, so that the ECO did not use it,
# has its input taken off the tie net and left open.
read_db $::env(FLOORPLAN_GOOD)
set block [ord::get_db_block]

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set broken ""
foreach inst [$block getInsts] {
  if {![string match spare_*_inv_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net ne "NULL" && [tie_driven $net]} {
    set broken [$inst getName]
    break
  }
}
if {$broken eq ""} {
  error "no spare inverter on a tie net"
}

# the spare and its tie net are dont_touch, and stay so
set inst [$block findInst $broken]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "broken spare $broken"

write_db $::env(FLOORPLAN_BAD)
