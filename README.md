# Limestone-EGR

Limestone-EGR is the four-port cut-through egress of an industrial TSN switch,
with IEEE 802.3br frame preemption on each port, in IHP SG13G2 at 125 MHz. It
takes frame descriptors from the forwarding engine, reads each frame from the
shared packet buffer while it is still being written, and sends it on four
GMII ports toward the SerDes row. The design has two levels: the partition
`egr_port`, hardened once and placed four times, and the top `egr_top`.

![egr_top placed](doc/egr_top_placed.png)

The placed top of run top-05: the four partitions as columns above the south
strip, the two statistics memories under ports 0 and 3, and the packet-buffer
and descriptor pins at the centre of the south edge. `make doc-pictures`
scales the flow's pictures into doc/.

## Status

Figures name the run behind them (runs/index.rst for the flow, the bench
runs by their plusargs). Both levels have been routed to GDS once (runs
port-06 and top-06, on the trial netlist's RTL, with no scan chains and the
stock top clock tree) and run whole through `signoff`. Later flow changes
(scan chains, the top's core_clk trunk, shift-mode repair, repair margins)
have not been routed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, OCV, egr_port | slack >= 0 | -0.264 ns routed, sign-off | port-06 |
| setup, slow corner, OCV, egr_top | slack >= 0 | -0.926 ns routed, sign-off | top-06 |
| hold, slow and fast | slack >= 0 | -0.548 ns (egr_port, shift), -2.696 ns (egr_top) | port-06, top-06 |
| recovery and removal | slack >= 0 | not run | |
| lane restart simulation | 40 stops a clock, no corrupt frame, next frame within 2 us | passes | bench `+test=lane_restart` |
| idle-port latency | at most 18 cycles + L | 17 | bench `+test=latency` |
| line rate under preemption | at least 99.0% | 99.99% | bench `+test=workload` |
| core_clk insertion and skew | 5.1 ns, 0.8 ns | stock tree 1.23 to 4.38 ns at the top (top-06); trunk estimated 3.29 to 3.70 ns, not routed | top-06 |
| tx_clk insertion and skew | 2.7 ns, 0.5 ns | not measured | |
| placed cells | about 70,000 | 66,764 (`TRAFFIC_CLASSES` 8) | port-05, top-05 |
| SRAM macros | 10 | 10 | |
| outline | about 4:1 from 52% at RTL freeze | core 4,500 x 1,130 um, 46.7% | port-05, top-05 |
| channels between partitions | at most 30 um | 30 um | top-05 |
| static IR drop | 1.5% each level | passes at both levels (ideal supplies at the pins) | port-06, top-06 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF FAIL at both levels, 15 checks pass at each | port-06, top-06 |
| testbench | every run passes | 11 of 11 pass at both levels | bench of this commit |

The design is not signed off. Each open item stands in `signoff/pending`
with its figure. The RTL is not frozen.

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
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants at both levels, the reference model's tests, the partition through global placement with the flow's checks, `signoff --early` at both levels, and the floorplan and scan check with its bad case |
| `make model` | the two Murphi models and their planted faults (about 8 minutes, outside CI) |
| `make flow` | both levels to GDS, with the partition's views |
| `make egr_port-gds`, `make egr_top-gds` | one level to GDS, with its picture |
| `make -f Makefile -f flow/checks.mk checks` | the project's own checks of both levels together: core_clk and tx_clk insertion and skew, flat timing in func and shift with recovery and removal of every reset release, and a four-state simulation of the control outputs after reset; `checks-bad` shows each failing on its bad input. Not yet run on routed results, and not in CI |
| `make scan-sim` | the scan shift simulation of every chain at both levels (Icarus), and its bad case |
| `make egr_port-place`, `make egr_top-place` | one level through placement, with its timing report and picture |
| `python3 -m pytest -q tests/model` | the reference model's tests |

`build/` is made by the flow and is never committed.
