add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, TopMetal1 and TopMetal2 straps
# TopMetal2 carries the supply across the die from its west and east edges,
# where its straps reach the die boundary for the chip's grid to join them,
# and the strips' cells reach it through TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 9.00
# The offset puts one strap of each net over the north strip, whose TopMetal1
# straps join nothing else, both whole under the core's top edge. At 12 um the
# strip had only VDD, and the grid's channel repair added a VSS strap cut to
# 2.5 um, 4.47 um from its neighbour, which breaks TM2.bR (run top-09).
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -pitch 37.80 -offset 20.62 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions, joined at their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells $::env(PARTITION) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# statistics memories, Metal5 straps across their Metal4 rails
define_pdn_grid -name memories -macro -cells $::env(SRAMS) -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.00 -pitch 20.16 -offset 6.00
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
