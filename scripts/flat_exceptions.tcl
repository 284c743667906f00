# partition exceptions under each copy
# These repeat the partition's functional constraints for the paths that lie
# inside it, with the same reasons given there. The reset and tx_clk_valid
# bounds of the two levels, 4.0 and 4.0 ns and 2.0 and 6.0 ns, are one bound
# of 8.0 ns from the top's pin here.
if {$flat_mode eq "func"} {
  foreach port $flat_ports {
    set index [string index $port end]
    set gray_first_stages [get_pins -quiet $port/*u_tx_fifo*stage1*/D]
    if {[llength $gray_first_stages] == 0} {
      flat_fail "$::flat_check: no tx fifo synchronizer stages in $port"
    }
    set_max_delay 4.0 -ignore_clock_latency -to $gray_first_stages
    set_false_path -hold -to $gray_first_stages
    set_max_delay 7.999 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk$index]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk$index]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tx_clk$index] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks tx_clk$index] -to [get_clocks core_clk]
  }
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports tx_clk_valid*]

  # fragment buffer read
  # Two cycles, as in the partition's constraints, where frag_buffer's
  # assertions capture_follows_read and read_holds_address are cited for it.
  set frag_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
  if {[llength $frag_macros] != 4} {
    flat_fail "$::flat_check: [llength $frag_macros] fragment buffer macros, not 4"
  }
  set frag_outputs [get_pins -of_objects $frag_macros -filter "name =~ B_DOUT*"]
  set_multicycle_path -setup 2 -through $frag_outputs
  set_multicycle_path -hold 1 -through $frag_outputs
}
