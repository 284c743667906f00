read_slang --top fetch_open --top fetch_gated --single-unit --ignore-timing --ignore-assertions rtl/pb_fetch.sv tests/formal/clock_gate_model.sv tests/formal/fetch_gating.sv
proc
memory_map
opt_clean
clk2fflogic
# the frame inputs, and the length decoded from them, differ outside start
# cycles by construction, so only registers and outputs are matched
equiv_make -blacklist tests/formal/fetch_gating.blacklist fetch_open fetch_gated equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
