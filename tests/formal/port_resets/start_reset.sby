# the mutant is written by make mutant-resets
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top start_miter --single-unit --ignore-timing egr_pkg.sv clock_gate_model.sv tx_scheduler.sv tx_scheduler_mutant.sv pb_fetch.sv start_miter.sv
prep -top start_miter
# The units' own assertions hold only for the port's traffic, and the inputs
# here are free, so they are removed; the bench checks them.
select -assert-min 1 a:src=tx_scheduler*
select -assert-min 1 a:src=pb_fetch*
chformal -assert -remove a:src=tx_scheduler* a:src=pb_fetch*
# Flip-flops behind a clock gate take its enable, so that one clock remains.
# formalff finds a gate only through a bitwise and, so the gate's logical and
# is mapped first.
flatten
simplemap t:$logic_and
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
rtl/egr_pkg.sv
tests/formal/clock_gate_model.sv
rtl/tx_scheduler.sv
build/mutants_resets/mutant/tx_scheduler_mutant.sv
rtl/pb_fetch.sv
tests/formal/port_resets/start_miter.sv
