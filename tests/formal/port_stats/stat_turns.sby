[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal step_clock.v
read_slang --top stat_turns --single-unit --ignore-timing clock_gate_model.sv stats_engine.sv stat_turns.sv
prep -top stat_turns

[files]
tests/formal/clock_gate_model.sv
tests/formal/port_memories/step_clock.v
tests/formal/port_stats/stat_turns.sv
rtl/stats_engine.sv
