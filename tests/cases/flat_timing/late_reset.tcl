# one reset pin in u_port1 reached through twelve delay cells
set target [lindex [get_pins u_port1/*u_regs*ctrl*/RESET_B] 0]
if {$target eq ""} {
  error "no register reset pin in u_port1's register file"
}
set reset_net [get_nets -of_objects $target]
disconnect_pin $reset_net $target
set from $reset_net
for {set stage 0} {$stage < 12} {incr stage} {
  make_instance u_port1/late_reset$stage sg13g2_dlygate4sd3_1
  make_net u_port1/late_reset_net$stage
  connect_pin $from u_port1/late_reset$stage/A
  connect_pin u_port1/late_reset_net$stage u_port1/late_reset$stage/X
  set from u_port1/late_reset_net$stage
}
connect_pin $from $target
puts "late_reset: [get_full_name $target] behind twelve delay cells"
