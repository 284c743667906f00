source $::env(FLOW_BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# south edge centre
# the packet buffer's read bus, the forwarding engine and core_clk, which
# enters here and runs east and west along the strip
set south_pins [ports_in_order {
  fe_desc_valid fe_desc_data* fe_desc_ready* fe_hold_req* fe_verify_rx* fe_respond_rx*
  core_rst_n core_clk
  pb_rd_req_valid pb_rd_req_ready pb_rd_req_addr* pb_rd_req_tag*
  pb_rd_rsp_valid pb_rd_rsp_tag* pb_rd_rsp_miss pb_rd_rsp_data*
}]
set pitch 1.44
set south_start [snap [expr {($die_width - [llength $south_pins] * $pitch) / 2.0}] 0.48]
place_pin_row $south_pins south $south_start $pitch {Metal2 Metal4}

# west edge, APB, test and scan
set west_pins [ports_in_order {
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata*
  apb_pready apb_pslverr irq
  scan_clk test_mode scan_en scan_in* scan_out*
}]
place_pin_row $west_pins west 12.60 1.26 {Metal3 Metal5}

# north edge, each lane above its partition's pins
for {set port 0} {$port < 4} {incr port} {
  foreach {top_name partition_name} [list tx_clk$port tx_clk tx_clk_valid$port tx_clk_valid \
      gmii${port}_tx_en gmii_tx_en gmii${port}_tx_er gmii_tx_er] {
    place_pin_row [list $top_name] north [partition_pin_x $port $partition_name] 0 {Metal2}
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    place_pin_row [list "gmii${port}_txd\[$bit\]"] north [partition_pin_x $port "gmii_txd\[$bit\]"] 0 {Metal2}
  }
}

check_pins_placed
