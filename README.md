# Limestone-EGR

Limestone-EGR is the four-port cut-through egress of an industrial TSN switch,
with IEEE 802.3br frame preemption on each port, in IHP SG13G2 at 125 MHz. It
takes frame descriptors from the forwarding engine, reads each frame from the
shared packet buffer while it is still being written, and sends it on four
GMII ports toward the SerDes row. The design has two levels: the partition
`egr_port`, hardened once and placed four times, and the top `egr_top`.

![egr_top routed](doc/egr_top_routed.png)

The routed top of run top-20: the four partitions as columns above the south
strip, ports 2 and 3 mirrored so that every partition's pin field faces the
centre, the two statistics memories at the ends of the strip, the
packet-buffer and descriptor pins at the centre of the south edge, and the
GMII pins of each partition on the north edge.

## Status

Release 1.4 is commit 0b40902, a full re-layout of release 1.3's function
with the idle register banks of both levels behind clock gates (runs port-17
and top-20, runs/release-1.4.rst). 38 of the partition's banks (773 of its
2,255 flip-flops) and 21 of the top's (926 of 1,664) are clocked through
`clock_gate` (specification, Clock gating and Clock gates of the top), every
changed unit is proved equal to release 1.3's source, and each top gate
hangs on a delay line of its own (specification, Clock trees). Sign-off's
power on the locked workload is 7.698 mW for the partition and 43.177 mW for
the whole block, against goals of 9.8 and 52.0 mW (release 1.3: 12.275 and
65.339 mW). Setup keeps +0.196 ns in the partition and +0.189 ns at the top,
and hold +0.089 and +0.098 ns, above the release's margins of +0.16 and
+0.05 ns.

`make signoff SIGNOFF_ARGS=--release` at commit 0b40902, in a clone built
from a clean checkout, gave `SIGNOFF PASS egr_port` (30 checks passed) and
`SIGNOFF PASS egr_top` (31 passed) with the release bars. In the same run the
whole block's flat DRC and both density configurations passed (the
partition's with its TopMetal2 row), and every own check and its bad cases
passed: the clock check with the gated nets and the taps' offset, flat
timing, the reset report, four-state and scan shift simulation, the timing
with fill grounded, the gate timing and the views' read-back. The first
layout of the top, top-19 at commit 191a031, failed the clock check on its
gate lines, and top-20 is that top built again from its clock tree stage
with the lines aimed at an offset of their own. `signoff/pending` holds one
row, the partition's TopMetal2 density, which the whole block meets. Figures
name the run behind them (runs/index.rst for the flow, the bench runs by
their plusargs).

Earlier releases are rebuilt from their own commits, each in a checkout
outside this project's workspace, so that sign-off's lock check does not
hold it to this release's locked limits: release 1.3 by `make signoff` at
commit dd9620e, release 1.2 by `make signoff` at commit 6b29028 (it
rebuilds release 1.1 and makes the metal-only change), release 1.1 by `make
signoff-1.1` at commit 6b29028, and release 1.0 from commit 442f0ba. Release 1.2's change stays in the flow library (`flow/lib/metal_eco*`)
for the next metal change; its make targets are retired at the head.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, OCV, egr_port | slack >= 0, and at least +0.16 ns, the most that grounded fill has taken | +0.196 ns (func), sign-off; +0.127 ns with every fill shape grounded (`make fill-timing`) | port-17 |
| setup, slow corner, OCV, egr_top | slack >= 0, and at least +0.16 ns | +0.189 ns (func), sign-off; +0.102 ns with every fill shape grounded | top-20 |
| hold, slow and fast, both modes | slack >= 0, and at least +0.05 ns | egr_port +0.089 ns (shift, fast), egr_top +0.098 ns (shift, fast) | port-17, top-20 |
| power on the bench's workload | egr_port at most 9.8 mW, whole block at most 52.0 mW | 7.698 mW and 43.177 mW, sign-off (release 1.3: 12.275 and 65.339 mW); the top's own cells 12.383 mW | port-17, top-20 |
| flat timing across the hierarchy | slack >= 0 | func setup +0.210 ns at slow at the top's endpoints (+0.372 ns in the partitions), hold +0.098 ns at fast, every mode and corner met; own check on sign-off's extraction, run by `make signoff` | port-17, top-20 |
| recovery and removal of every reset release | slack >= 0 | met at each level alone and flat, both modes, slow and fast (`make reset-report`, run by `make signoff`) | port-17, top-20 |
| lane restart acceptance | 40 stops a clock in each of three states, no corrupt frame, next frame within 2 us, at most 50,000 cycles | seeds 1 to 48 pass on the gated RTL at 43,715 to 46,770 cycles, worst 800.0 ns (`make restart-seeds`); seed 1 in sign-off's gatesim on the final netlists | bench `+test=restart`, port-17, top-20 |
| idle-port latency | at most 18 cycles + L | 17 | bench `+test=latency` |
| line rate under preemption, as the interface manual defines it (Gaps and line rate) | at least 99.0% | 99.99% | bench `+test=workload` |
| core_clk insertion and skew | 5.1 ns, 0.8 ns; gated nets within 0.15 ns of their level's ungated mean; the top's mean within 0.05 ns of the partitions' | 3.146 to 3.515 ns, skew 0.369 ns (slow); 1.254 to 1.422 ns, skew 0.167 ns (fast); the partitions' gated nets -0.082 to +0.127 ns, the top's -0.068 to +0.100 ns and the top's mean +0.022 ns at slow | port-17, top-20 |
| tx_clk insertion and skew | 2.7 ns, 0.5 ns | 0.489 to 0.496 ns, skew 0.008 ns (slow) | port-17, top-20 |
| placed cells | about 70,000 | 81,168 as sign-off counts placed cells (4 x 17,020 + 13,088) | port-17, top-20 |
| spare cells | 1 to 2% of each level | 208 in each partition (1.23%) and 156 at the top (1.31%), each input on a tie cell of its own (448 and 336 tie cells) | port-17, top-20 |
| SRAM macros | 10 | 10 | |
| outline | about 4:1 from 52% at RTL freeze; die at most 4,600,000 um2, 3.8 to 4.2 | die 4,283.52 x 1,073.52 um, 4,598,443 um2, 3.99 to 1 | top-17 |
| channels between partitions | at most 30 um | 29.76 um | top-17 |
| partition supply grid | Metal5 and TopMetal1 | Metal5 1.6 um and TopMetal1 2.2 um straps, each net every 37.8 um, over the whole core | port-15 |
| static IR drop | 1.5% each level | egr_port 0.027%, egr_top 0.044% (worst rail); supplies at the pins | port-17, top-20 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels; the whole block flat, with the partitions checked inside the top's stream, clean in 1,742 s (`make drc-flat`); the kit's extra rules pass on the partition alone and, with no marker kept, in 26 windows of the whole block (`make extra-rules-windows`), whose flat run does not end (Open and weak points) | port-17, top-20 |
| density | the kit's rules | every rule passes over the whole block (`egr_top_density`); the partition alone misses only TopMetal2, which it leaves to the top's straps (pending row) | port-17, top-20 |
| scan shift simulation | every chain | passes on the final netlists: 2 chains of 1,128 and 1,127 (egr_port), 8 chains of 1,335 and 1,336 (egr_top); the spares are on no chain | port-17, top-20 |
| four-state simulation | no unknown control output after reset | passes on the final netlists (267 core cycles) | port-17, top-20 |
| floorplan check | utilization, keep-outs, pin sides, orientations, chains, layers, channels, the partition's mesh, spares | passes at detailed placement and after routing at both levels: egr_port 60.2% at placement and 64.8% after routing, the top's own regions 35.3% and 37.7% | port-17, top-20 |
| testbench | every run passes | 12 of 12 at both levels on the locked bench; coverage and mutants pass at both levels (partition 27 of 30 and 19 of 20, top 27 of 30 and 18 of 20 at the release commit) | port-17, top-20 |

The project's own clock check, flat timing and reset report read what
`signoff` timed: each level's `layout/final.v` and `parasitics/CORNER.spef`
from its run, linked flat, with the partition's extraction under each
instance. Figures read before routing (`CHECK_STAGE=preroute`) rest on
placement estimates and are marked as estimates. The flow's own wire
estimates are fitted to sign-off's extraction (runs/parasitics.rst).

Open and weak points:

- Sign-off's mutant runs read the RTL without its assertions, so the
  assertions beside the gated banks catch no mutant there. The top's draw
  leaves two survivors on a new enable, the map gate of `desc_intake`
  (mutants 13 and 98 at the release commit), which the assertions
  `map_switches` and `map_holds` catch in RTL runs of those mutants outside
  sign-off. Both bars hold (runs/release-1.4.rst).
- The partition's gates on banks with an asynchronous reset also open while
  `rst_n` is low, because the RTL and the cell models apply a reset that is
  low from time zero only at a clock edge. The core reset therefore reaches
  38 gate enables as data.
- The partition leaves TopMetal2 empty under the top's supply straps, so its
  own density configuration keeps one pending row, which the whole block
  meets (runs/fill.rst). Sign-off's extraction does not see the fill. Taken
  as grounded metal, an upper bound, the fill leaves +0.127 ns of setup in
  the partition and +0.102 ns at the top and in flat timing on OpenROAD's
  extraction (`make fill-timing`, which `make signoff` runs). No
  floating-fill extraction was run.
- The whole block's flat DRC with the kit's extra rules has not ended on
  this machine. On release 1.3's filled layouts, its processes of 7 to 24 GB
  were stopped by the kernel's memory limit, once after 80 minutes at four
  jobs, with three latch-up parts ended clean, and once after 147 minutes at
  two. The kit's deck was run instead in 26 windows of the top's stream with
  a halo of 160 um (`make extra-rules-windows`, runs/drc-extra.rst), which
  kept no marker on top-20 in 49 minutes at six jobs. The windows do not check the memories' insides beyond
  a band of 5 um, the seal ring rules or density. The partition's extra
  rules pass alone (0 markers, 1,120 s on release 1.4's partition and
  1,203 s on release 1.3's).
- Sign-off's top-level drc takes a signed-off partition's stream as judged.
  The whole block's flat DRC (`make drc-flat`, run by `make signoff`)
  covers that.
- The top's tap delay lines aim 0.15 ns later than the placement estimate
  gives, an offset measured on the tap trees of one layout (top-16), and its
  gate lines 0.075 ns later, measured on top-19, whose lines aimed at the
  taps' offset and failed the clock check. Both are fixed figures, and the
  clock check judges their result after routing. A line ends within half a
  stage of its target, so on top-20 the top's gated nets spread from -0.068
  to +0.100 ns around its ungated mean at slow, within the limit of 0.15 ns.
- The metal-only stage's trim step (`flow/lib/metal_eco_trim.py`) now
  removes a taken input's one-sink tie net whole and keeps its tie cell. It
  was tested on a small block (`make metal-trim-test`) and tried once on a
  copy of port-15's database (run metal-trim), but no metal-only change
  has been routed and signed off with it.
- The forwarding engine's inputs pass logic before their first register,
  and so does the packet buffer's request ready, whose budget gives the
  top's worst path at +0.189 ns (top-20, to `u_pb_arbiter/held[0]`). The
  packet-buffer read response, and inside the partition
  the read request ready and the statistics ready, pass logic too
  (integration notes, Port budgets).
- The flow's estimates at the 20 worst endpoints miss the 50 ps aim at
  global route (runs/parasitics.rst).
- The flow's placement checks count the top's pins on `scan_clk`, which the
  functional constraints hold, apart from `check_setup`'s findings
  (runs/top-place-checks.rst). A held clock pin counts apart only on the
  held input's own net.
- The restart run's highest seed ends 3,230 cycles inside the bound on this
  release's RTL (seed 11). Sign-off runs seed 1 alone, and every port runs
  with verification on. The bench's model lets any frame that was first in
  its stream since the stream's last start vanish at a stop, with only the
  discard counter holding the port to its limit (runs/restart.rst).
- The spare flip-flops are held in reset with their clocks tied. The
  constraints say why, and `check_setup` still lists their clock pins as
  unclocked, since only a clock on those pins would take them off.
- CI passed 13 of 13 steps on a clean clone of commit 191a031 in 24 minutes
  12 seconds, with `CI_CORES=2` at low priority beside the release's
  `make signoff`, over the aim of 20 minutes. The mutant runs of the
  function checks take most of it (1,450 s for the top's).
