read_slang --top stats_engine_1p3 --top stats_engine --single-unit --ignore-timing --ignore-assertions build/gate_proofs_top/release/stats_engine_1p3.sv rtl/stats_engine.sv tests/formal/top_clock_gate.sv
proc
flatten stats_engine stats_engine_1p3

# functional mode, every gate on its enable alone
delete -port stats_engine/w:scan_en
cd stats_engine
connect -set scan_en 1'b0
cd ..
opt_clean
clk2fflogic
opt_clean

equiv_make stats_engine_1p3 stats_engine equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
