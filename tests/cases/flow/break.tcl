# writes a copy of a placed level with one fault: its first macro turned and
# off the grid, or a cell cut from its supply
read_db $::env(FLOW_GOOD)
set block [ord::get_db_block]

switch $::env(FLOW_FAULT) {
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [$inst getOrigin] x y
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setOrigin [expr {$x + 1}] $y
        break
      }
    }
  }
  supply {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isFiller]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            puts "cut [$inst getName] from VDD"
          }
        }
        break
      }
    }
  }
}
write_db $::env(FLOW_BAD)
