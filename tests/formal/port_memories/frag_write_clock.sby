[options]
mode prove
multiclock on
depth 2

# z3 does not finish the induction step over the two memories, and no sum
# here is wider than 10 bits
[engines]
smtbmc yices

[script]
read_verilog -formal step_clock.v
read_slang --top frag_write_clock --single-unit --ignore-timing -D FUNCTIONAL RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_512x32_c2_bm_bist.v clock_gate_model.sv sram_2p_512x32.sv sram_2p_512x32_mutant.sv frag_buffer.sv frag_window.sv frag_write_clock.sv
prep -top frag_write_clock
# The unit's own assertions look back two cycles into the state before the
# reset, which is free here, so the testbench checks them instead.
select -assert-min 1 a:src=frag_buffer*
chformal -remove a:src=frag_buffer*

[files]
build/mutants_stats/kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
build/mutants_stats/kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v
build/mutants_stats/mutant/sram_2p_512x32_mutant.sv
tests/formal/clock_gate_model.sv
tests/formal/port_memories/step_clock.v
tests/formal/port_memories/frag_window.sv
tests/formal/port_memories/frag_write_clock.sv
rtl/sram_2p_512x32.sv
rtl/frag_buffer.sv
