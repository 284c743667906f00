source $::env(FLOW_LIB_DIR)/common.tcl

# south pin field
# the east 320 um of the edge carries every pin toward the top, clear of the
# statistics memory under ports 0 and 3. From west to east they run in the
# order of the top's strip toward its centre, which is test and register bus,
# statistics, clock and reset, then descriptors and the read bus. Ports 2 and
# 3 are placed mirrored, so there the same order runs toward the centre too.
# Pins alternate between Metal2 and Metal4, two tracks apart.
set south_order {
  test_mode scan_en scan_clk scan_in* scan_out*
  reg_valid reg_write reg_addr* reg_wdata* reg_rvalid reg_rdata* irq*
  stat_valid stat_ready stat_counter* stat_amount*
  core_rst_n core_clk
  desc_valid desc_priority* desc_length* desc_addr* desc_ready*
  hold_req verify_rx respond_rx
  rd_req_valid rd_req_ready rd_req_express rd_req_addr*
  rd_rsp_valid rd_rsp_express rd_rsp_miss rd_rsp_data*
}
set south_pins [ports_in_order $south_order]
set pitch 0.96
set field [expr {[llength $south_pins] * $pitch}]
if {$field > 320.0} {
  utl::error FLW 903 "south pin field needs $field um, more than 320 um"
}
set block_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set south_start [snap [expr {$block_width - 320.0 + (320.0 - $field) / 2.0}] 0.48]
place_pin_row $south_pins south $south_start $pitch {Metal2 Metal4}

# north pins above the tx domain
set north_pins [ports_in_order {tx_clk_valid tx_clk gmii_tx_en gmii_tx_er gmii_txd*}]
set north_centre [expr {$block_width - 200.0}]
set north_pitch 2.88
set north_start [snap [expr {$north_centre - [llength $north_pins] * $north_pitch / 2.0}] 0.48]
place_pin_row $north_pins north $north_start $north_pitch {Metal2 Metal4}

check_pins_placed
