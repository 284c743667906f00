# release 1.2: the metal-only change of release 1.1's partition
include = "signoff/egr_port.limits.toml"
design = "build/eco/src/designs/egr_port.json"

[files]
synth = "build/eco/egr_port/synth.v"
odb = "build/eco/egr_port/final.odb"
gds = "build/eco/egr_port/final.gds"

# The change starts from release 1.1's final database and may change only
# the wires, vias and fill of Metal1 to Metal4.
[frozen]
start = "build/egr_port/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/egr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egr_port.shift.sdc"]

# The top registers every core_clk signal of the partition and reaches the
# farthest partition across 2.3 mm of repeated wire. Clock to output (0.45 ns),
# the wire at the slow corner (about 1.7 ns) and the core_clk skew between the
# levels (0.8 ns) take 2.95 ns, so the top is given 4.0 ns and the partition the
# rest of the cycle.
[[timing.port]]
name = ["desc_*", "hold_req", "verify_rx", "respond_rx", "rd_req_*", "rd_rsp_*", "stat_*", "reg_*", "irq*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top's GMII budget is 4.0 ns valid and 0.4 ns hold from its tx_clk pin.
# Its north strip buffers take up to 0.2 ns on the clock and 0.2 ns on the
# data, so the partition's outputs are valid 3.6 ns after its own tx_clk pin
# (7.999 - 3.6 = 4.399 ns outside), and the hold is kept with no credit.
[[timing.port]]
name = ["gmii_*"]
modes = ["func"]
output_ns = [-0.4, 4.399]
against = "pin"

# In shift the top drives and captures every partition port on scan_clk, and
# half the scan period is given to each level.
[[timing.port]]
name = ["core_rst_n", "scan_in*", "scan_en", "scan_out*", "desc_*", "hold_req", "verify_rx", "respond_rx", "rd_req_*", "rd_rsp_*", "stat_*", "reg_*", "irq*", "tx_clk_valid", "gmii_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.write_count[4]", "u_tx_fifo.read_gray", "u_tx_fifo.read_count[4]"]
reason = "tx fifo Gray pointers; synthesis merges bit 4 of each Gray pointer with bit 4 of its binary count, which is equal"

[[crossing]]
scheme = "synchroniser"
from = ["tx_clk_valid", "u_lane.activity_count[2]"]
reason = "the lane's clock-valid pin and the tx domain's activity bit, sampled by the clock monitor of lane_control"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].value"]
reason = "tx fifo words, read in tx_clk only once the synchronized write pointer shows them and held until the read pointer passes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_lane.lane_running"]
modes = ["func"]
reason = "core reset pin and the lane's tx reset request, asserted asynchronously and released through reset_sync on each clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift every reset synchronizer is bypassed and core_rst_n, timed against scan_clk, resets every flip-flop directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the source clock is low"
