# release 1.2: ID reads 0x4547_0118, with the metal revision 1 in bits [7:4]
# Only bit 4 changes. When an access to ID finishes in ISSUE, ack_rdata[4]
# now loads 1, so its D becomes the old D or (hit_id and state ISSUE). The
# decode has hit_id only inverted (_0517_, a NAND3 of the address bits), and
# the one-hot state register keeps ISSUE in state[1]. A spare inverter and a
# spare A21O of the regs cluster make the term, both taken whole where their
# tie inputs end branches of the tie nets.
set hit_input [metal_eco::use_spare spare_regs_inv_0/A]
metal_eco::connect $hit_input [metal_eco::net u_top_regs/_0517_]
set hit_id [metal_eco::new_net u_top_regs/hit_id_eco]
metal_eco::connect [metal_eco::output $hit_input] $hit_id

set flop {u_top_regs/ack_rdata\[4\]$_DFFE_PP_}
set id_input [metal_eco::use_spare spare_regs_ao21_0/A1]
metal_eco::connect $id_input $hit_id
set issue_input [metal_eco::use_spare spare_regs_ao21_0/A2]
metal_eco::connect $issue_input [metal_eco::net {u_top_regs/state\[1\]}]
set old_input [metal_eco::use_spare spare_regs_ao21_0/B1]
metal_eco::connect $old_input [[metal_eco::pin $flop D] getNet]
set read_data [metal_eco::new_net u_top_regs/ack_rdata_eco_4_d]
metal_eco::connect [metal_eco::output $old_input] $read_data
metal_eco::connect [metal_eco::pin $flop D] $read_data
