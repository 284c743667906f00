Implementation runs
===================

Each run takes one level of Limestone-EGR from synthesis to the stage in the
table, on the RTL as it stood then. Up to port-05 and top-05 the runs stop at
placement or global route, and timing is read at the slow corner
(slow_1p08V_125C, with the memories' slow Liberty) after detailed placement,
with placement parasitics, ideal clocks, 5% derates on cells and nets and the
uncertainties of the requirements; overflow is that of global routing, run as
a congestion check. From port-06 and top-06 the runs reach detailed routing
and GDS and are read by ``signoff run``, whose slack, hold and DRC figures
the rows give. The top reads the partition through its abstract and its
Liberty views from the partition run of the same commit.

Cells are the placed standard cells, ties and buffers included, fill left out.
Area is their cell area. Utilization counts cells and memories over the core,
and at the top over the core less the four partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - :doc:`port-01`
     - egr_port
     - 4,621
     - global placement
     - not judged
     - not judged
     - not judged
     -
     -
     - 80,518
     - 19.0%
   * - :doc:`port-02`
     - egr_port
     - 8,309
     - detailed placement
     - -1.333
     - -45.972
     - -0.697
     -
     -
     - 147,899
     - 42.4%
   * - :doc:`port-02`
     - egr_port
     - 8,309
     - global route
     - +0.033
     - 0
     - -0.696
     - 0
     -
     - 147,783
     - 42.4%
   * - :doc:`port-03`
     - egr_port
     - 13,646
     - detailed placement
     - -0.317
     - -0.317
     - -0.700
     -
     -
     - 241,001
     - 52.4%
   * - :doc:`port-03`
     - egr_port
     - 13,627
     - global route
     - -0.023
     - -0.026
     - -0.684
     - 0
     -
     - 240,662
     - 52.4%
   * - :doc:`top-01`
     - egr_top
     - 8,420
     - detailed placement
     - -2.491
     - -34.680
     - -5.018
     -
     -
     - 166,154
     - 28.0%
   * - :doc:`top-01`
     - egr_top
     - 8,194
     - global route
     - -0.481
     - -4.924
     - -0.426
     - 0
     -
     - 158,695
     - 27.4%
   * - :doc:`top-02`
     - egr_top
     - not read
     - global route (failed)
     - not read
     - not read
     - not read
     - 15
     -
     - not read
     - not read
   * - :doc:`top-03`
     - egr_top
     - 9,159
     - global route
     - -0.793
     - -18.119
     - -0.297
     - 0
     -
     - 173,997
     - 28.6%
   * - :doc:`top-03`
     - egr_top
     - 9,255
     - clock tree (failed)
     - -0.284
     - -15.553
     - -0.292
     -
     -
     - 175,638
     - 28.7%
   * - :doc:`top-03`
     - egr_top
     - 9,242
     - global route
     - +0.007
     - 0
     - -0.302
     - 0
     -
     - 175,137
     - 28.7%
   * - port-04
     - egr_port
     - 14,331
     - global route
     - +0.008
     - 0
     - -0.696
     - 0
     -
     - 251,389
     - 53.5%
   * - top-04
     - egr_top
     - 9,245
     - global route
     - +0.014
     - 0
     - -0.300
     - 0
     -
     - 175,193
     - 28.7%
   * - port-05
     - egr_port
     - 14,380
     - detailed placement
     - +0.001
     - 0
     - -0.700
     -
     -
     - 252,523
     - 53.7%
   * - top-05
     - egr_top
     - 9,244
     - detailed placement
     - +0.019
     - 0
     - -0.304
     -
     -
     - 175,169
     - 28.7%
   * - :doc:`port-06`
     - egr_port
     - -
     - GDS, sign-off
     - -0.264
     - -0.570
     - -0.548
     - 0
     - 0
     - 291,330
     - -
   * - :doc:`top-06`
     - egr_top
     - -
     - GDS, sign-off
     - -0.926
     - -7.387
     - -2.696
     - 0
     - 0
     - 204,840
     - -
   * - :doc:`port-07`
     - egr_port
     - -
     - GDS, sign-off
     - -0.207
     - -0.805
     - -0.510
     - 0
     - 0
     - 312,314
     - -
   * - :doc:`top-07`
     - egr_top
     - -
     - GDS, sign-off without drc
     - -1.035
     - not judged
     - -0.804
     - 0
     - not run
     - 212,517
     - -
   * - :doc:`port-08`
     - egr_port
     - 17,649
     - GDS with ECO, sign-off
     - -0.007
     - -0.007
     - -0.028
     - 0
     - 0
     - 315,987
     - -
   * - :doc:`top-08`
     - egr_top
     - 12,549
     - GDS with ECO, sign-off
     - -0.497
     - -1.272
     - met
     - 0
     - not ended
     - 218,154
     - -
   * - :doc:`port-09`
     - egr_port
     - 17,077
     - GDS with ECO, sign-off
     - +0.245
     - 0
     - +0.107
     - 0
     - 0
     - 315,201
     - 66.9%
   * - :doc:`top-09`
     - egr_top
     - 12,052
     - GDS with ECO, sign-off
     - -1.385
     - -4.955
     - +0.036
     - 0
     - 1
     - 213,279
     - -
   * - :doc:`port-10`
     - egr_port
     - 17,057
     - GDS with ECO, SIGNOFF PASS
     - +0.046
     - 0
     - +0.115
     - 0
     - 0
     - 314,934
     - 66.8%
   * - :doc:`top-11`
     - egr_top
     - 11,978
     - GDS with ECO, SIGNOFF PASS
     - +0.012
     - 0
     - +0.036
     - 0
     - 0
     - 215,429
     - 35.8%
   * - :doc:`port-11`
     - egr_port
     - 17,256
     - GDS with ECO, SIGNOFF PASS
     - +0.041
     - 0
     - +0.141
     - 0
     - 0
     - 317,230
     - 67.1%
   * - :doc:`top-12`
     - egr_top
     - 12,095
     - GDS with ECO, SIGNOFF FAIL (slack)
     - -0.065
     - -0.065
     - +0.054
     - 0
     - 0
     - 216,897
     - -
   * - :doc:`top-13`
     - egr_top
     - 12,241
     - GDS with two ECO rounds, SIGNOFF FAIL (drc, lvs, levels)
     - +0.138
     - 0
     - +0.031
     - 0
     - 11,164
     - 218,652
     - 36.0%
   * - :doc:`port-12`
     - egr_port
     - 17,256
     - GDS with ECO, SIGNOFF PASS
     - +0.041
     - 0
     - +0.141
     - 0
     - 0
     - 317,230
     - 67.1%
   * - :doc:`top-14`
     - egr_top
     - 12,241
     - GDS with two ECO rounds, SIGNOFF PASS
     - +0.138
     - 0
     - +0.031
     - 0
     - 0
     - 218,652
     - 36.0%
   * - :doc:`port-13`
     - egr_port
     - 17,256
     - metal-only change of port-12, SIGNOFF PASS
     - +0.039
     - 0
     - +0.141
     - 0
     - 0
     - 317,230
     - 67.1%
   * - :doc:`top-15`
     - egr_top
     - 12,241
     - metal-only change of top-14, SIGNOFF PASS
     - +0.137
     - 0
     - +0.031
     - 0
     - 0
     - 218,652
     - 36.0%
   * - :doc:`power-1.2`
     - both
     - 17,256 and 12,241
     - power of port-13 and top-15 read, no layout built
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`port-14 <trees-trial>`
     - egr_port
     - 16,874
     - GDS with ECO, SIGNOFF FAIL (slack, record)
     - -0.049
     - -0.124
     - +0.107
     - not read
     - 0
     - 290,128
     - 63.9%
   * - :doc:`top-16 <trees-trial>`
     - egr_top
     - 11,974
     - GDS with two ECO rounds, SIGNOFF FAIL (clocks, levels, record)
     - +0.151
     - 0
     - +0.084
     - 0
     - 0
     - 204,309
     - -
   * - :doc:`fill`
     - egr_port
     - 17,256
     - fill of port-13's database, stream, density and drc
     - +0.039
     - 0
     - +0.141
     -
     - 0
     - 317,230
     - 67.1%
   * - :doc:`fill`
     - egr_top
     - 12,241
     - fill of top-15's database, stream, density and drc
     - +0.137
     - 0
     - +0.031
     -
     - 0
     - 218,652
     - 36.0%
   * - :doc:`port-15 <release-1.3>`
     - egr_port
     - 17,896
     - GDS with ECO and fill, SIGNOFF PASS (release)
     - +0.215
     - 0
     - +0.119
     - 0
     - 0
     - 301,541
     - 65.2%
   * - :doc:`top-17 <release-1.3>`
     - egr_top
     - 13,732
     - GDS with ECO and fill, SIGNOFF PASS (release)
     - +0.191
     - 0
     - +0.110
     - 0
     - 0
     - 235,850
     - 37.7%
   * - :doc:`port-16 <release-1.4>`
     - egr_port
     - 17,302
     - GDS with ECO and fill, gating trial
     - +0.101
     - 0
     - +0.103
     - 0
     - 0
     - 301,272
     - 65.2%
   * - :doc:`top-18 <release-1.4>`
     - egr_top
     - 13,133
     - GDS with ECO and fill, gating trial
     - +0.063
     - 0
     - +0.034
     - 0
     - 0
     - 236,525
     - -
   * - :doc:`port-17 <release-1.4>`
     - egr_port
     - 17,020
     - GDS with ECO and fill, SIGNOFF PASS (release)
     - +0.196
     - 0
     - +0.089
     - 0
     - 0
     - 297,977
     - 64.8%
   * - :doc:`top-19 <release-1.4>`
     - egr_top
     - 13,083
     - GDS with ECO and fill, SIGNOFF PASS (release), clock check failed
     - +0.241
     - 0
     - +0.086
     - 0
     - 0
     - 236,688
     - 37.8%
   * - :doc:`top-20 <release-1.4>`
     - egr_top
     - 13,088
     - GDS with ECO and fill, SIGNOFF PASS (release)
     - +0.189
     - 0
     - +0.098
     - 0
     - 0
     - 236,493
     - 37.7%
   * - :doc:`port-18 <release-1.5>`
     - egr_port
     - -
     - GDS with ECO and fill, sign-off failed on the shift port skew
     - +0.246
     - 0
     - +0.081
     - 0
     - 0
     - -
     - -
   * - :doc:`top-21 <release-1.5>`
     - egr_top
     - -
     - GDS with ECO and fill on port-18, left without a record
     - +0.236
     - 0
     - +0.095
     - 0
     - 0
     - -
     - -
   * - :doc:`port-19 <release-1.5>`
     - egr_port
     - 17,286
     - GDS with ECO and fill, SIGNOFF PASS (release)
     - +0.255
     - 0
     - +0.130
     - 0
     - 0
     - 302,800
     - 65.4%
   * - :doc:`top-22 <release-1.5>`
     - egr_top
     - 13,288
     - GDS with ECO and fill, SIGNOFF PASS (release)
     - +0.201
     - 0
     - +0.082
     - 0
     - 0
     - 239,018
     - 37.9%
   * - :doc:`gating-1.3`
     - both
     - -
     - enable duty on the RTL's workload run and gate check of the synthesized netlists, no layout built
     - -
     - -
     - -
     - -
     - -
     - -
     - -

A run record that changed something gives its rows in the order of its runs,
before and after each fix. Hold is the worst hold slack with ideal clocks,
before any hold repair, which waits for the clock tree. The partition's
views in the top's rows come from the partition as it stood at the time.
The sizing study behind ``TRAFFIC_CLASSES`` is in :doc:`traffic-classes`.
The fit of the flow's wire parasitics to sign-off's extraction is in
:doc:`parasitics`.

port-04 and top-04 are the flow of top-03 on the RTL as it stood at their
run, with no change to the flow: both levels met
setup at placement, within the goal of -0.40 ns. The block then had 66,569
placed cells (four partitions and the top).

port-05 and top-05 are ``make flow`` on the RTL of the commit that changed
the order of the two streams' reads in ``pb_fetch``, with no change to the
flow. Both levels meet setup after detailed placement at the slow corner,
with scan flip-flops, clock gates, 5% derates and the requirements'
uncertainties: +0.001 ns for the partition and +0.019 ns for the top. The
block has 4 x 14,380 + 9,244 = 66,764 placed cells, with
``TRAFFIC_CLASSES`` at 8. Hold before repair is -0.700 ns at the queue
memory's inputs and -0.304 ns at the statistics memories', as budgeted for
delay cells after the clock tree. The pictures in doc/ are from these runs.
Pictures of the placed levels are written by ``make egr_port-place`` and
``make egr_top-place`` to build/egr_port_placed.png and
build/egr_top_placed.png.

port-06 and top-06 are the first routed runs, read by ``signoff run`` whole.
Their slack, area and hold figures are sign-off's at the slow corner (hold is
the worst of every mode and corner, after repair), and their cell counts were
not recorded.

port-07 to top-08 carry the scan chains, shift-mode repair, the top's
balanced trunk and, from port-08 on, the ECO round. Their figures are
sign-off's too. top-07's timing is not a sign-off figure, because its
netlist and extraction failed to match on the trunk's names. From port-08
on the cell counts are the placed standard cells after the ECO round, fill
left out, and the area is theirs.

port-09 to top-11 are the outline set from 52% at the start of placement,
with the flow's wire parasitics fitted to sign-off's extraction. top-10 was
stopped in its ECO round once top-09's sign-off had shown the faults that
top-11 mends, and has no row. port-10 and top-11 give SIGNOFF PASS at both
levels. The restart acceptance run is in :doc:`restart`, and the reset
releases of the signed-off layouts in :doc:`resets`. Release 1.0 is in
:doc:`release-1.0`.

port-11 to top-14 are release 1.1: the partition's Metal5 and TopMetal1
mesh and the spare cells at both levels, on the same RTL. top-12 ended one
arbiter path short after the ECO round's new route, and the top's round now
runs a second time while the last one ends with a miss. top-13's sign-off
ran beside a partition run, and its flat check of the partition's stream
showed the partition's TopMetal2 fill against the top's straps (its DRC
column counts those markers); port-12 leaves TopMetal2 unfilled. port-12
and top-14 give SIGNOFF PASS at both levels. Their records give the worst
setup and hold path of every mode and corner. Release 1.1 is in
:doc:`release-1.1`.

:doc:`drc-1.1` reads the layouts of port-12 and top-14 again with sign-off's
drc alone. The whole block checked flat, with the partitions inside the
top's stream, and the partition under the kit's extra rules have no marker.
The density rules, run at both levels, find the block under the kit's
minimum on Activ and on Metal1 to Metal5. The record has no row in the
table, because it builds no layout.

port-13 and top-15 are release 1.2, a metal-only change of port-12 and
top-14 (``make eco``): the new reset value of ``CLASS_MAP`` and the metal
revision in ``ID``, from spare cells and new wires on Metal1 to Metal4. Their
sign-off runs are under the change configurations, with frozen passing, and
their records give the spares taken, the frozen figures, the slack
comparison with port-12 and top-14 and the worst paths. :doc:`top-place-checks`
finds the cause of the top's placement check findings. Release 1.2 is in
:doc:`release-1.2`.

:doc:`power-1.2` breaks the power of port-13 and top-15, 19.75 mW a
partition and 99.81 mW for the block, down by group, unit, clock and
register bank from sign-off's own figures (``make power-record``), counts
every clock tree's cells with their loads and wires, and budgets each means
of the power release. Its row gives the cells of the layouts read, since it
builds none.

port-14 and top-16 are the first trial of release 1.3 (:doc:`trees-trial`):
release 1.2's function with the clock trees sized to their loads and the
top's delay lines set by script, and nothing else changed. Both power goals
are met, at 12.11 mW a partition and 64.20 mW for the block, but neither
level signed off: the partition missed setup by 0.049 ns in its transmitter,
and 11 of the top's apb_clk clock pins had too much slew. The partition's
global route log was overwritten by a later run before it was read, so its
overflow is not given.
:doc:`fill` runs release 1.3's fill step on copies of the final databases
of port-13 and top-15 and streams them. Its rows give sign-off's slack on
the filled databases, which equals port-13's and top-15's because sign-off's
extraction does not see the fill, and the DRC column counts the main deck's
markers. The density rules pass over the whole block, and the partition
misses only TopMetal2, which it leaves to the top. Cells and area are those
of port-13 and top-15, since fill cells and decaps are left out.

port-15 and top-17 are release 1.3 (:doc:`release-1.3`): release 1.2's
function with the clock trees sized to their loads, the top's delay lines
set by script with the offset measured on top-16, an apb_clk leaf buffer
for each far group, the data-slew limit of the flow's repairs, a tie cell
for every spare input and the block's fill. Their WNS and hold columns are
sign-off's worst setup and hold slack, their cells sign-off's placed cells
and their utilization the floorplan check's after routing.

:doc:`clocks-1.3` reads the layouts of port-15 and top-17 again with the
clock check's gated nets and taps' offset and with the gate timing report.
Each partition's gated net of ``u_express_fifo/g_entry[3]`` arrives 0.154 ns
before the ungated mean at slow, against the limit of 0.15 ns, so release
1.3 fails that limit. The taps' offset passes at +0.008 ns, and every clock
gate's enable has at least +2.390 ns of setup and +0.414 ns of hold. The
record has no row in the table, because it builds no layout.

:doc:`fill-timing` times release 1.3's layouts of port-15 and top-17 with
every fill shape taken as grounded metal in OpenROAD's extraction, beside
the same extraction without it. Every case passes, the partition's worst
setup at +0.031 ns and the top's at +0.134 ns. :doc:`metal-trim` tries the
metal-only stage's trim step, which now removes a taken input's one-sink
tie net whole, on a small block and on a copy of port-15's database. Neither
builds a layout, so neither has a row.

:doc:`gating-1.3` measures on release 1.3's RTL the share of the workload's
cycles in which each clock gate and each ungated register bank is enabled
(``make gate-duty``), against the power record's estimates from Q changes,
and checks the clock gates of both levels' synthesized netlists (``make
gate-netlist-check``). It builds no layout, so its row gives no cells.

port-16 and top-18 are the gating trial of release 1.4 (:doc:`release-1.4`):
release 1.3's function with 36 of the partition's banks and 21 of the
top's behind new clock gates, the top's gates on delay lines of their own
and the partition's gated nets balanced after the tree. Their WNS and hold
columns are sign-off's, and the top's utilization was not read by the
floorplan check. Both runs failed sign-off only on the record and goals
rows that the new power figures left behind, and the top on the fanout of
one trunk leaf.

port-17 and top-19 are the first layouts of release 1.4
(:doc:`release-1.4`): the gating trial's RTL with the fragment buffer's
pointers gated too, rebuffer chains taken out in the ECO stage, the top's
gate lines on branch buffers and its ECO rounds at wider margins. Their
WNS and hold columns are sign-off's, their cells sign-off's placed cells and
their utilization the floorplan check's after routing. top-19 failed the
project's clock check on its gate lines. top-20, the release's top with
port-17, is top-19 built again from its clock tree stage with the gate lines
aimed at an offset of their own.

:doc:`drc-extra` checks the kit's extra rules on the whole block of top-19
and top-20 in 26 windows of the top's stream (``make extra-rules-windows``),
where the flat run with them does not end. No marker is kept on either, and
the record lists what the windows leave out, the memories' insides first. It builds no
layout, so it has no row.

port-18 and top-21 are the first layouts of release 1.5
(:doc:`release-1.5`): release 1.4's flow on the mended RTL. port-18 passed
every sign-off check but ``clocks``, where its 36 tx registers came 1.219 ns
before the partition's mean in shift at slow, against the port skew of 1.2
ns. top-21 was built on port-18 and left once its partition changed; its
figures are from a run without the record, and neither run's cells, area
or utilization were kept. port-19 is the partition built again with delay
stages on the tx clock mux's scan input, and top-22 the top on port-19,
both signed off with the release bars. Their WNS and hold columns are
sign-off's, their cells sign-off's placed cells and their utilization the
floorplan check's after routing.

:doc:`mutants-1.5` answers the survivors of release 1.5's mutant draw at
both levels with proofs and cases on the units (``make mutant-resets``,
``make mutant-fetch``, ``make mutant-stats``). It builds no layout, so it has
no row.
