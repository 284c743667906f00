include = "signoff/egr_top.limits.toml"
design = "design.json"

[files]
synth = "build/egr_top/synth.v"
odb = "build/egr_top/final.odb"
gds = "build/egr_top/final.gds"

# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells: with them the top's drc had not ended after 2 h 47 min.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "egr_port"
lef = "build/egr_port/views/egr_port.lef"
gds = "build/egr_port/final.gds"
lib = { slow = "build/egr_port/views/egr_port_slow.lib", typical = "build/egr_port/views/egr_port_typ.lib", fast = "build/egr_port/views/egr_port_fast.lib" }

# In shift the tester drives and samples every port on scan_clk, with a
# quarter of the scan period outside the block.
[[timing.port]]
name = ["core_rst_n", "apb_rst_n", "scan_in*", "scan_en", "scan_out*", "pb_*", "fe_*", "tx_clk_valid*", "gmii*", "apb_p*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[mode]]
name = "func"
sdc = ["constraints/egr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egr_top.shift.sdc"]

# The partition pin is no flip-flop: each partition releases core_rst_n
# through its own reset_sync, judged as a reset crossing in the partition's
# own run.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
modes = ["func"]
reason = "core reset pin into each partition, which asserts it asynchronously and releases it through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through reset_sync in each domain of each level"

# The released core reset of the APB side, u_core_up, is used as data once,
# by the sync_2ff u_core_ready_sync, on which the bridge's sequencer decides.
# The search takes that path as inside apb_clk, so an entry for it matches no
# crossing and fails; the directed case make apb-reset-case covers its fall.

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift every reset synchronizer is bypassed and the reset pins, timed against scan_clk, reach the flip-flops directly"

# APB handshake between apb_clk and core_clk (the specification's apb_bridge
# section): each side's handshake bit and the interrupt pass a sync_2ff.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_top_regs.ack", "u_top_regs.irq_core"]
reason = "four-phase request and acknowledge of the APB bridge, and the core interrupt, each through a sync_2ff"

# The access fields are loaded before req rises and held until ack has been
# seen; the reply is loaded before ack rises and held until req has fallen.
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_apb_bridge.req_addr"]
reason = "access fields, held while req is high and sampled in core_clk only after the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.ack_rdata", "u_top_regs.ack_slverr"]
reason = "reply fields, held while ack is high and sampled in apb_clk only after the synchronized ack"

# tx_clk_valid of each lane enters its partition as a pin; the partition's
# lane_control samples it through a sync_2ff, judged as a synchroniser in the
# partition's own run.
[[crossing]]
scheme = "other"
from = ["tx_clk_valid*"]
to = ["u_port*.tx_clk_valid"]
reason = "lane clock-valid pins, passed straight to the partitions, which synchronize them in lane_control"

# Each scan input reaches its partition's scan input as in the RTL. In func
# scan_en is 0, so the partition's scan flip-flops take their functional
# input and the scan input is never captured.
[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan input pins into the partitions' scan inputs, not captured while scan_en is 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = [
  "fe_desc_data[32]", "fe_desc_data[33]", "fe_desc_data[34]", "fe_desc_data[35]",
  "fe_desc_data[36]", "fe_desc_data[37]", "fe_desc_data[38]", "fe_desc_data[39]",
  "fe_desc_data[40]", "fe_desc_data[41]", "fe_desc_data[42]", "fe_desc_data[43]",
  "fe_desc_data[44]", "fe_desc_data[45]", "fe_desc_data[46]", "fe_desc_data[47]",
  "fe_desc_data[48]", "fe_desc_data[49]", "fe_desc_data[50]", "fe_desc_data[51]",
  "fe_desc_data[52]", "fe_desc_data[53]", "fe_desc_data[54]", "fe_desc_data[55]",
  "fe_desc_data[56]", "fe_desc_data[57]", "fe_desc_data[58]", "fe_desc_data[59]",
  "fe_desc_data[60]", "fe_desc_data[61]", "fe_desc_data[62]", "fe_desc_data[63]"
]
reason = "reserved bits of the descriptor, which the interface manual says are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB slave starts an access on PSEL and cannot raise PREADY before the third cycle, so PENABLE adds nothing; registers are 32 bits wide and byte address bits [1:0] are ignored, as the interface manual's APB table says"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the source clock is low"
