# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name tx_clk -period 7.999 [get_ports tx_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk tx_clk}]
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

# functional mode
# The clock muxes then pass core_clk and tx_clk, and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core_clk interface to the top
# The top registers every signal of this interface and reaches the farthest
# port across 2.3 mm of repeated wire: 0.45 ns clock to output, about 1.7 ns of
# wire at the slow corner and 0.8 ns of skew between the levels take 2.95 ns.
# The top is given 4.0 ns of the cycle, which leaves 3.75 ns after uncertainty
# for the register behind each pin.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {desc_valid desc_addr* desc_length* desc_priority* hold_req verify_rx respond_rx
  rd_req_ready rd_rsp_* stat_ready reg_valid reg_write reg_addr* reg_wdata*}]
set core_outputs [get_ports {desc_ready* rd_req_valid rd_req_addr* rd_req_express stat_valid stat_counter*
  stat_amount* reg_rvalid reg_rdata* irq*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# gmii, timed from the tx_clk pin
# The top's buffers between its pins and this level take up to 0.2 ns on the
# clock and 0.2 ns on the data, so the outputs must be valid 3.6 ns after the
# tx_clk edge here, and held 0.4 ns with no credit for those buffers.
set gmii_outputs [get_ports {gmii_txd* gmii_tx_en gmii_tx_er}]
set_output_delay -clock tx_clk -max 4.399 $gmii_outputs
set_output_delay -clock tx_clk -min -0.4 $gmii_outputs

# asynchronous inputs
# Each one gets an input delay of zero only as a start for its bound. The
# hold exceptions here name the functional clocks, so that the flow, which
# reads these constraints with scan_clk added, still repairs shift hold. core_rst_n
# asserts at any time and is released through the reset synchronizers, and
# the top takes 4.0 ns of the 8.0 ns bound from its own pin to this one.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks {core_clk tx_clk}]
# tx_clk_valid is synchronized into core_clk in u_lane. The top's path from its
# pin is 2.0 ns of the 8.0 ns bound.
set_input_delay 0.0 -clock core_clk [get_ports tx_clk_valid]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports tx_clk_valid]
set_false_path -hold -from [get_ports tx_clk_valid] -to [get_clocks {core_clk tx_clk}]

# scan ports
# scan_en is 0, so no flip-flop selects its scan input. The chains' ends are
# bounded as static pins to keep every port constrained.
set_input_delay 0.0 -clock core_clk [get_ports scan_in*]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {core_clk tx_clk}]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_clocks {core_clk tx_clk}] -to [get_ports scan_out*]

# tx fifo pointers
# Gray pointer bits are bounded to half a period, so that two successive
# pointer values never arrive at the synchronizer in one capture window.
set gray_first_stages [get_pins {*u_tx_fifo*stage1*/D}]
set_max_delay 4.0 -ignore_clock_latency -to $gray_first_stages
set_false_path -hold -from [get_clocks {core_clk tx_clk}] -to $gray_first_stages

# other crossings between core_clk and tx_clk
# The fifo storage is read in tx_clk only once the synchronized write pointer
# shows the entry, and the tx reset request and the activity bit enter
# synchronizers, so each path is bounded to one period of its capture clock.
set_max_delay 7.999 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# fragment buffer read
# The macro's read data is captured two cycles after each read starts, with
# the address held and the read enable low at the second edge. frag_buffer's
# assertions capture_follows_read and read_holds_address check this at every
# read of the testbench, so the access is given two cycles.
set frag_macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
set_multicycle_path -setup 2 -through [get_pins -of_objects $frag_macro -filter "name =~ B_DOUT*"]
set_multicycle_path -hold 1 -through [get_pins -of_objects $frag_macro -filter "name =~ B_DOUT*"]
