read_db $::env(FLOW_DB)
set name $::env(DESIGN_NAME)
set output_dir $::env(FLOW_EXTRACTED)

# netlist and layout
# Only cells without a signal pin are left out, so that the antenna diodes
# stay on their nets and load them as they do in the layout.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output_dir/$name.v
write_def $output_dir/$name.def

# parasitics as sign-off extracts them
# The kit's rules are nominal. Sign-off gives vias the technology LEF's
# resistance, where the platform's settings leave a tenth of it in the
# database, and scales capacitance by 1.12 at the slow corner and 0.88 at the
# fast one.

# vias as the technology lef
source $::env(FLOW_LIB_DIR)/cut_resistance.tcl
set_cut_resistance [tech_cut_resistance $::env(TECH_LEF)]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $output_dir/$name.spef
write_spef $nominal

# corners by capacitance
set spef [open $nominal]
set text [read $spef]
close $spef
# The divider is '|', as in sign-off's own files, so that a name that holds
# the '/' of the flattened hierarchy is read as it stands.
if {![regsub {\*DIVIDER /} $text {*DIVIDER |} text]} {
  utl::error FLW 931 "$nominal has no divider of /"
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 930 "$nominal has no C_UNIT of 1 PF to scale"
  }
  set output [open $output_dir/$name.$corner.spef w]
  puts -nonewline $output $scaled
  close $output
}
file delete $nominal
