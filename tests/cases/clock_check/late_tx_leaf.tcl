# one tx_clk2 register of u_port2 clocked through six delay cells
set target ""
foreach pin [all_registers -clock_pins] {
  if {![string match u_port2/* [get_full_name $pin]]} continue
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "tx_clk2"} { set target $pin }
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  error "no tx_clk2 register in u_port2"
}
set clock_net [get_nets -of_objects $target]
set instance [get_full_name [get_cells -of_objects $target]]
disconnect_pin $clock_net $target
set from $clock_net
foreach stage {0 1 2 3 4 5} {
  make_instance u_port2/late_clock$stage sg13g2_dlygate4sd3_1
  make_net u_port2/late_clock_net$stage
  connect_pin $from u_port2/late_clock$stage/A
  connect_pin u_port2/late_clock_net$stage u_port2/late_clock$stage/X
  set from u_port2/late_clock_net$stage
}
connect_pin $from $target
puts "late_tx_leaf: [get_full_name $target] behind six delay cells"
