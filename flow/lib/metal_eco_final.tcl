# the changed level's final database, DEF and netlist
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set out $::env(ECO_OUT)
read_db $out/merged.odb

write_db $out/final.odb
deleteRoutingObstructions
write_def $out/final.def
write_verilog $out/final.v -remove_cells [find_physical_only_masters]
