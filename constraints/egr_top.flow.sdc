# the flow's repairs see func and shift together
# test_mode, scan_en and scan_clk are left free, so that the clock muxes pass
# scan_clk as well and the scan and shift paths get their own hold repair.
# Sign-off reads constraints/egr_top.func.sdc and constraints/egr_top.shift.sdc,
# each alone.
source $::env(FLOW_FUNC_SDC)
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# the clock muxes pass either scan_clk or the functional clocks, never both
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk tx_clk0 tx_clk1 tx_clk2 tx_clk3 apb_clk}]

# ports on scan_clk, as in shift
# The ports that the functional constraints bound by set_max_delay (the
# resets, the clock-valid pins and the scan ports) count from the mean clock
# arrival for hold and removal, as in shift, and from the clock's edge for
# their bounds, as in func. An input's bound would count from the reference
# pin's arrival, so its slow arrival is taken off again, while an output's
# bound leaves it out. Counted from the end of the shift budget, each bound
# would fail by it, and the repair would stall on paths that no mode has.
set scan_inputs [get_ports {scan_en pb_rd_req_ready pb_rd_rsp_* fe_desc_valid fe_desc_data* fe_hold_req* fe_verify_rx*
  fe_respond_rx* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set bounded_inputs [get_ports {core_rst_n apb_rst_n tx_clk_valid* scan_in*}]
set bounded_outputs [get_ports scan_out*]
set scan_outside [at_mean_arrival scan_clk]
set scan_mean [mean_clock_arrival scan_clk slow]
set_input_delay {*}$scan_outside -max 10.0 -add_delay $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 -add_delay $scan_inputs
set_input_delay {*}$scan_outside -max [expr {-$scan_mean}] -add_delay $bounded_inputs
# as in the partition, 0.1 ns of hold beyond the budget, which flat timing of
# run top-08 read short at the tx_clk_valid pins
set_input_delay {*}$scan_outside -min -0.1 -add_delay $bounded_inputs
set other_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend other_outputs $port
  }
}
set_output_delay {*}$scan_outside -max 10.0 -add_delay $other_outputs
set_output_delay {*}$scan_outside -min 0.0 -add_delay $other_outputs
set_output_delay {*}$scan_outside -max 0.0 -add_delay $bounded_outputs
set_output_delay {*}$scan_outside -min 0.0 -add_delay $bounded_outputs

# data slew for the repairs
# Left at the kit's limit, the statistics engine's address compare kept an
# inv_1 driving 185 fF (0.95 ns of slew), and its path ended 0.031 ns inside
# the period (second trial of the sized trees). Sign-off keeps the kit's
# limit.
set_max_transition 0.75 [current_design]
