# Limestone-EGR

Limestone-EGR is the four-port cut-through egress of an industrial TSN switch,
with IEEE 802.3br frame preemption on each port, in IHP SG13G2 at 125 MHz. It
takes frame descriptors from the forwarding engine, reads each frame from the
shared packet buffer while it is still being written, and sends it on four
GMII ports toward the SerDes row. The design has two levels: the partition
`egr_port`, hardened once and placed four times, and the top `egr_top`.

![egr_top routed](doc/egr_top_routed.png)

The routed top of run top-08: the four partitions as columns above the south
strip, the two statistics memories under ports 0 and 3, the packet-buffer
and descriptor pins at the centre of the south edge, and the GMII pins of
each partition on the north edge. `make doc-pictures` scales the flow's
placed pictures into doc/.

## Status

Figures name the run behind them (runs/index.rst for the flow, the bench
runs by their plusargs). Both levels have been routed to GDS with scan
chains, the top's balanced core_clk trunk and a scripted ECO round, and run
whole through `signoff` in `func` and `shift` at every corner (runs port-08
and top-08, whose drc had not ended when this landed). The design is not
signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, OCV, egr_port | slack >= 0 | -0.007 ns (1 endpoint), sign-off | port-08 |
| setup, slow corner, OCV, egr_top | slack >= 0 | -0.497 ns (7 endpoints), sign-off | top-08 |
| hold, slow and fast, both modes | slack >= 0 | egr_port -0.028 ns (shift, fast, at `scan_in[0]`); egr_top met | port-08, top-08 |
| flat timing across the hierarchy | slack >= 0 | func setup -0.497 ns at slow (the `top_regs` read mux, as sign-off), hold met; met in func at fast and in shift at slow and fast (worst shift hold 0.019 ns at fast, `tx_clk_valid0` into u_port0's monitor synchronizer); own check on sign-off's extraction | port-08, top-08 |
| recovery and removal of every reset release | slack >= 0 | met at each level alone and flat, in both modes at slow and fast: worst recovery 2.447 ns (`u_core_reset_sync`, func, slow), worst removal 0.112 ns (`apb_rst_n` at egr_top, shift, fast); all 3,600 reset pins covered (own check on sign-off's extraction) | port-08, top-08 |
| lane restart simulation | 40 stops a clock, no corrupt frame, next frame within 2 us | passes | bench `+test=lane_restart` |
| idle-port latency | at most 18 cycles + L | 17 | bench `+test=latency` |
| line rate under preemption | at least 99.0% | 99.99% | bench `+test=workload` |
| core_clk insertion and skew | 5.1 ns, 0.8 ns | 2.98 to 3.35 ns, skew 0.361 ns (slow); 1.26 to 1.44 ns, skew 0.176 ns (fast), on sign-off's extraction | port-08, top-08 |
| tx_clk insertion and skew | 2.7 ns, 0.5 ns | 0.63 to 0.64 ns, skew 0.012 ns (slow), on sign-off's extraction | port-08, top-08 |
| placed cells | about 70,000 | 83,145 with fill left out (4 x 17,649 + 12,549), of which 53,808 from synthesis | port-08, top-08 |
| SRAM macros | 10 | 10 | |
| outline | about 4:1 from 52% at RTL freeze | die 4,506.24 x 1,137.78 um, 51.9% | port-08, top-08 |
| channels between partitions | at most 30 um | 30 um | top-08 |
| static IR drop | 1.5% each level | 0.10% (egr_port), 0.07% (egr_top), supplies at the pins | port-08, top-08 |
| DRC, LVS | clean | egr_port: 0 DRC markers, LVS clean; egr_top: LVS clean, DRC not ended when this landed | port-08, top-08 |
| scan shift simulation | every chain | passes: 2 chains of 1,128 and 1,127 (egr_port), 8 chains of 1,335 to 1,336 (egr_top) | port-08, top-08 |
| four-state simulation | no unknown control output after reset | passes on the routed netlists | top-08 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF FAIL at egr_port; egr_top fails slack, electrical, equiv, rtl and gatesim, drc not ended | port-08, top-08 |
| testbench | every run passes | 11 of 11 at both levels; coverage 100% lines, 99.71% branches (egr_port) | port-08, top-08 |

Each open item stands in `signoff/pending` with its figure. The project's
own clock check, flat timing and reset report read what `signoff` timed:
each level's `layout/final.v` and `parasitics/CORNER.spef` from its run,
linked flat, with the partition's extraction under each instance. Read so,
flat timing gives each level's sign-off slack (top-08: -0.497 ns, where the
flow's own extraction had given +0.018 ns). Figures read before routing
(`CHECK_STAGE=preroute`) rest on placement estimates and are marked as
estimates.

## RTL freeze

The RTL is frozen at commit 94263e8, the RTL of runs port-08 and top-08.
Later RTL changes need a reason from a report, a review or a failing test.

| Level | Cell area | Macro area |
|---|---|---|
| egr_port | 315,987 um2 | 246,917 um2 (one 256x32 and one 512x32 memory) |
| egr_top, own | 218,154 um2 | 192,533 um2 (two 256x32 memories) |
| whole block | 1,482,102 um2 | 1,180,200 um2 |

Cell area counts the placed standard cells after routing and the ECO round,
fill left out. At 52% the whole block needs 5.12 mm2, which at 4:1 gives
an outline of about 4,525 x 1,131 um. The die is 4,506.24 x 1,137.78 um
(5.13 mm2), so the block fills 51.9% of it.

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
| `make floorplan-check`, `make floorplan-check-bad` | the floorplan of both levels at detailed placement and after routing: outline, utilization, keep-outs, memory and partition places and orientations, channels, pin sides, routing layers and scan chains; the bad case is a top with a wide channel, an unmirrored port and a lane pin off its place |
| `make signoff` | every level from a clean checkout to GDS with its ECO round, then `signoff` whole at each level, the scan simulation, the own checks with their bad cases, the floorplan check and the views read-back (hours, outside CI) |
| `make mutant-proofs` | the proof that the scheduler's capture-enable survivor of the mutant draw changes no output of a port (SBY and Yosys, about 10 s); `mutant-proofs-bad` shows each of its three parts failing on a bad input |
| `make bench-bad` | the RTL testbench with GMII driven busy during the first core reset, which it must reject (one Verilator build of about 30 minutes on one core, outside CI) |
| `make scan-sim` | the scan shift simulation of every chain at both levels (Icarus), and its bad case |
| `make egr_port-place`, `make egr_top-place` | one level through placement, with its timing report and picture |
| `make rc-correlation RC_LEVEL=egr_top RC_SIGNOFF=build/signoff/egr_top` | the flow's wire estimates, at placement and global route with the platform's values and with `flow/lib/rc.tcl`, against sign-off's extraction at its 20 worst endpoints (func, slow); `RC_DB` and `RC_ROUTED` compare a stage database against an extraction of the flow's routed one |
| `make rc-fit` | `flow/lib/rc.tcl` again from both levels' sign-off output (`RC_PORT_SIGNOFF`, `RC_TOP_SIGNOFF`, `RC_SOURCE`) |
| `python3 -m pytest -q tests/model` | the reference model's tests |

`build/` is made by the flow and is never committed.
