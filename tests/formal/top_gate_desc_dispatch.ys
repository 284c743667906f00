read_slang --top desc_dispatch_1p3 --top desc_dispatch --single-unit --ignore-timing --ignore-assertions build/gate_proofs_top/release/desc_dispatch_1p3.sv rtl/desc_dispatch.sv tests/formal/top_clock_gate.sv
proc
flatten desc_dispatch desc_dispatch_1p3

# functional mode, every gate on its enable alone
delete -port desc_dispatch/w:scan_en
cd desc_dispatch
connect -set scan_en 1'b0
cd ..
opt_clean
clk2fflogic
opt_clean

equiv_make desc_dispatch_1p3 desc_dispatch equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
