[options]
mode prove
multiclock on
depth 6

[engines]
smtbmc z3

[script]
read_verilog -formal step_clock.v
read_slang --top preempt_count --single-unit --ignore-timing egr_pkg.sv cells.sv clock_gate_model.sv sync_2ff.sv reset_sync.sv lane_control.sv stat_events.sv stat_events_mutant.sv preempt_count.sv
prep -top preempt_count

[files]
rtl/egr_pkg.sv
tests/cases/bench/cells.sv
tests/formal/clock_gate_model.sv
tests/formal/port_memories/step_clock.v
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/lane_control.sv
rtl/stat_events.sv
build/mutants_stats/mutant/stat_events_mutant.sv
tests/formal/port_stats/preempt_count.sv
