[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top read_hold --single-unit --ignore-timing -D FUNCTIONAL RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v sram_2p_256x32.sv read_hold.sv
prep -top read_hold

[files]
build/formal/kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
build/formal/kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/sram_2p_256x32.sv
tests/formal/read_hold.sv
