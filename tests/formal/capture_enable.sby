# the mutant is written by make formal-inputs
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top capture_miter --single-unit --ignore-timing egr_pkg.sv tx_scheduler.sv tx_scheduler_mutant.sv capture_miter.sv
prep -top capture_miter
# The schedulers' own assertions hold only for leave events that follow the
# port's frames, and frame_leave and leave_class are free here, so they are
# removed; the bench checks them.
select -assert-min 1 a:src=tx_scheduler*
chformal -assert -remove a:src=tx_scheduler*

[files]
rtl/egr_pkg.sv
rtl/tx_scheduler.sv
build/formal/mutant/tx_scheduler_mutant.sv
tests/formal/capture_miter.sv
