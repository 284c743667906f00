read_db $::env(FLOW_DB)

# the supply straps of the named layers alone
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $::env(FLOW_GRID_LAYERS)}]]
}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
save_image -width 2400 {*}$options $::env(FLOW_IMAGE)
