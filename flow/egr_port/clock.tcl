# constraints again on the built tree
# with propagated clocks the port budgets count from the mean arrival at the
# registers, so they are read once more here
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# gated nets
source $::env(FLOW_LIB_DIR)/gated_balance.tcl
balance_gated_nets 2 0.15

# scan_clk into the tx clock mux
# In shift the tx registers hang on their short tree, and came 1.22 ns before
# the mean of the partition's registers at slow, over sign-off's port skew of
# 1.2 ns (run port-18). sg13g2_buf_4 stages on the mux's scan input bring
# them to within 0.6 ns of the core registers' mean in shift alone.
estimate_parasitics -placement
set_case_analysis 1 [get_ports test_mode]
set block [ord::get_db_block]
set tx_mux [$block findInst u_tx_clock_mux/u_cell]
set core_mux [$block findInst u_core_clock_mux/u_cell]
set tx_mean [mean_arrival [gated_sinks [[$tx_mux findITerm X] getNet]]]
set core_mean [mean_arrival [gated_sinks [[$core_mux findITerm X] getNet]]]
set stages [expr {int(ceil(($core_mean - $tx_mean - 0.6) / 0.15))}]
unset_case_analysis [get_ports test_mode]
set scan_input [$tx_mux findITerm A1]
set net [$scan_input getNet]
$scan_input disconnect
lassign [$tx_mux getLocation] x y
for {set stage 1} {$stage <= $stages} {incr stage} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] tx_scan_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block tx_scan_delay_${stage}_out]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
}
$scan_input connect $net
detailed_placement
estimate_parasitics -placement
utl::info FLW 1005 [format "tx registers %.3f ns and core registers %.3f ns in shift, %d stages on the tx mux's scan input" \
  $tx_mean $core_mean $stages]

# setup and hold repair
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
