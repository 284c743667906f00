# one gated net of u_port1 behind a delay cell at its gate's output
set gate u_port1/u_frag_buffer/g_queue[0].u_gate/u_cell
set output [sta::find_pin $gate/GCLK]
if {$output eq "NULL" || $output eq ""} {
  error "no clock gate $gate"
}
set gated_net [get_nets -of_objects $output]
disconnect_pin $gated_net $output
make_net u_port1/late_gate_net
connect_pin u_port1/late_gate_net $output
make_instance u_port1/late_gate sg13g2_dlygate4sd2_1
connect_pin u_port1/late_gate_net u_port1/late_gate/A
connect_pin $gated_net u_port1/late_gate/X
puts "late_gated_net: [get_full_name $gated_net] behind a delay cell"
