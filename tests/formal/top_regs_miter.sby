[options]
mode prove
multiclock on

[engines]
abc pdr

# Both copies start with every register at zero but rdata_q, which is free in
# each. The miter's reset input is free in every step.
[script]
read_slang --top top_regs_miter --single-unit --ignore-timing egr_pkg.sv sync_2ff.sv top_regs_1p3.sv top_regs.sv top_clock_gate.sv top_regs_miter.sv
prep -flatten -top top_regs_miter
setundef -zero -init w:* w:u_release.rdata_q w:u_gated.rdata_q %u %d

[files]
rtl/egr_pkg.sv
rtl/sync_2ff.sv
build/gate_proofs_top/release/top_regs_1p3.sv
rtl/top_regs.sv
tests/formal/top_clock_gate.sv
tests/formal/top_regs_miter.sv
