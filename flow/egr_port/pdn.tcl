# supply nets
# the memories' array and periphery rails both go to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, Metal5 and TopMetal1 straps
# The straps are the block's supply pins, which the top joins from TopMetal2.
# The Metal5 straps run along the middle of a row, clear of the rails'
# via stacks under the TopMetal1 straps. A strap over a rail cuts that
# rail's stacks, and the grid generator then finds it unconnected.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.60 -pitch 37.80 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 9.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memory grid
# the memories' rails run upright on Metal4 under the core grid's Metal5
# straps
define_pdn_grid -name memories -macro -cells $::env(SRAMS) -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid memories -layers {Metal4 Metal5}
