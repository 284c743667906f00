[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top record_take --single-unit --ignore-timing clock_gate_model.sv mm_transmit.sv record_take.sv
prep -top record_take
select -assert-min 1 a:src=mm_transmit*
chformal -assert -remove a:src=mm_transmit*
flatten
simplemap t:$logic_and
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
tests/formal/clock_gate_model.sv
rtl/mm_transmit.sv
tests/formal/port_resets/record_take.sv
