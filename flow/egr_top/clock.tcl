# apb_clk leaf nets
# The tree builder clusters the APB bridge's registers at the west end with
# its read-data registers near the centre and puts each leaf buffer halfway
# between, 650 um from its registers, which left 197 ps of slew at the far
# pins (typical corner). Each far group of such a leaf gets a
# buffer of its own at its centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set apb_split 0
foreach net [$block getNets] {
  if {![string match clknet_*_leaf_apb_clock [$net getName]]} continue
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 150 * $dbu} continue
    dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] $iterm
  }
  dict for {side iterms} $sides {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
    set name apb_clock_split_$apb_split
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $iterms {get_pins [$iterm getName]}] \
      -location $center -buffer_name $name -net_name $name
    incr apb_split
  }
}
foreach net [$block getNets] {
  if {[string match apb_clock_split_* [$net getName]]} { $net setSigType CLOCK }
}
utl::info FLW 985 "$apb_split far groups of apb_clk leaves buffered apart"

# core_clk trunk and the trees below its taps
# The flow's own tree step has built apb_clk alone (CTS_ARGS). A second run of
# the tree builder in one session fails characterization unless its settings
# are reset, and crashes placing dummy loads, so it runs without them.
source $::env(FLOW_BLOCK_DIR)/trunk.tcl
reset_cts_config
# the gated nets' names carry escaped brackets, which the tree builder reads
# only from a plain string
clock_tree_synthesis -clk_nets [join $::core_clock_taps " "] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
estimate_parasitics -placement
detailed_placement
balance_clocks 4

# constraints again on the built tree
# with propagated clocks the port budgets count from the mean arrival at the
# registers, so they are read once more here
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
