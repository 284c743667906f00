# one tx_clk3 register's reset pin in u_port3 driven by a flip-flop that no
# clock reaches, a release that no synchronizer or reset pin names
set target [lindex [get_pins u_port3/*u_write_sync*stage1*/RESET_B] 0]
if {$target eq ""} {
  error "no write pointer synchronizer reset pin in u_port3"
}
disconnect_pin [get_nets -of_objects $target] $target
make_instance u_port3/stray_release sg13g2_dfrbpq_1
make_net u_port3/stray_release_net
connect_pin u_port3/stray_release_net u_port3/stray_release/Q
connect_pin u_port3/stray_release_net $target
puts "unclocked_release: [get_full_name $target] driven by u_port3/stray_release, which has no clock"
