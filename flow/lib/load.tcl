# a stage's database and the committed constraints
# every object query of the constraints must match, so that a constraint on a
# renamed or missing object stops the flow instead of warning
source $::env(SCRIPTS_DIR)/util.tcl

proc flow_load {db_name} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::strict_$command] eq ""} {
      rename ::$command ::strict_$command
      proc ::$command {args} [string map [list COMMAND $command] {
        set found [::strict_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
          utl::error FLW 920 "COMMAND $args matches nothing"
        }
        return $found
      }]
    }
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  if {[file pathtype $db_name] ne "absolute"} {
    set db_name $::env(RESULTS_DIR)/$db_name
  }
  read_db $db_name
  read_sdc $::env(FLOW_SDC)
  source $::env(LAYER_PARASITICS_FILE)
}
