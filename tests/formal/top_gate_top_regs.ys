# rdata_q now loads only with a reply, so it and the read data taken from it
# are not matched, nor ack_rdata, which the miter proof covers
read_slang --top top_regs_1p3 --top top_regs --single-unit --ignore-timing --ignore-assertions rtl/egr_pkg.sv rtl/sync_2ff.sv build/gate_proofs_top/release/top_regs_1p3.sv rtl/top_regs.sv tests/formal/top_clock_gate.sv
proc
flatten top_regs top_regs_1p3

# functional mode, every gate on its enable alone
delete -port top_regs/w:scan_en
cd top_regs
connect -set scan_en 1'b0
cd ..
opt_clean
clk2fflogic
opt_clean

equiv_make -blacklist tests/formal/top_gate_top_regs.blacklist top_regs_1p3 top_regs equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
