# a logic gate's input on one gated net of u_port1, beside its registers
set gate u_port1/u_frag_buffer/g_queue[0].u_gate/u_cell
set output [sta::find_pin $gate/GCLK]
if {$output eq "NULL" || $output eq ""} {
  error "no clock gate $gate"
}
set gated_net [get_nets -of_objects $output]
make_instance u_port1/stray_load sg13g2_and2_1
connect_pin $gated_net u_port1/stray_load/A
puts "stray_gated_load: [get_full_name $gated_net] also drives an and2 input"
