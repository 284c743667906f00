# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name tx_clk0 -period 7.999 [get_ports tx_clk0]
create_clock -name tx_clk1 -period 7.999 [get_ports tx_clk1]
create_clock -name tx_clk2 -period 7.999 [get_ports tx_clk2]
create_clock -name tx_clk3 -period 7.999 [get_ports tx_clk3]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk tx_clk*}]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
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
# The clock muxes then pass the functional clocks, and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs only in shift. It is held here so that the partitions' scan_clk
# pins stay out of functional timing.
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# packet buffer and forwarding engine, south edge
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set buffer_inputs [get_ports {pb_rd_req_ready pb_rd_rsp_*}]
set buffer_outputs [get_ports {pb_rd_req_valid pb_rd_req_addr* pb_rd_req_tag*}]
set_input_delay {*}$core_outside -max 3.2 $buffer_inputs
set_input_delay {*}$core_outside -min 0.0 $buffer_inputs
set_output_delay {*}$core_outside -max 3.2 $buffer_outputs
set_output_delay {*}$core_outside -min 0.0 $buffer_outputs

set engine_inputs [get_ports {fe_desc_valid fe_desc_data* fe_hold_req* fe_verify_rx* fe_respond_rx*}]
set engine_outputs [get_ports {fe_desc_ready*}]
set_input_delay {*}$core_outside -max 4.4 $engine_inputs
set_input_delay {*}$core_outside -min 0.0 $engine_inputs
set_output_delay {*}$core_outside -max 4.4 $engine_outputs
set_output_delay {*}$core_outside -min 0.0 $engine_outputs

# apb and interrupt, west edge
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# gmii, north edge
# Valid 4.0 ns after the tx_clk edge at the pin and held 0.4 ns, so the tx
# tree's insertion delay counts against the budget.
foreach port {0 1 2 3} {
  set gmii_outputs [get_ports "gmii${port}_txd* gmii${port}_tx_en gmii${port}_tx_er"]
  set_output_delay -clock tx_clk$port -max 3.999 $gmii_outputs
  set_output_delay -clock tx_clk$port -min -0.4 $gmii_outputs
}

# asynchronous inputs
# The hold exceptions here name the functional clocks, so that the flow, which
# reads these constraints with scan_clk added, still repairs shift hold and
# removal at these ports.
set functional_clocks [get_clocks {core_clk tx_clk0 tx_clk1 tx_clk2 tx_clk3 apb_clk}]
# Each one gets an input delay of zero only as a start for its bound. Resets
# assert at any time and are released through the reset synchronizers of each
# level and domain, so only a bound of one core period is kept, of which each
# partition's own path from its pin takes 4.0 ns.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}] -to $functional_clocks
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_port*/core_rst_n]
# tx_clk_valid goes through the north strip's buffers to the partition, which
# synchronizes it and keeps 6.0 ns of the 8.0 ns bound.
set_input_delay 0.0 -clock core_clk [get_ports tx_clk_valid*]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports tx_clk_valid*] -to [get_pins u_port*/tx_clk_valid]
set_false_path -hold -from [get_ports tx_clk_valid*] -to $functional_clocks

# scan ports
# scan_en is 0, so no flip-flop selects its scan input. The chains' ends are
# bounded as static pins to keep every port constrained.
set_input_delay 0.0 -clock core_clk [get_ports scan_in*]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*] -to $functional_clocks
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from $functional_clocks -to [get_ports scan_out*]
# The top's own part of each chain follows its partition's, whose second chain
# ends in the tx domain. That scan path, through a lockup latch into a
# core_clk scan flip-flop, is the only one at this level from a tx_clk to
# core_clk, and it is bounded like the partition's own crossings.
# The chains are stitched after placement, so before it the path does not
# exist and the bound is left out.
if {[llength [get_cells -quiet scan_lockup*]]} {
  set tx_clocks [get_clocks {tx_clk0 tx_clk1 tx_clk2 tx_clk3}]
  set_max_delay 8.0 -ignore_clock_latency -from $tx_clocks -to [get_clocks core_clk]
  set_false_path -hold -from $tx_clocks -to [get_clocks core_clk]
}

# apb handshake and interrupt
# Requests, acknowledges and the interrupt enter synchronizers, and the address,
# data and status they qualify are held until the handshake ends. Each path is
# bounded to one core period, the longest bound the specification allows.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
