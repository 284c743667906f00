# one gate's enable pin taken off its net
set enable [sta::find_pin {u_frag_buffer/g_queue[0].u_gate/u_cell/GATE}]
if {$enable eq "NULL" || $enable eq ""} {
  error "no clock gate u_frag_buffer/g_queue\[0\].u_gate/u_cell"
}
disconnect_pin [get_nets -of_objects $enable] $enable
puts "untimed_enable: [get_full_name $enable] left open"
