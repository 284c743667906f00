# core_clk trunk and the trees below its taps
# The flow's own tree step has built apb_clk alone (CTS_ARGS). A second run of
# the tree builder in one session fails characterization unless its settings
# are reset, and crashes placing dummy loads, so it runs without them.
source $::env(FLOW_BLOCK_DIR)/trunk.tcl
reset_cts_config
clock_tree_synthesis -clk_nets $::core_clock_taps \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
estimate_parasitics -placement
detailed_placement
balance_clocks 4

# constraints again on the built tree
# with propagated clocks the port budgets count from the mean arrival at the
# registers, so they are read once more here
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
