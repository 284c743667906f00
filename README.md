# Limestone-EGR

Limestone-EGR is the four-port cut-through egress of an industrial TSN switch,
with IEEE 802.3br frame preemption on each port, in IHP SG13G2 at 125 MHz. It
takes frame descriptors from the forwarding engine, reads each frame from the
shared packet buffer while it is still being written, and sends it on four
GMII ports toward the SerDes row. The design has two levels: the partition
`egr_port`, hardened once and placed four times, and the top `egr_top`.

![egr_top routed](doc/egr_top_routed.png)

The routed top of run top-22: the four partitions as columns above the south
strip, ports 2 and 3 mirrored so that every partition's pin field faces the
centre, the two statistics memories at the ends of the strip, the
packet-buffer and descriptor pins at the centre of the south edge, and the
GMII pins of each partition on the north edge.

## Status

Release 1.5 is commit c1c69a3: release 1.4 with five defects of its RTL
mended, and both levels laid out again (runs port-19 and top-22,
runs/release-1.5.rst). The mends: a hold request is ignored while
preemption is not active; after a write of `EXPRESS_MAP` a class's frames
keep their order across the two streams; a lane stop near a packet's end
leaves a whole gap before the next packet; a core reset during an APB access
no longer hangs the bus; and a respond in the last cycles of a verify wait
no longer starts verification without end. Each has a bench run or case
that fails on release 1.4's RTL. The interface manual and the specification
were corrected in the same release where they said what the design does
not do, or left a rule to be guessed.

Sign-off's power on the locked workload is 7.974 mW for the partition and
44.200 mW for the whole block, against goals of 9.8 and 52.0 mW (release
1.4: 7.698 and 43.177 mW). Setup keeps +0.255 ns in the partition and
+0.201 ns at the top, and hold +0.130 and +0.082 ns, above the release's
margins of +0.16 and +0.05 ns.

`make signoff SIGNOFF_ARGS=--release` at commit 8c447ca, on a machine whose
build folder started empty, built both levels from synthesis and gave
`SIGNOFF PASS egr_port` (30 checks passed) and `SIGNOFF PASS egr_top` (31
passed) with the release bars, every recorded figure of port-19 and top-22
equal. It failed only the project's clock check, which counted eight
antenna diodes on one leaf net of a top gate's tree as loads. Commit
c1c69a3 changes that check alone, and `make signoff
SIGNOFF_ARGS=--release` there, on the same build, passed end to end: both
levels signed off again, the whole block's flat DRC passed (2,491 s), the
top's density configuration passed and the partition's kept only its
pending row, and every own check passed with all 38 of its bad cases
rejected (runs/release-1.5.rst, Clean rebuild).
Commits after c1c69a3 change documents, run records and tests only: the
RTL, constraints, layout flow and layouts are release 1.5's. The tests added since
then answer the survivors of release 1.5's mutant draw (runs/mutants-1.5.rst)
and run in CI.
`signoff/pending` holds one row, the partition's TopMetal2 density, which
the whole block meets. Figures name the run behind them (runs/index.rst for
the flow, the bench runs by their plusargs).

Earlier releases are rebuilt from their own commits, each in a checkout
outside this project's workspace, so that sign-off's lock check does not
hold it to this release's locked limits: release 1.4 by `make signoff` at
commit 0b40902, release 1.3 by `make signoff` at commit dd9620e, release
1.2 by `make signoff` at commit 6b29028 (it rebuilds release 1.1 and makes
the metal-only change), release 1.1 by `make signoff-1.1` at commit
6b29028, and release 1.0 from commit 442f0ba. Release 1.2's change stays in
the flow library (`flow/lib/metal_eco*`) for the next metal change; its make
targets are retired at the head.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, OCV, egr_port | slack >= 0, and at least +0.16 ns, the most that grounded fill has taken | +0.255 ns (func), sign-off; +0.126 ns with every fill shape grounded (`make fill-timing`) | port-19 |
| setup, slow corner, OCV, egr_top | slack >= 0, and at least +0.16 ns | +0.201 ns (func), sign-off; +0.142 ns with every fill shape grounded | top-22 |
| hold, slow and fast, both modes | slack >= 0, and at least +0.05 ns | egr_port +0.130 ns (fast, both modes), egr_top +0.082 ns (fast, both modes) | port-19, top-22 |
| power on the bench's workload | egr_port at most 9.8 mW, whole block at most 52.0 mW | 7.974 mW and 44.200 mW, sign-off (release 1.4: 7.698 and 43.177 mW); the top's own cells 12.31 mW, the block less four partitions | port-19, top-22 |
| flat timing across the hierarchy | slack >= 0 | func setup +0.219 ns at slow at the top's endpoints (+0.281 ns in the partitions), hold +0.082 ns at fast, every mode and corner met; own check on sign-off's extraction, run by `make signoff` | port-19, top-22 |
| recovery and removal of every reset release | slack >= 0 | met at each level alone and flat, both modes, slow and fast (`make reset-report`, run by `make signoff`) | port-19, top-22 |
| lane restart acceptance | 40 stops a clock in each of three states, no corrupt frame, next frame within 2 us, at most 50,000 cycles | seeds 1 to 48 pass on release 1.5's RTL at 46,050 to 47,995 cycles, worst 896.0 ns (`make restart-seeds`, runs/restart.rst); seed 1 in sign-off's gatesim on the final netlists | bench `+test=restart`, port-19, top-22 |
| idle-port latency | at most 18 cycles + L | 17 | bench `+test=latency` |
| line rate under preemption, as the interface manual defines it (Gaps and line rate) | at least 99.0% | 99.99% | bench `+test=workload` |
| core_clk insertion and skew | 5.1 ns, 0.8 ns; gated nets within 0.15 ns of their level's ungated mean; the top's mean within 0.05 ns of the partitions' | 3.168 to 3.543 ns, skew 0.375 ns (slow); 1.282 to 1.433 ns, skew 0.151 ns (fast); the partitions' gated nets -0.145 to +0.037 ns, the top's -0.082 to +0.055 ns and the top's mean +0.021 ns at slow | port-19, top-22 |
| tx_clk insertion and skew | 2.7 ns, 0.5 ns | 0.494 to 0.502 ns, skew 0.008 ns (slow) | port-19, top-22 |
| placed cells | about 70,000 | 82,432 as sign-off counts placed cells (4 x 17,286 + 13,288) | port-19, top-22 |
| spare cells | 1 to 2% of each level | 208 in each partition (1.21%) and 156 at the top (1.29%), each input on a tie cell of its own (448 and 336 tie cells) | port-19, top-22 |
| SRAM macros | 10 | 10 | |
| outline | about 4:1 from 52% at RTL freeze; die at most 4,600,000 um2, 3.8 to 4.2 | die 4,283.52 x 1,073.52 um, 4,598,444 um2, 3.99 to 1 | top-22 |
| channels between partitions | at most 30 um | 29.76 um | top-22 |
| partition supply grid | Metal5 and TopMetal1 | Metal5 1.6 um and TopMetal1 2.2 um straps, each net every 37.8 um, over the whole core | port-19 |
| static IR drop | 1.5% each level | egr_port 0.025%, egr_top 0.044% (worst rail); supplies at the pins | port-19, top-22 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels; the whole block flat, with the partitions checked inside the top's stream, clean in 2,491 s (`make drc-flat`); the kit's extra rules pass on the partition alone (0 markers) and, with no marker kept, in 26 windows of the whole block (`make extra-rules-windows`), whose flat run does not end (Open and weak points) | port-19, top-22 |
| density | the kit's rules | every rule passes over the whole block (`egr_top_density`); the partition alone misses only TopMetal2, which it leaves to the top's straps (pending row) | port-19, top-22 |
| scan shift simulation | every chain | passes on the final netlists: 2 chains of 1,145 (egr_port), 8 chains of 1,353 and 1,354 (egr_top); the spares are on no chain | port-19, top-22 |
| four-state simulation | no unknown control output after reset | passes on the final netlists (267 core cycles) | port-19, top-22 |
| floorplan check | utilization, keep-outs, pin sides, orientations, chains, layers, channels, the partition's mesh, spares | passes at detailed placement and after routing at both levels: egr_port 60.7% at placement and 65.4% after routing, the top's own regions 35.5% and 37.9% | port-19, top-22 |
| testbench | every run passes | 12 of 12 at both levels on the locked bench; lines 100% at both levels, branches 99.72% and 99.79%; mutants 27 of 30 and 19 of 20 in the partition, 27 of 30 and 18 of 20 at the top (one more proved equivalent) | port-19, top-22 |

The project's own clock check, flat timing and reset report read what
`signoff` timed: each level's `layout/final.v` and `parasitics/CORNER.spef`
from its run, linked flat, with the partition's extraction under each
instance. Figures read before routing (`CHECK_STAGE=preroute`) rest on
placement estimates and are marked as estimates. The flow's own wire
estimates are fitted to sign-off's extraction (runs/parasitics.rst).

Open and weak points:

- Sign-off's mutant draw leaves survivors at both levels, within both bars:
  - Top, 13 and 98: the class map switch of `desc_intake`. Mutant 13 ties
    `map_switch` low, so a written CLASS_MAP never takes effect. Mutant 98
    inverts the reset term of the map gate's enable, so the map in use
    follows the register from the cycle after a write, and descriptors
    granted before the readies fell are queued by the new map. The map
    case (`make mutant-map`) checks each queued class, `fe_desc_ready` and
    QUEUE_LEVEL around CLASS_MAP writes and core resets, and fails on both.
    The assertions `map_switches` and `map_holds` catch them too in RTL
    runs, but sign-off's runs leave assertions out. Why the bench lets
    mutant 13 pass, though it changes the class of every descriptor after
    a CLASS_MAP write on port 2, was not traced.
  - Top, 15: bit 1 of the verify prescaler in `mm_verify` inverted. The
    prescaler then counts 2, 1, 0, 3 in each group of four, but it reaches
    127 in the design's cycle. `make mutant-fetch` proves, on a miter of
    the unit and the mutant with every input free after a first reset,
    that every output agrees in every cycle. So every verify wait keeps
    its length.
  - Top, 29: the last word of an express frame clears both frame slots of
    `pb_fetch`. The extra clear is read only when a frame issues its last
    read while an older frame still waits for a response, and a frame of
    eight or more 64-bit words cannot do that. `make mutant-fetch` proves
    the outputs equal by k-induction for the interface manual's frame
    lengths of 60 bytes or more, with a cover that reaches the early
    clear. It rests on stated assumptions, each cited in the miter:
    starts as the scheduler gives them, responses only for reads that
    have transferred, and none from before a core reset. A simulation
    shows the outputs differing with 56-byte frames at 18 of 24
    latencies. The proof reads each clock gate as its registers' enable.
  - Top, 91: the scheduler's capture enable held at 1. `make mutant-proofs`
    proves that it changes no output of a port.
  - Partition, 4: sign-off ties the reset pin of `u_scheduler.start_express`
    inactive, so the flip-flop loads its input through the reset. The start
    that it keeps until the reset's first core edge can only load the
    express stream's slot and record fields, which have no reset and are
    loaded again at the next express start. `make mutant-resets` proves
    that the scheduler and fetch unit then give the design's outputs out of
    reset.
  - Partition, 16: the same for the first stage of the tx FIFO's write
    synchronizer. When the tx clock stops again, with clock-valid high and
    for less than the monitor's 16 cycles, between the two edges that
    release the tx reset, the first byte leaves one tx edge early. The
    bytes are still correct. The write-sync case in `make mutant-resets`
    times the first byte against the specification's Transmit FIFO
    latency and fails on the mutant. The interface manual itself states
    no such timing, so the case holds the design to the specification.
  - Partition, 18: the fragment memory's write port clocked on the falling
    edge, so each write lands half a cycle early. `make mutant-stats`
    proves that the fetch credit keeps at most 512 words unread and that no
    word is read at the edge that writes it. The mutant's memory therefore
    returns the design's word at every capture. The change can only show
    in timing, and no timing run of the mutant was made.
  - Partition, 105: a preemptable-frame event and the take of the pending
    one in the same cycle lose a count. `make mutant-stats` proves that each
    port gets a statistics turn at least every fourth cycle. It also
    proves, for frame events at least 64 cycles apart and after a lane
    restart, that no such event meets a pending one and that the mutant's
    records equal the design's. The frame spacing rests on the
    specification (84 byte times at least), not on a proof of the
    transmitter.
  - Each of these targets has a bad case (`-bad`), and CI runs them all.
- The `lane_restart` run passes at seed 1, which sign-off runs, and fails
  at seeds 3, 6, 7, 8 and 10 of 1 to 10 (bench `+test=lane_restart
  +seed=N` on the release's RTL and bench; runs/release-1.5.rst, Open
  items). All five were traced with `+verbose +trace_port=P`. Each failure
  comes from the bench's model, which is locked. None shows the design
  breaking the interface manual:
  - Seeds 6, 8 and 10 (ports 3, 1 and 1): the clock stops with
    clock-valid high (the run's stop mode 1). The port sees that only
    after 16 core cycles without a toggle, and it keeps fetching until
    then. A descriptor accepted 3 cycles after the stop mark was taken onto
    the stream path in that time and discarded at the stop. The interface
    manual allows that (Lane restart). The model in `tb/egr_tb_pb.svh`
    lets frames accepted up to 2 cycles after its own stop mark be handed
    over unseen, so it expected the discarded frame first:
    - seed 6 (frame 327 of class 5, accepted at cycle 18,810 after a stop
      at 18,807) then fails a read out of order;
    - seed 8 (frame 132, 7,652 after 7,649) fails a read and then a
      counter;
    - seed 10 (frame 202 of class 2, 11,638 after 11,635) fails the
      class order when frame 185 of class 0 is fetched.
  - Seeds 3 and 7 (port 1): the run sets its plan to answer port 1's first
    verify mPacket only after it has configured ports 2 and 3. In these
    seeds port 1's first verify mPacket ends 3 cycles before that (cycles
    509 and 524), so no verify of the first attempt is answered. The port
    sends three and fails verification, which counter 31 and IRQ_STATUS
    bit 7 show. The model gives port 1's wait a further 1,700 cycles for a
    busy line, and the lane's first stop (cycles 1,212 and 1,167) comes
    before that deadline. So the model never counts the failure, and the
    counter and IRQ_STATUS checks fail after the restarts.
  - Release 1.4's RTL and bench fail seeds 3, 6, 7 and 10 too. Their
    causes there were not traced.
  The restart acceptance run (`+test=restart`) passes at all 48 seeds.
- Where the bench's packet-buffer model meets a lane stop, it takes the
  lane as settled when clock-valid rises, so short stops with reads still in
  flight are not covered. The gap after a core reset is not checked, and
  no case writes `EXPRESS_MAP` while the class's frame sits in the
  scheduler's capture register.
- After a write of `EXPRESS_MAP`, a class that moved waits behind its frames
  on the old stream while lower classes of the new stream go ahead, and a
  hold that keeps those frames waiting also keeps back the class's new
  express frames (interface manual, Preemption). The classes run shows this
  with a hold at 5,245 cycles.
- The verify run's sweep of respond pulses around the end of a wait is
  timed against one fixed phase of the tx clocks.
- An APB access that completes just before a core reset can still end with
  `apb_pslverr`. The interface manual allows it, and the resets run does
  not time that window.
- The partition's gates on banks with an asynchronous reset also open while
  `rst_n` is low, because the RTL and the cell models apply a reset that is
  low from time zero only at a clock edge. The core reset therefore reaches
  38 gate enables as data.
- The router's antenna repair put eight diodes on one leaf net of the tree
  behind `u_stats_engine1/u_reply_gate` in top-22. Sign-off's electrical
  checks pass (diodes count as capacitance), and the clock check reports
  them and times the net with them. The top's flow constraints also show
  `core_rst_n` to the partitions' `core_rst_n` pins at -0.3 to -0.9 ns in
  the ECO stage's own timing, a result of the partition view's setup of
  1.90 ns behind a hold delay cell and of the scan-mean input delay of the
  flow's constraints. Sign-off, which times the release constraints, meets
  it.
- The partition leaves TopMetal2 empty under the top's supply straps, so its
  own density configuration keeps one pending row, which the whole block
  meets (runs/fill.rst). Sign-off's extraction does not see the fill. Taken
  as grounded metal, an upper bound, the fill leaves +0.126 ns of setup in
  the partition, +0.142 ns at the top and +0.153 ns flat on OpenROAD's
  extraction (`make fill-timing`, which `make signoff` runs). No
  floating-fill extraction was run.
- The kit's extra rules pass on release 1.5's partition alone (0
  markers, 2,478 s beside other runs, `make extra-rules`). The whole
  block's flat run with them has not ended on this machine: on release
  1.3's filled layouts its processes of 7 to 24 GB were stopped by the
  kernel's memory limit after 80 and after 147 minutes. The deck runs
  instead in 26 windows of the top's stream with a halo of 160 um (`make
  extra-rules-windows`, runs/drc-extra.rst), which kept no marker on
  top-20. On top-22 they kept no marker either (26 of 26 windows, 54 minutes at ten jobs, longest window 1,358 s). The windows do not check the memories' insides
  beyond a band of 5 um, the seal ring rules or density.
- Sign-off's top-level drc takes a signed-off partition's stream as judged.
  The whole block's flat DRC (`make drc-flat`, run by `make signoff`)
  covers that.
- The top's tap delay lines aim 0.15 ns later than the placement estimate
  gives, an offset measured on the tap trees of one layout (top-16), and its
  gate lines 0.075 ns later, measured on top-19. Both are fixed figures, and
  the clock check judges their result after routing. On top-22 the top's
  gated nets spread from -0.082 to +0.055 ns around its ungated mean at
  slow, and the partition's from -0.145 to +0.037 ns, close to the limit of
  0.15 ns.
- The partition's tx registers in shift hang on a short tree behind the tx
  clock mux. The five delay stages on the mux's scan input are counted from
  placement estimates at each run; sign-off's port skew reads 0.611 ns in
  port-19, against 1.2 ns.
- The metal-only stage's trim step (`flow/lib/metal_eco_trim.py`) removes a
  taken input's one-sink tie net whole and keeps its tie cell. It was tested
  on a small block (`make metal-trim-test`) and tried once on a copy of
  port-15's database (run metal-trim), but no metal-only change has been
  routed and signed off with it.
- The forwarding engine's inputs pass logic before their first register,
  and so does the packet buffer's request ready, whose budget gives the
  top's worst path at +0.201 ns (top-22, to `u_pb_arbiter/held[0]`). The
  packet-buffer read response, and inside the partition the read request
  ready (the partition's worst path at +0.255 ns, to
  `u_fetch/rd_req_addr[2]`) and the statistics ready, pass logic too
  (integration notes, Port budgets).
- The flow's estimates at the 20 worst endpoints miss the 50 ps aim at
  global route (runs/parasitics.rst).
- The flow's placement checks count the top's pins on `scan_clk`, which the
  functional constraints hold, apart from `check_setup`'s findings
  (runs/top-place-checks.rst). A held clock pin counts apart only on the
  held input's own net.
- The restart run's highest seed ends 2,005 cycles inside the bound on this
  release's RTL (seed 41). Sign-off runs seed 1 alone, and every port runs
  with verification on. The bench's model lets any frame that was first in
  its stream since the stream's last start vanish at a stop, with only the
  discard counter holding the port to its limit (runs/restart.rst).
- The spare flip-flops are held in reset with their clocks tied. The
  constraints say why, and `check_setup` still lists their clock pins as
  unclocked, since only a clock on those pins would take them off.
- CI passed 14 of 14 steps on a clean clone of commit c1c69a3 in 35
  minutes 34 seconds, and on commit 8c447ca in 23 minutes 39 seconds, each
  with `CI_CORES=2` at low priority beside the release's `make signoff`,
  over the aim of 20 minutes. The mutant runs of the function checks take
  most of it (2,134 s for the top's at c1c69a3).

## Outline

The outline is derived in the specification (Floorplan) from the cells at
detailed placement of runs port-05 and top-05 and the ten memories: 52% of
the whole block gives a core of 4.549 mm2, snapped to 4,263.36 x 1,065.96 um.
At the start of placement of port-10 and top-11 the block fills 52.3% of it.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, budgets
  and the units.
- `doc/interface.rst`: pins, registers, packet formats and the outcome where
  requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/protocol_models.rst`: the Murphi models of the link protocol and the
  transmitter pipeline.
- `doc/integration.rst`: notes for chip integration.
- `runs/index.rst`: the implementation runs and their records;
  `runs/release-1.5.rst` is this release's record.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3.11 with pytest, Icarus Verilog for the scan shift, four-state and
APB reset simulations, SymbiYosys for the proofs, ImageMagick for the
pictures, and rumur (Debian package) for `make model`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` runs it with an empty HOME): `signoff` lock, design, bench, coverage and mutants at both levels, the reference model's tests, the partition through global placement with the flow's checks, `signoff --early` at both levels, the floorplan and scan check with its bad case, the metal-only trim step's test with its bad case, the clock gates' equivalence proofs of both levels with their bad cases, the clock gate check of both synthesized netlists with its bad case, and the APB reset case with its bad case; the top's synthesis and its early check read the views of the placed partition, so CI routes nothing |
| `make model` | the two Murphi models and their planted faults (about 8 minutes, outside CI) |
| `make flow` | both levels to GDS, with the partition's views |
| `make egr_port-gds`, `make egr_top-gds` | one level to GDS, with its ECO round (`flow/lib/eco.tcl`) and its picture |
| `make checks XPROP_STAGE=final` | the project's own checks of both levels together on the outputs of both `signoff` runs (build/signoff/egr_port and build/signoff/egr_top): core_clk and tx_clk insertion and skew, every gated net's mean arrival within 0.15 ns of its level's ungated sinks, the gated share of the flip-flops, the taps' offset within 0.05 ns after routing at slow, flat timing in func and shift, the reset report, and a four-state simulation of the control outputs after reset; `checks-bad` shows each failing on its bad input. Not in CI |
| `make reset-report` | recovery and removal of every reset release at each level alone and flat, in func and shift at slow and fast, as one table in build/checks/final/resets/report.txt; it fails on a negative slack, a release that releases nothing, or a reset pin without a recovery check, and `reset-report-bad` shows it failing on an unclocked release and a late one |
| `make views` | the hand-off in build/handoff: GDS, LEF, DEF, Liberty (slow, typ, fast), netlist, sign-off-extracted SPEF per corner, numeric SDC per mode and corner, pin order and MANIFEST, for both levels |
| `make views-check`, `make views-check-bad` | read the hand-off back against sign-off's worst slack and the partition LEF, and show it failing on five bad inputs |
| `make worst-paths`, `make worst-paths-bad` | the worst setup and hold path of each level, mode and corner, excerpted from sign-off's own timing reports (`CHECK_PORT_SIGNOFF`, `CHECK_TOP_SIGNOFF`) into build/records/worst_paths_LEVEL.rst for the run records, with each worst slack held to sign-off's report.json; the bad case is a cut report and a missing corner |
| `make gate-timing`, `make gate-timing-bad` | every clock gate's enable setup and hold slack and the slew at its clock pin, each level alone in func at slow and fast, from the sign-off folders' layouts and extractions (`CHECK_PORT_SIGNOFF`, `CHECK_TOP_SIGNOFF`), into build/records/gate_timing.tsv and a generated .rst fragment (about 30 s); a gate without a timed enable fails it; the bad case is an open enable pin and a session file with a line cut short |
| `make interface-paths`, `make interface-paths-bad` | each interface of both levels on the hand-off views in `sta`, func and shift at slow and fast: what lies between its pins and the registers, its budget and its worst setup and hold slack, into build/records/interface_paths_LEVEL.rst (about 80 s); the tables in the integration notes come from it; the bad case is views without parasitics and a cut report |
| `make gate-duty`, `make gate-duty-bad` | the share of the bench's workload cycles in which each clock_gate's enable and each ungated bank's enable or synchronous reset is asserted, for u_port0 and the top, from Yosys's word-level netlist of the RTL under the locked testbench and a counter module of its own, into build/gating/gate_duty.tsv and an .rst fragment (`GATE_DUTY_RECORD`, about 95 s with three threads); the bad case is a bank list naming a register that does not exist, one naming a bank without an enable, and a log with a count cut |
| `make gate-netlist-check`, `make gate-netlist-check-bad` | every sg13g2_slgcp_1 of both levels' synthesized netlists must be the cell of a clock_gate instance and take no tx clock, read in `sta` with the functional constraints (2 s, in CI); the bad case is a bank on a bare gate, a gate moved onto tx_clk and the top's tx_clk0 behind a bare gate |
| `make power-record`, `make power-record-bad` | each level's power from its sign-off folder (`POWER_PORT_SIGNOFF`, `POWER_TOP_SIGNOFF`): sign-off's breakdown, each unit's share, the flip-flops by clock, every clock tree's cells by master and level with their load and wire (`scripts/clock_inventory.tcl` on the typical extraction), the register banks that a clock gate could stop, the memories and the read-data bus, as an .rst fragment (`POWER_RECORD`, about 12 s); the tables of runs/power-1.2.rst come from it; the bad case is an instances.tsv without a column, a report.json without `power_mw` and a folder without its extraction |
| `make floorplan-check`, `make floorplan-check-bad` | the floorplan of both levels at detailed placement and after routing: outline, utilization, keep-outs, memory and partition places and orientations, channels, pin sides, routing layers, the partition's Metal5 and TopMetal1 mesh, scan chains and spare clusters; the bad case is a top with a wide channel, an unmirrored port and a lane pin off its place (CI's bad partition adds a turned memory, a misplaced pin, no VDD Metal5 straps and an untied spare) |
| `make restart-seeds`, `make restart-seeds-bad` | the restart acceptance run at each seed in `RESTART_SEEDS` (1 to 48), each under a time-out, `RESTART_JOBS` at a time, with a table of verdicts, cycles and worst clock-valid to preamble time by port in build/checks/restart_seeds/seeds.rst; any seed without BENCH PASS, a crash or a time-out fails it; the bad case is a timed-out seed and a log without its cycle count |
| `make fill-timing`, `make fill-timing-bad` | each level alone and both flat, func and shift at slow and fast, on OpenROAD's extraction of the release layouts (`FILL_TIMING_PORT`, `FILL_TIMING_TOP`) with every fill shape on VSS, beside the same extraction without that step; fails on any negative slack (about 4 minutes); the bad case redraws the fill around the partition's worst path at the kit's spacing, and reads a tree without its database |
| `make metal-trim-test`, `make metal-trim-test-bad` | the metal-only stage's edit and trim step on a small block built from the kit's views (about 2 s); the bad case is a shared tie net, which the step refuses, and an untrimmed block, which the test fails |
| `make doc-grid-picture` | doc/egr_port_grid.png, the partition's Metal5 and TopMetal1 straps from its routed database |
| `make doc-pictures`, `make doc-routed-pictures` | the placed and routed pictures in doc/, scaled from the flow's own |
| `make signoff` | the release from a clean checkout: both levels to GDS with their ECO rounds and fill, the hand-off views, `signoff` whole at both levels with the whole block's flat DRC beside them, the density configurations, and the own checks with their bad cases: scan shift simulation, `checks` (clock check, flat timing, reset report, four-state simulation), `floorplan-check`, `place-checks-bad`, `stream-check`, `views-check`, the worst paths, the gate timing, the timing with fill grounded and the interface tables (hours, outside CI) |
| `make drc-flat`, `make density`, `make extra-rules` | sign-off's drc alone: the whole block flat with the partitions inside the top's stream (`TREE` names another build folder), the kit's density rules at both levels, and the kit's extra rules on the partition, each in its own folder |
| `make extra-rules-windows` | the kit's extra rules on the whole block in 26 windows of the top's stream with a halo of 160 um (`EXTRA_WINDOWS_JOBS`), where the flat run does not end on this machine; `extra-rules-windows-bad` shows it failing on a drawn island and a cut report |
| `make mutant-proofs` | the proof that the scheduler's capture-enable survivor of the mutant draw changes no output of a port (SBY and Yosys, about 2 minutes, in CI); `mutant-proofs-bad` shows each of its three parts failing on a bad input |
| `make mutant-resets`, `make mutant-resets-bad` | the answers to partition survivors 4 and 16: a miter of the scheduler and fetch unit with `start_express`'s reset tied off (SBY, abc pdr) with the transmitter's record take proved apart, and the write-sync case of `lane_control` and the tx FIFO through five tx resets (Icarus), about 50 s, in CI; the bad cases are a start held through the reset, a record take without a valid record, and mutant 16 itself |
| `make mutant-fetch`, `make mutant-fetch-bad` | the answers to top survivors 15 and 29: a miter of `mm_verify` and its mutant (SBY, smtbmc z3), a miter of `pb_fetch` and its mutant with a cover of the early clear (k-induction), and 60-byte frames at latencies 1 to 24 in simulation, about 45 s, in CI; the bad cases are a prescaler with bit 0 inverted and frames of 56 bytes |
| `make mutant-stats`, `make mutant-stats-bad` | the answers to partition survivors 18 and 105: the fragment buffer's fill and read window, the falling-edge write against the kit's memory model, each port's statistics turns, and the preemptable-frame count of `stat_events` against its mutant (SBY), about 20 s, in CI; the bad cases are a read started at the write edge, a clear that withholds a port's turns, and frame events 4 cycles apart |
| `make mutant-map`, `make mutant-map-bad` | the answer to top survivors 13 and 98: the port's reset synchronizer, pin registers, `port_regs`, `desc_intake` and `tc_queues` through eight scenarios of CLASS_MAP writes among descriptors and core resets, against a model of the queued class, `fe_desc_ready` in every cycle and the QUEUE_LEVEL reads (Icarus, under a second, in CI); the bad cases are mutants 13 and 98 |
| `make gate-proofs-port`, `make gate-proofs-port-bad`, `make gate-proofs-top`, `make gate-proofs-top-bad` | each gated unit of both levels proved equal, register by register with each clock gate read as its enable, to its release 1.3 RTL (committed under tests/formal/release-1.3 by `make release-sources`) with release 1.5's mends applied (`tests/formal/release-1.5-mends.patch`, written by `make release-mends`, applied without offset or fuzz), and the top's register file on a miter (Yosys and SBY, in CI); the bad cases are a fetch unit whose request gate has lost its `lane_flush` term, mends that no longer apply, and the top's `rdata_q` loaded a cycle early |
| `make apb-reset-case`, `make apb-reset-case-bad` | the APB bridge and register file with the core reset falling at each of 20 edges of a read, every flip-flop that the fall reaches forced to either value, and a second read under a watchdog (Icarus, in CI); the bad case is release 1.4's bridge (committed under tests/cases/apb_reset by `make apb-reset-sources`), which hangs |
| `make bench-bad` | the RTL testbench with GMII driven busy during the first core reset, which it must reject (one Verilator build of about 30 minutes on one core, outside CI) |
| `make stream-check`, `make stream-check-bad` | the partition cell in the top's stream against the partition's own stream; the bad case is a partition stream with one wire taken out |
| `make scan-sim` | the scan shift simulation of every chain at both levels (Icarus), and its bad case |
| `make egr_port-place`, `make egr_top-place` | one level through placement, with its timing report and picture |
| `make place-checks-bad` | the placement checks of both levels on their placed databases (`PLACE_BAD_PORT_DB`, `PLACE_BAD_TOP_DB`): the functional constraints must pass, and each bad input of tests/cases/flow must fail with its own finding (about 2 minutes, called by `make signoff`) |
| `make rc-correlation RC_LEVEL=egr_top RC_SIGNOFF=build/signoff/egr_top` | the flow's wire estimates, at placement and global route with the platform's values and with `flow/lib/rc.tcl`, against sign-off's extraction at its 20 worst endpoints (func, slow); `RC_DB` and `RC_ROUTED` compare a stage database against an extraction of the flow's routed one |
| `make rc-fit` | `flow/lib/rc.tcl` again from both levels' sign-off output (`RC_PORT_SIGNOFF`, `RC_TOP_SIGNOFF`, `RC_SOURCE`) |
| `python3 -m pytest -q tests/model` | the reference model's tests |

`build/` is made by the flow and is never committed.
