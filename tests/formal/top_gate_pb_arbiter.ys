read_slang --top pb_arbiter_1p3 --top pb_arbiter --single-unit --ignore-timing --ignore-assertions build/gate_proofs_top/release/pb_arbiter_1p3.sv rtl/pb_arbiter.sv tests/formal/top_clock_gate.sv
proc
flatten pb_arbiter pb_arbiter_1p3

# functional mode, every gate on its enable alone
delete -port pb_arbiter/w:scan_en
cd pb_arbiter
connect -set scan_en 1'b0
cd ..
opt_clean
clk2fflogic
opt_clean

equiv_make pb_arbiter_1p3 pb_arbiter equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
