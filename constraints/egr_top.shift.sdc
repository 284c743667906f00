# clocks
# Every clock mux selects scan_clk in shift, so it is the only clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# spare flip-flops
# The spare flip-flops (spare_CLUSTER_dff_N) are held in reset with their
# clocks tied low, so that they add no load to the clock trees. check_setup
# lists their clock pins as unclocked, and a case analysis there does not
# change that. No path starts or ends at them, because their inputs are tied
# and their outputs open.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift
# test_mode selects scan_clk at the clock muxes and takes every reset from the
# core_rst_n pin. scan_en is timed as an input on scan_clk and not held, so
# that every flip-flop's scan enable is timed and both of its data inputs are
# checked at the scan clock.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are held low by the tester in shift. The partitions
# select scan_clk inside, so their core_clk and tx_clk pins carry no edge.
set_case_analysis 0 [get_ports {core_clk tx_clk0 tx_clk1 tx_clk2 tx_clk3 apb_clk}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ports on scan_clk
# The tester drives and samples every port on scan_clk, with a quarter of the
# scan period outside the block. Both resets are timed here, so recovery and
# removal are checked at every flip-flop they reach.
source /opt/signoff/sdc.tcl
set scan_inputs [get_ports {core_rst_n apb_rst_n scan_in* scan_en pb_rd_req_ready pb_rd_rsp_* fe_desc_valid fe_desc_data*
  fe_hold_req* fe_verify_rx* fe_respond_rx* tx_clk_valid* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set scan_outputs [all_outputs]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 10.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 10.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs
