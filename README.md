# Limestone-EGR

Limestone-EGR is the four-port cut-through egress of an industrial TSN switch,
with IEEE 802.3br frame preemption on each port, in IHP SG13G2 at 125 MHz. It
takes frame descriptors from the forwarding engine, reads each frame from the
shared packet buffer while it is still being written, and sends it on four
GMII ports toward the SerDes row. The design has two levels: the partition
`egr_port`, hardened once and placed four times, and the top `egr_top`.

![egr_top routed](doc/egr_top_routed.png)

The routed top of run top-14: the four partitions as columns above the south
strip, ports 2 and 3 mirrored so that every partition's pin field faces the
centre, the two statistics memories at the ends of the strip, the
packet-buffer and descriptor pins at the centre of the south edge, and the
GMII pins of each partition on the north edge. Release 1.2's top-15 differs
from it only by a few wires on Metal1 to Metal4.

## Status

Release 1.2 is release 1.1 changed in metal and vias alone: `CLASS_MAP` and
the map in use reset to 0x00FA_C681 (IEEE 802.1Q's default order of
priorities 0 and 1), and `ID` reads 0x4547_0118, with the metal revision 1
in bits [7:4]. The change reuses spare cells of both levels and new wires on
Metal1 to Metal4 (specification, Metal-only change of release 1.2), on the
layouts of runs port-13 and top-15. Under their change configurations
`signoff run` gives `SIGNOFF PASS egr_port_eco` (30 checks passed, frozen
among them, the record written) and `SIGNOFF PASS egr_top_eco` (31 passed).
Release 1.2 is commit 6b29028, at which `signoff run --release` gives
SIGNOFF PASS at both levels. `make signoff` on a clean checkout of commit
9023508 rebuilt release 1.1, found its netlists and DEF equal to the release
manifest, made the change and gave SIGNOFF PASS under both change
configurations (31 and 32 checks passed, the record compared), with the
whole block's flat DRC clean. Only one bad case failed to run, for want of
release 1.1's top stream. Commit 6b29028 builds that stream, and a second
`make signoff` in the same clone passed whole (runs/release-1.2.rst).
`signoff/pending` holds rows only for the density configurations, whose
misses wait for a full-mask release (runs/drc-1.1.rst). Figures name the
run behind them (runs/index.rst for the flow, the bench runs by their
plusargs).

Release 1.1 (commit 600eba7, runs port-12 and top-14) is the start of the
change and stays as it was released. `make eco-base-check` rebuilds its
final databases from the unchanged sources and holds their netlists and DEF
to its manifest in runs/release-1.1.rst, `make signoff-1.1` signs it off
under its own configurations, and `make views` writes its hand-off. Release
1.0 (commit 442f0ba, runs port-10 and top-11) stays buildable from its own
commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, OCV, egr_port | slack >= 0 | +0.039 ns (func), sign-off | port-13 |
| setup, slow corner, OCV, egr_top | slack >= 0 | +0.137 ns (func), sign-off | top-15 |
| hold, slow and fast, both modes | slack >= 0 | egr_port +0.141 ns (fast), egr_top +0.031 ns (shift, fast) | port-13, top-15 |
| metal-only change | no cell added, removed, moved or resized; base layers, pins, outline and the layers above Metal4 unchanged | sign-off's frozen check passes at both levels: 0 cells added, removed, resized or moved, 21 and 11 nets rerouted; every endpoint's slack within release 1.1's sign (`make eco-slack-compare`) | port-13, top-15 |
| flat timing across the hierarchy | slack >= 0 | func setup +0.120 ns at slow, shift hold +0.029 ns at fast (an `fe_desc_ready` output), every mode and corner met; own check on sign-off's extraction | port-13, top-15 |
| recovery and removal of every reset release | slack >= 0 | met at each level alone and flat, in both modes at slow and fast: worst recovery 1.502 ns (`core_rst_n` bound into port 1, func, slow), worst removal 0.224 ns (lane activity synchronizer, func, fast); all 3,600 reset pins covered (`make reset-report` on the change's tree) | port-13, top-15 |
| lane restart acceptance | 40 stops a clock in each of three states, no corrupt frame, next frame within 2 us, at most 50,000 cycles | seed 1 passes on the patched RTL and in gatesim on the changed netlists (sign-off's bench, port-13 and top-15); seeds 1 to 48 pass on the head's RTL (commit e93be91) at 43,715 to 46,770 cycles, worst 800.0 ns, and passed on release 1.1's RTL at 43,620 to 48,655 cycles (`make restart-seeds`, runs/restart.rst) | bench `+test=restart`, port-13, top-15 |
| idle-port latency | at most 18 cycles + L | 17 | bench `+test=latency` |
| line rate under preemption | at least 99.0% | 99.99% | bench `+test=workload` |
| core_clk insertion and skew | 5.1 ns, 0.8 ns | 2.90 to 3.42 ns, skew 0.523 ns (slow); 1.26 to 1.45 ns, skew 0.193 ns (fast), on sign-off's extraction | port-13, top-15 |
| tx_clk insertion and skew | 2.7 ns, 0.5 ns | 0.608 to 0.618 ns, skew 0.010 ns (slow) | port-13, top-15 |
| placed cells | about 70,000 | 81,265 with fill left out (4 x 17,256 + 12,241), of which 1,026 spares, 11 of them used by release 1.2 | port-13, top-15 |
| spare cells | 1 to 2% of each level | 216 in each partition (1.26% after routing), 8 used; 162 at the top (1.48%), 3 used | port-13, top-15 |
| SRAM macros | 10 | 10 | |
| outline | about 4:1 from 52% at RTL freeze; die at most 4,600,000 um2, 3.8 to 4.2 | die 4,283.52 x 1,073.52 um, 4,598,443 um2, 3.99 to 1 | top-15 |
| channels between partitions | at most 30 um | 29.76 um | top-15 |
| partition supply grid | Metal5 and TopMetal1 | Metal5 1.6 um and TopMetal1 2.2 um straps, each net every 37.8 um, over the whole core; Metal5 straps take 13.2% of its tracks | port-13 |
| static IR drop | 1.5% each level | egr_port 0.054% (VDD), 0.050% (VSS); egr_top 0.073% (VDD), 0.064% (VSS); supplies at the pins | port-13, top-15 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels; the whole block flat, with the partitions checked inside the top's stream, 0 markers (release 1.1 and 1.2); the partition under the kit's extra rules 0 markers (release 1.1); density misses the kit's minimum on Activ and Metal1 to Metal5 (release 1.1, pending) | port-13, top-15, drc-1.1 |
| scan shift simulation | every chain | passes on the changed netlists: 2 chains of 1,128 and 1,127 (egr_port), 8 chains of 1,335 and 1,336 (egr_top), in the order of release 1.1; the spares are on no chain | port-13, top-15 |
| four-state simulation | no unknown control output after reset | passes on the changed netlists (267 core cycles) | top-15 |
| gate simulation of the change | `ID` and every port's `CLASS_MAP` after reset | 0x4547_0118 and 0x00FA_C681 at all four ports on the changed netlists in 426 core cycles; release 1.1's netlists fail it (`make eco-gatesim`) | port-13, top-15 |
| floorplan check | utilization, keep-outs, pin sides, orientations, chains, layers, channels, the partition's mesh, spares | passes after the change at both levels, with the spares used named by the change's scripts | port-13, top-15 |
| testbench | every run passes | 12 of 12 at both levels on the patched sources; coverage 100% lines, 99.71% branches (egr_port), 99.79% (egr_top); mutants 90% and 100%; each new check fails on release 1.1's RTL (`make eco-bench-bad`) | port-13, top-15 |

The project's own clock check, flat timing and reset report read what
`signoff` timed: each level's `layout/final.v` and `parasitics/CORNER.spef`
from its run, linked flat, with the partition's extraction under each
instance. Figures read before routing (`CHECK_STAGE=preroute`) rest on
placement estimates and are marked as estimates. The flow's own wire
estimates are fitted to sign-off's extraction (runs/parasitics.rst).

Open and weak points:

- The block now carries its own fill (specification, Fill). On release
  1.2's databases with this fill every density rule of the whole block
  passes, and the partition alone misses only TopMetal2, which it leaves
  empty under the top's supply straps and which the whole block meets
  (runs/fill.rst). That row is the only one left in `signoff/pending`, and
  `make signoff` runs the density configurations on the release layouts.
  Sign-off's extraction does not see the fill, so no slack holds its
  coupling. Taken as grounded metal, an upper bound, the fill cost up to
  0.158 ns on release 1.2's partition, and no floating-fill extraction was
  run.
- The kit's extra DRC rules were run on release 1.1's partition only (0
  markers), not on the whole block nor on the filled layouts.
- Sign-off's top-level drc takes a signed-off partition's stream as judged.
  The whole block's flat DRC (`make drc-flat`) covers that for releases 1.1
  and 1.2, and release 1.0's partition stream still holds TopMetal2 fill
  within 3 um of the top's supply straps (run top-13).
- The change takes only spare inputs that end a branch of their tie net,
  since a tie net's trunk over a taken pin blocks the new net. Of each
  cluster's inverting inputs, release 1.2 found four such in each cluster it
  used; a larger change may need a tie net routed again.
- The forwarding engine's inputs pass logic before their first register:
  `fe_desc_valid` meets its 4.4 ns budget by 0.137 ns (top-15). The
  packet-buffer read response and request ready, and inside the partition
  the read request ready and the statistics ready (+0.039 ns, the
  partition's worst path), pass logic too (integration notes, Port budgets).
- The top's release 1.1 layout needed a second timing ECO round (top-12).
- The flow's estimates at the 20 worst endpoints miss the 50 ps aim at
  global route (runs/parasitics.rst).
- The flow's placement checks count the top's pins on `scan_clk`, which the
  functional constraints hold, apart from `check_setup`'s findings
  (runs/top-place-checks.rst). A held clock pin counts apart only on the
  held input's own net. Their bad cases at both levels run from make
  (`make place-checks-bad`), so far only on release 1.1's placed databases.
- The restart run's highest seed ends 3,230 cycles inside the bound on the
  head's RTL (seed 11) and ended 1,345 inside it on release 1.1's (seed 42).
  Sign-off runs seed 1 alone, and every port runs with verification on. The bench's model lets any frame that was first in
  its stream since the stream's last start vanish at a stop, with only the
  discard counter holding the port to its limit (runs/restart.rst).
- The spare flip-flops are not dont_touch (the clock tree builder stops on
  one), and timing reports list them as unclocked.
- CI takes about 13 minutes (12 minutes 49 seconds on a clean clone of commit c7b00ce with the default `CI_CORES`), since the function checks now run under both releases' configurations: within its 20-minute aim, and over the 3 minutes once asked of it.

## RTL freeze

The RTL is frozen at commit 94263e8, the RTL of every run from port-08 and
top-08 on. Later RTL changes need a reason from a report, a review or a
failing test, and none was made.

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
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants at both levels, the reference model's tests, the partition through global placement with the flow's checks, `signoff --early` at both levels, and the floorplan and scan check with its bad case; the top's synthesis and its early check read the views of the placed partition, so CI routes nothing |
| `make model` | the two Murphi models and their planted faults (about 8 minutes, outside CI) |
| `make flow` | both levels to GDS, with the partition's views |
| `make egr_port-gds`, `make egr_top-gds` | one level to GDS, with its ECO round (`flow/lib/eco.tcl`) and its picture |
| `make checks XPROP_STAGE=final` | the project's own checks of both levels together on the outputs of both `signoff` runs (build/signoff/egr_port and build/signoff/egr_top): core_clk and tx_clk insertion and skew, flat timing in func and shift, the reset report, and a four-state simulation of the control outputs after reset; `checks-bad` shows each failing on its bad input. Not in CI |
| `make reset-report` | recovery and removal of every reset release at each level alone and flat, in func and shift at slow and fast, as one table in build/checks/final/resets/report.txt; it fails on a negative slack, a release that releases nothing, or a reset pin without a recovery check, and `reset-report-bad` shows it failing on an unclocked release and a late one |
| `make views` | the hand-off in build/handoff: GDS, LEF, DEF, Liberty (slow, typ, fast), netlist, sign-off-extracted SPEF per corner, numeric SDC per mode and corner, pin order and MANIFEST, for both levels |
| `make views-check`, `make views-check-bad` | read the hand-off back against sign-off's worst slack and the partition LEF, and show it failing on five bad inputs |
| `make worst-paths`, `make worst-paths-bad` | the worst setup and hold path of each level, mode and corner, excerpted from sign-off's own timing reports (`CHECK_PORT_SIGNOFF`, `CHECK_TOP_SIGNOFF`) into build/records/worst_paths_LEVEL.rst for the run records, with each worst slack held to sign-off's report.json; the bad case is a cut report and a missing corner |
| `make interface-paths`, `make interface-paths-bad` | each interface of both levels on the hand-off views in `sta`, func and shift at slow and fast: what lies between its pins and the registers, its budget and its worst setup and hold slack, into build/records/interface_paths_LEVEL.rst (about 80 s); the tables in the integration notes come from it; the bad case is views without parasitics and a cut report |
| `make power-record`, `make power-record-bad` | each level's power from its sign-off folder (`POWER_PORT_SIGNOFF`, `POWER_TOP_SIGNOFF`): sign-off's breakdown, each unit's share, the flip-flops by clock, every clock tree's cells by master and level with their load and wire (`scripts/clock_inventory.tcl` on the typical extraction), the register banks that a clock gate could stop, the memories and the read-data bus, as an .rst fragment (`POWER_RECORD`, about 12 s); the tables of runs/power-1.2.rst come from it; the bad case is an instances.tsv without a column, a report.json without `power_mw` and a folder without its extraction |
| `make floorplan-check`, `make floorplan-check-bad` | the floorplan of both levels at detailed placement and after routing: outline, utilization, keep-outs, memory and partition places and orientations, channels, pin sides, routing layers, the partition's Metal5 and TopMetal1 mesh, scan chains and spare clusters; the bad case is a top with a wide channel, an unmirrored port and a lane pin off its place (CI's bad partition adds a turned memory, a misplaced pin, no VDD Metal5 straps and an untied spare) |
| `make restart-seeds`, `make restart-seeds-bad` | the restart acceptance run at each seed in `RESTART_SEEDS` (1 to 48), each under a time-out, `RESTART_JOBS` at a time, with a table of verdicts, cycles and worst clock-valid to preamble time by port in build/checks/restart_seeds/seeds.rst; any seed without BENCH PASS, a crash or a time-out fails it; the bad case is a timed-out seed and a log without its cycle count |
| `make doc-grid-picture` | doc/egr_port_grid.png, the partition's Metal5 and TopMetal1 straps from its routed database |
| `make signoff` | the release from a clean checkout: both levels to GDS with their ECO rounds and fill, the hand-off views, `signoff` whole at both levels with the whole block's flat DRC beside them, the density configurations, and the own checks with their bad cases: scan shift simulation, `checks` (clock check, flat timing, reset report, four-state simulation), `floorplan-check`, `place-checks-bad`, `stream-check`, `views-check`, the worst paths and the interface tables (hours, outside CI) |
| `make drc-flat`, `make density`, `make extra-rules` | sign-off's drc alone: the whole block flat with the partitions inside the top's stream (`TREE` names another build folder), the kit's density rules at both levels, and the kit's extra rules on the partition, each in its own folder |
| `make mutant-proofs` | the proof that the scheduler's capture-enable survivor of the mutant draw changes no output of a port (SBY and Yosys, about 10 s); `mutant-proofs-bad` shows each of its three parts failing on a bad input |
| `make bench-bad` | the RTL testbench with GMII driven busy during the first core reset, which it must reject (one Verilator build of about 30 minutes on one core, outside CI) |
| `make stream-check`, `make stream-check-bad` | the partition cell in the top's stream against the partition's own stream; the bad case is a partition stream with one wire taken out |
| `make scan-sim` | the scan shift simulation of every chain at both levels (Icarus), and its bad case |
| `make egr_port-place`, `make egr_top-place` | one level through placement, with its timing report and picture |
| `make place-checks-bad` | the placement checks of both levels on their placed databases (`PLACE_BAD_PORT_DB`, `PLACE_BAD_TOP_DB`): the functional constraints must pass, and each bad input of tests/cases/flow must fail with its own finding (about 2 minutes, called by `make signoff`) |
| `make rc-correlation RC_LEVEL=egr_top RC_SIGNOFF=build/signoff/egr_top` | the flow's wire estimates, at placement and global route with the platform's values and with `flow/lib/rc.tcl`, against sign-off's extraction at its 20 worst endpoints (func, slow); `RC_DB` and `RC_ROUTED` compare a stage database against an extraction of the flow's routed one |
| `make rc-fit` | `flow/lib/rc.tcl` again from both levels' sign-off output (`RC_PORT_SIGNOFF`, `RC_TOP_SIGNOFF`, `RC_SOURCE`) |
| `python3 -m pytest -q tests/model` | the reference model's tests |

`build/` is made by the flow and is never committed.
