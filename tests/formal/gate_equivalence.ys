read_slang --top UNIT_release --top UNIT --single-unit --ignore-timing --ignore-assertions rtl/egr_pkg.sv RELEASE_FILE GATED_FILE tests/formal/clock_gate_model.sv tests/formal/sram_stub.sv
TIE_SCAN
proc
memory_map
clk2fflogic
equiv_make UNIT_release UNIT equiv
hierarchy -top equiv
equiv_induct -seq 4
equiv_status -assert
