# scan flip-flops
# they go in before the power grid, because scan_replace crashes on this kit
# once the grid is built
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

# descriptor dispatch and register access at the centre
# the descriptor registers must stand at the forwarding engine's pins, whose
# budget leaves 3.35 ns for the decode, so dispatch is held to the middle of
# the south strip and the long run to each partition follows its registers.
# The register access block goes there too, so that its read mux gathers the
# four partitions' and both counter engines' replies from at most about 2 mm,
# and only the APB bridge stays at the west end.
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {round(300.0 * $dbu)}]
lassign [core_box] core_left core_bottom
set strip_top [expr {round(($core_bottom + $::south_strip) * $dbu)}]
set region [odb::dbRegion_create $block dispatch]
odb::dbBox_create $region [expr {$centre - $half_width}] [expr {round($core_bottom * $dbu)}] \
  [expr {$centre + $half_width}] $strip_top
set group [odb::dbGroup_create $region dispatch]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_desc_dispatch/* [$inst getName]] || [string match u_top_regs/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 960 "$members dispatch and register cells held to the centre of the south strip."
