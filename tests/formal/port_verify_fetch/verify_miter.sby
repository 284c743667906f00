# the mutant is written by make mutant-fetch
[options]
mode prove
multiclock on

[engines]
smtbmc z3

[script]
read_slang --top verify_miter --single-unit --ignore-timing mm_verify.sv mm_verify_mutant.sv clock_gate_model.sv verify_miter.sv
prep -flatten -top verify_miter
# The mutant's timer_starts assertion reads the inverted bit and fails by
# construction, and sign-off strips assertions from its mutants too.
select -assert-count 2 t:$check a:src=mm_verify*.sv:* %i
chformal -assert -remove a:src=mm_verify*.sv:*

[files]
rtl/mm_verify.sv
build/mutants_fetch/mutant/mm_verify_mutant.sv
tests/formal/clock_gate_model.sv
tests/formal/port_verify_fetch/verify_miter.sv
