[tasks]
proof
reach

[options]
proof: mode prove
proof: depth 6
reach: mode cover
reach: depth 24
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal step_clock.v
read_slang --top frag_fill --single-unit --ignore-timing clock_gate_model.sv sram_stub.sv pb_fetch.sv frag_buffer.sv frag_window.sv frag_fill.sv
prep -top frag_fill
# The units' own assertions look back into the state before the reset,
# which is free here, so the testbench checks them instead.
select -assert-min 1 a:src=frag_buffer*
chformal -remove a:src=frag_buffer* a:src=pb_fetch*

[files]
tests/formal/clock_gate_model.sv
tests/formal/sram_stub.sv
tests/formal/port_memories/step_clock.v
tests/formal/port_memories/frag_window.sv
tests/formal/port_memories/frag_fill.sv
rtl/pb_fetch.sv
rtl/frag_buffer.sv
