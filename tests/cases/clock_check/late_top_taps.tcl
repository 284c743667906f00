# the top's column taps each behind one delay cell at the start of their line
foreach column {0 1 2 3} {
  set first [sta::find_pin core_clock_column${column}_1/A]
  if {$first eq "NULL" || $first eq ""} {
    error "no delay line core_clock_column$column"
  }
  set leaf_net [get_nets -of_objects $first]
  disconnect_pin $leaf_net $first
  make_instance late_tap$column sg13g2_dlygate4sd1_1
  make_net late_tap_net$column
  connect_pin $leaf_net late_tap$column/A
  connect_pin late_tap_net$column late_tap$column/X
  connect_pin late_tap_net$column $first
}
puts "late_top_taps: four column lines behind a delay cell each"
