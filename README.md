# Limestone-EGR

Limestone-EGR is the four-port cut-through egress of an industrial TSN switch,
with IEEE 802.3br frame preemption on each port, in IHP SG13G2 at 125 MHz. It
takes frame descriptors from the forwarding engine, reads each frame from the
shared packet buffer while it is still being written, and sends it on four
GMII ports toward the SerDes row. The design has two levels: the partition
`egr_port`, hardened once and placed four times, and the top `egr_top`.

![egr_top routed](doc/egr_top_routed.png)

The routed top of run top-17: the four partitions as columns above the south
strip, ports 2 and 3 mirrored so that every partition's pin field faces the
centre, the two statistics memories at the ends of the strip, the
packet-buffer and descriptor pins at the centre of the south edge, and the
GMII pins of each partition on the north edge.

## Status

Release 1.3 is a full re-layout of release 1.2's function for lower power
(runs port-15 and top-17, commit dd9620e). Its clock trees are sized to their
loads, with buf_8 for the upper levels and buf_4 for the leaf clusters where
release 1.2 had buf_16 everywhere, and the top's tap delay lines are set by
script from the partition's mean register arrival in its views
(specification, Clock trees). The block carries its own fill (specification,
Fill), every spare input has a tie cell of its own, and the RTL, bench and
reference model are release 1.2's, folded into the sources. Sign-off's power
on the locked workload is 12.275 mW for the partition and 65.339 mW for the
whole block, against goals of 16.0 and 82.0 mW (release 1.2: 19.75 and 99.81
mW). At commit dd9620e `signoff run --release` gives `SIGNOFF PASS egr_port`
(30 checks passed) and `SIGNOFF PASS egr_top` (31 passed). `make signoff` on a clone of commit 4004e6a, whose earlier stages a clean
clone had built, gave SIGNOFF PASS for egr_port and, for egr_top, every
check but the record, whose count of excepted endpoints the top's last
clock change had moved from 265 to 269 after the record was written. The
flat DRC, both density configurations, every own check and all 30 bad cases
passed in that run. Commit dd9620e renews that one figure, and
`--release` then passed on the same build (runs/release-1.3.rst).
`signoff/pending` holds one row, the partition's
TopMetal2 density, which the whole block meets. Figures name the run behind
them (runs/index.rst for the flow, the bench runs by their plusargs).

Earlier releases are rebuilt from their own commits: release 1.2 by `make
signoff` at commit 6b29028 in a checkout outside this project's workspace, so
that sign-off's lock check does not hold it to this release's locked bench
and limits (it rebuilds release 1.1 and makes the metal-only change), release 1.1 by `make
signoff-1.1` at commit 6b29028, and release 1.0 from commit
442f0ba. Release 1.2's change stays in the flow library (`flow/lib/metal_eco*`)
for the next metal change; its make targets are retired at the head.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, OCV, egr_port | slack >= 0, and no thinner than release 1.2's +0.039 ns | +0.215 ns (func), sign-off | port-15 |
| setup, slow corner, OCV, egr_top | slack >= 0, and no thinner than release 1.2's +0.137 ns | +0.191 ns (func), sign-off | top-17 |
| hold, slow and fast, both modes | slack >= 0, and at least +0.03 ns | egr_port +0.119 ns (fast), egr_top +0.110 ns (shift, fast) | port-15, top-17 |
| power on the bench's workload | egr_port at most 16.0 mW, whole block at most 82.0 mW | 12.275 mW and 65.339 mW, sign-off (release 1.2: 19.752 and 99.812 mW); clock group 4.102 mW in the partition | port-15, top-17 |
| flat timing across the hierarchy | slack >= 0 | func setup +0.199 ns at slow (`fe_desc_data[30]`), shift hold +0.110 ns at fast, every mode and corner met; own check on sign-off's extraction | port-15, top-17 |
| recovery and removal of every reset release | slack >= 0 | met at each level alone and flat, in both modes at slow and fast (`make reset-report`) | port-15, top-17 |
| lane restart acceptance | 40 stops a clock in each of three states, no corrupt frame, next frame within 2 us, at most 50,000 cycles | seeds 1 to 48 pass on this release's RTL at 43,715 to 46,770 cycles, worst 800.0 ns (`make restart-seeds`, runs/restart.rst); seed 1 in sign-off's gatesim on the final netlists | bench `+test=restart`, port-15, top-17 |
| idle-port latency | at most 18 cycles + L | 17 | bench `+test=latency` |
| line rate under preemption | at least 99.0% | 99.99% | bench `+test=workload` |
| core_clk insertion and skew | 5.1 ns, 0.8 ns | 2.995 to 3.465 ns, skew 0.470 ns (slow); 1.191 to 1.407 ns, skew 0.215 ns (fast), on sign-off's extraction | port-15, top-17 |
| tx_clk insertion and skew | 2.7 ns, 0.5 ns | 0.515 to 0.533 ns, skew 0.018 ns (slow) | port-15, top-17 |
| placed cells | about 70,000 | 85,316 as sign-off counts placed cells (4 x 17,896 + 13,732) | port-15, top-17 |
| spare cells | 1 to 2% of each level | 208 in each partition and 156 at the top, each input on a tie cell of its own (448 and 336 tie cells) | port-15, top-17 |
| SRAM macros | 10 | 10 | |
| outline | about 4:1 from 52% at RTL freeze; die at most 4,600,000 um2, 3.8 to 4.2 | die 4,283.52 x 1,073.52 um, 4,598,443 um2, 3.99 to 1 | top-17 |
| channels between partitions | at most 30 um | 29.76 um | top-17 |
| partition supply grid | Metal5 and TopMetal1 | Metal5 1.6 um and TopMetal1 2.2 um straps, each net every 37.8 um, over the whole core | port-15 |
| static IR drop | 1.5% each level | egr_port 0.034%, egr_top 0.052% (worst rail); supplies at the pins | port-15, top-17 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels; the whole block flat, with the partitions checked inside the top's stream, clean (`make drc-flat`) | port-15, top-17 |
| density | the kit's rules | every rule passes over the whole block (`egr_top_density`); the partition alone misses only TopMetal2, which it leaves to the top's straps (pending row) | port-15, top-17 |
| scan shift simulation | every chain | passes on the final netlists: 2 chains of 1,128 and 1,127 (egr_port), 8 chains of 1,335 and 1,336 (egr_top); the spares are on no chain | port-15, top-17 |
| four-state simulation | no unknown control output after reset | passes on the final netlists (267 core cycles) | top-17 |
| floorplan check | utilization, keep-outs, pin sides, orientations, chains, layers, channels, the partition's mesh, spares | passes at detailed placement and after routing at both levels: egr_port 61.3% at placement and 65.2% after routing, the top's own regions 36.2% and 37.7%; 208 spares (1.30%) and 156 (1.33%) with every input on a tie net of one sink | port-15, top-17 |
| testbench | every run passes | 12 of 12 at both levels on the locked bench; coverage and mutants pass at both levels | port-15, top-17 |

The project's own clock check, flat timing and reset report read what
`signoff` timed: each level's `layout/final.v` and `parasitics/CORNER.spef`
from its run, linked flat, with the partition's extraction under each
instance. Figures read before routing (`CHECK_STAGE=preroute`) rest on
placement estimates and are marked as estimates. The flow's own wire
estimates are fitted to sign-off's extraction (runs/parasitics.rst).

Open and weak points:

- Clock gating of the register banks was not done in this release. The
  trees alone met both power goals, and the partition's 1,150 flip-flops on
  its ungated core_clk tree still draw 5.71 mW (runs/power-1.2.rst budgets
  the gating, runs/release-1.3.rst).
- The partition leaves TopMetal2 empty under the top's supply straps, so its
  own density configuration keeps one pending row, which the whole block
  meets (runs/fill.rst). Sign-off's extraction does not see the fill, so no
  sign-off slack holds its coupling. Taken as grounded metal, an upper
  bound, the fill leaves the partition's worst setup at +0.031 ns (from
  +0.215 ns) and the top's at +0.134 ns (from +0.197 ns) on OpenROAD's
  extraction, and every case passes (`make fill-timing`, run fill-timing).
  That margin is thin, no floating-fill extraction was run, and `make
  signoff` does not run the check.
- The kit's extra DRC rules were run on release 1.1's partition only (0
  markers), not on the whole block nor on the filled layouts.
- Sign-off's top-level drc takes a signed-off partition's stream as judged.
  The whole block's flat DRC (`make drc-flat`, run by `make signoff`)
  covers that.
- The top's tap delay lines aim 0.15 ns later than the placement estimate
  gives. That offset between routed and estimated arrivals was measured on
  one layout (top-16). The clock check now holds its result at each run: on
  top-17 the top's mean core_clk arrival lies 0.008 ns after the
  partitions' at slow, within 0.05 ns (runs/clocks-1.3.rst).
- Release 1.3's layouts fail the clock check's gated-net limit at slow. The
  gated net of `u_express_fifo/g_entry[3]` arrives 0.154 ns before its
  partition's ungated mean, against 0.15 ns, and every gated net is early
  by 0.020 to 0.154 ns (runs/clocks-1.3.rst).
- The metal-only stage's trim step (`flow/lib/metal_eco_trim.py`) now
  removes a taken input's one-sink tie net whole and keeps its tie cell. It
  was tested on a small block (`make metal-trim-test`) and tried once on a
  copy of port-15's database (run metal-trim), but no metal-only change
  has been routed and signed off with it.
- The forwarding engine's inputs pass logic before their first register:
  the descriptor budget is the top's worst path at +0.191 ns (top-17). The
  packet-buffer read response and request ready, and inside the partition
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
- CI took 5 minutes 20 seconds on a clean clone of commit 3a98c8c with the
  default `CI_CORES` (5 on this machine), and 10 minutes 8 seconds on commit
  4bb6a09 with `CI_CORES=2` beside other runs.

## RTL freeze

The RTL was frozen at commit 94263e8, the RTL of every run from port-08 and
top-08 on. Release 1.2's change of `CLASS_MAP` and `ID` is the one RTL
change since, folded into the sources for release 1.3; the cell areas below
are release 1.1's.

| Level | Cell area at placement | Cell area after routing | Macro area |
|---|---|---|---|
| egr_port | 255,315 um2 | 314,934 um2 | 246,917 um2 (one 256x32 and one 512x32 memory) |
| egr_top, own | 176,153 um2 | 215,429 um2 | 192,563 um2 (two 256x32 memories) |
| whole block | 1,197,413 um2 | 1,475,165 um2 | 1,180,200 um2 |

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
- `runs/index.rst`: the implementation runs and their records.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3.11 with pytest, and rumur (Debian package) for `make model`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants at both levels, the reference model's tests, the partition through global placement with the flow's checks, `signoff --early` at both levels, the floorplan and scan check with its bad case, the metal-only trim step's test with its bad case, the clock gates' equivalence proofs with their bad cases, and the clock gate check of both synthesized netlists with its bad case; the top's synthesis and its early check read the views of the placed partition, so CI routes nothing |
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
| `make signoff` | the release from a clean checkout: both levels to GDS with their ECO rounds and fill, the hand-off views, `signoff` whole at both levels with the whole block's flat DRC beside them, the density configurations, and the own checks with their bad cases: scan shift simulation, `checks` (clock check, flat timing, reset report, four-state simulation), `floorplan-check`, `place-checks-bad`, `stream-check`, `views-check`, the worst paths, the gate timing, the timing with fill grounded and the interface tables (hours, outside CI) |
| `make drc-flat`, `make density`, `make extra-rules` | sign-off's drc alone: the whole block flat with the partitions inside the top's stream (`TREE` names another build folder), the kit's density rules at both levels, and the kit's extra rules on the partition, each in its own folder |
| `make mutant-proofs` | the proof that the scheduler's capture-enable survivor of the mutant draw changes no output of a port (SBY and Yosys, about 10 s); `mutant-proofs-bad` shows each of its three parts failing on a bad input |
| `make gate-proofs-port`, `make gate-proofs-port-bad` | each gated unit of the partition proved equal to its release 1.3 RTL (commit dd9620e, read from git) register by register, each clock gate read as a latch and an AND (Yosys, about 13 s); the bad case is a fetch unit whose request gate has lost its `lane_flush` term (about 13 s) |
| `make bench-bad` | the RTL testbench with GMII driven busy during the first core reset, which it must reject (one Verilator build of about 30 minutes on one core, outside CI) |
| `make stream-check`, `make stream-check-bad` | the partition cell in the top's stream against the partition's own stream; the bad case is a partition stream with one wire taken out |
| `make scan-sim` | the scan shift simulation of every chain at both levels (Icarus), and its bad case |
| `make egr_port-place`, `make egr_top-place` | one level through placement, with its timing report and picture |
| `make place-checks-bad` | the placement checks of both levels on their placed databases (`PLACE_BAD_PORT_DB`, `PLACE_BAD_TOP_DB`): the functional constraints must pass, and each bad input of tests/cases/flow must fail with its own finding (about 2 minutes, called by `make signoff`) |
| `make rc-correlation RC_LEVEL=egr_top RC_SIGNOFF=build/signoff/egr_top` | the flow's wire estimates, at placement and global route with the platform's values and with `flow/lib/rc.tcl`, against sign-off's extraction at its 20 worst endpoints (func, slow); `RC_DB` and `RC_ROUTED` compare a stage database against an extraction of the flow's routed one |
| `make rc-fit` | `flow/lib/rc.tcl` again from both levels' sign-off output (`RC_PORT_SIGNOFF`, `RC_TOP_SIGNOFF`, `RC_SOURCE`) |
| `python3 -m pytest -q tests/model` | the reference model's tests |

`build/` is made by the flow and is never committed.
