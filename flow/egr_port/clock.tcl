# constraints again on the built tree
# with propagated clocks the port budgets count from the mean arrival at the
# registers, so they are read once more here
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# gated nets
source $::env(FLOW_LIB_DIR)/gated_balance.tcl
balance_gated_nets 2 0.15

# setup and hold repair
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
