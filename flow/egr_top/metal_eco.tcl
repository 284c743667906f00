# release 1.2: ID reads 0x4547_0118, with the metal revision 1 in bits [7:4]
# Only bit 4 changes. ack_rdata[4] loads finish_rdata[4] while _0308_ (the
# register's load enable) is high, and finish_rdata takes the reply while
# state[3] (WAIT_REPLY) is high, else the local read data, which now has bit
# 4 set on hit_id. So D becomes the old D or (_0308_ and not state[3] and
# hit_id), the term that synthesis of the new RTL builds for this bit, in
# every state of the one-hot register. The decode has hit_id only inverted
# (_0517_) and the load enable both ways (_0375_ is its inverse). A spare
# inverter, NOR2 and A21O of the regs cluster make the term, each taken
# whole where its tie inputs end branches of the tie nets.
set hit_input [metal_eco::use_spare spare_regs_inv_0/A]
metal_eco::connect $hit_input [metal_eco::net u_top_regs/_0517_]
set hit_id [metal_eco::new_net u_top_regs/hit_id_eco]
metal_eco::connect [metal_eco::output $hit_input] $hit_id

set hold_input [metal_eco::use_spare spare_regs_nor2_0/A]
metal_eco::connect $hold_input [metal_eco::net u_top_regs/_0375_]
set reply_input [metal_eco::use_spare spare_regs_nor2_0/B]
metal_eco::connect $reply_input [metal_eco::net {u_top_regs/state\[3\]}]
set local_load [metal_eco::new_net u_top_regs/local_load_eco]
metal_eco::connect [metal_eco::output $reply_input] $local_load

set flop {u_top_regs/ack_rdata\[4\]$_DFFE_PP_}
set load_input [metal_eco::use_spare spare_regs_ao21_0/A1]
metal_eco::connect $load_input $local_load
set id_input [metal_eco::use_spare spare_regs_ao21_0/A2]
metal_eco::connect $id_input $hit_id
set old_input [metal_eco::use_spare spare_regs_ao21_0/B1]
metal_eco::connect $old_input [[metal_eco::pin $flop D] getNet]
set read_data [metal_eco::new_net u_top_regs/ack_rdata_eco_4_d]
metal_eco::connect [metal_eco::output $old_input] $read_data
metal_eco::connect [metal_eco::pin $flop D] $read_data
