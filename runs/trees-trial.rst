port-14 and top-16: clock trees sized to their loads
====================================================

The first trial of the power release changes the clock trees and nothing
else. Both levels were built from synthesis to GDS by the flow of commit
435042e (8 threads), on release 1.2's function as folded into the sources at
e93be91, and read by ``signoff run`` with each level's configuration into
folders of their own (``/var/cache/limestone-egr/so13/port-t1`` and
``top-t1``), the top after the partition. Neither run was
recorded. Against release 1.2's layouts (port-13 and top-15) the trial
changes these:

- The tree builder of both levels takes ``sg13g2_buf_8`` for the root and
  the upper levels and ``sg13g2_buf_4`` for the leaf clusters, where it had
  made every tree cell a ``sg13g2_buf_16``. The partition's clusters may now
  span 60 um (was 45) with buffers up to 150 um apart (was 100), as the top's
  already did.
- The top's core_clk trunk is ``sg13g2_buf_8`` (was ``sg13g2_buf_16``).
- The top's tap delay lines and the scan_clk lines to the partitions
  (``scan_clock_delay``) and to the apb_clk mux (``scan_clock_apb``) are set
  by script once the taps' trees are built (``balance_clocks`` in
  flow/egr_top/trunk.tcl). Each core_clk tap is balanced so that its
  registers' mean arrival equals the arrival at the nearest partition pin
  plus the partition's mean register arrival, which the partition's views
  step now writes for each corner (build/egr_port/views/egr_port_CORNER.clock).

The RTL, the constraints, the spare cells (release 1.2's clusters of 27
cells on shared tie nets), the fill and the ECO rounds (one in the partition,
two at the top) are those of release 1.2. No clock gate was added, and the
partition's 31 RTL gates in its FIFOs and fragment buffer are built by its
tree builder as their own trees, as before.

Delay lines
-----------

The partition's slow view gives a mean register arrival of 1.683 ns behind
its core_clk pin (1.523 to 1.832 ns over 2,224 registers), against about
1.77 ns to which release 1.2's fixed counts were cut. The script's first
count took a stage as 0.15 ns and a tap's own tree as 0.6 ns, and the
balancing then ran until no line changed, at the slow corner on placement
parasitics with ``test_mode`` held. It ended in its fourth round:

.. code-block:: text

   [INFO FLW-0988] core_clock_column0 round 4: 5 stages of 0.161 ns, mean arrival 3.359 ns, target 3.346 ns
   [INFO FLW-0988] core_clock_column3 round 4: 4 stages of 0.168 ns, mean arrival 3.298 ns, target 3.337 ns
   [INFO FLW-0988] core_clock_memory0 round 4: 11 stages of 0.160 ns, mean arrival 3.423 ns, target 3.346 ns
   [INFO FLW-0988] scan_clock_delay round 4: 1 stages of 0.221 ns, mean arrival 4.775 ns, target 4.786 ns
   [INFO FLW-0988] scan_clock_apb round 4: 24 stages of 0.138 ns, mean arrival 4.826 ns, target 4.786 ns

.. list-table:: Delay stages of each line (sg13g2_buf_4)
   :header-rows: 1

   * - Line
     - top-15
     - first count
     - top-16
     - Mean arrival less target, last round (ns)
   * - core_clk column0
     - 6
     - 7
     - 5
     - +0.013
   * - core_clk column1
     - 8
     - 7
     - 6
     - -0.044
   * - core_clk column2
     - 8
     - 7
     - 6
     - -0.051
   * - core_clk column3
     - 8
     - 7
     - 4
     - -0.039
   * - core_clk memory0
     - 12
     - 11
     - 11
     - +0.077
   * - core_clk memory1
     - 12
     - 11
     - 10
     - -0.042
   * - scan_clk to the partitions
     - 5
     - 5
     - 1
     - -0.011
   * - scan_clk to the apb_clk mux
     - 30
     - 30
     - 24
     - +0.040
   * - Total
     - 89
     - 85
     - 67
     -

Every line ends within about half a stage of its target. The core_clk
lines hold 42 stages (54 in top-15) and the scan_clk lines 25 (35). The
counts are the flow log's FLW-0987 lines, and the clock tree tables below
count the same cells in the layout.

Power
-----

Sign-off's power on the bench's workload run, at the typical corner, from
the tables at the end of this record:

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - port-13
     - port-14
     - top-15, own cells
     - top-16, own cells
   * - Clock (tree cells, gates, muxes)
     - 11.583
     - 4.041
     - 9.973
     - 5.229
   * - Sequential
     - 6.616
     - 6.560
     - 8.254
     - 8.167
   * - Combinational
     - 1.173
     - 1.126
     - 2.568
     - 2.367
   * - Memories
     - 0.380
     - 0.380
     - 0.009
     - 0.010
   * - Level
     - 19.752
     - 12.107
     - 20.804
     - 15.773
   * - Whole block (four partitions and the top)
     -
     -
     - 99.812
     - 64.199

Both power goals are met by the trees alone: 12.107 mW a partition against
16.0 mW, and 64.199 mW for the block against 82.0 mW, with sign-off's goals
check passing at both levels. The clock group fell by 7.54 mW in the
partition and by 4.74 mW at the top, more than the budget of the power
record (Budget, 3.6 to 6.6 and 2.3 to 4.4 mW). The flip-flops, the logic and
the memories moved by 0.21 mW or less. At the top the scan_clk trunk counts as
combinational, since func defines no scan_clk, and took 0.078 mW of the
0.201 mW that the combinational group lost.

.. list-table:: Clock trees (mW, typical corner)
   :header-rows: 1
   :widths: 26 30 10 30 10

   * - Tree
     - port-13 and top-15
     - Power
     - port-14 and top-16
     - Power
   * - partition core_clk, ungated, builder
     - 391 buf_16, 171 dummy loads
     - 10.981
     - 2 buf_8 roots, 82 buf_8 and 8 buf_4 trunk cells, 176 buf_4 and 6
       buf_8 leaves, 98 dummy loads
     - 3.704
   * - partition core_clk, behind the 31 gates
     - 415 buf_16, 26 dummy loads
     - 0.183
     - 425 buf_8, 14 dummy loads
     - 0.111
   * - partition tx_clk
     - 13 buf_16, 4 dummy loads
     - 0.328
     - 9 buf_8, 4 dummy loads
     - 0.143
   * - partition, all clock cells
     - 1,056 cells, 37.20 pF, 91.5 mm
     - 11.597
     - 860 cells, 26.07 pF, 86.6 mm
     - 4.049
   * - top core_clk, builder
     - 282 buf_16
     - 8.272
     - 4 buf_8 roots, 58 buf_8 trunk cells, 202 buf_4 and 2 buf_8 leaves
     - 3.990
   * - top core_clk trunk and delay lines
     - 18 buf_16, 54 buf_4
     - 1.010
     - 18 buf_8, 42 buf_4
     - 0.741
   * - top apb_clk, builder
     - 55 buf_16, 21 dummy loads
     - 0.678
     - 55 buf_8, 21 dummy loads
     - 0.488
   * - top scan_clk trunk and delay lines
     - 33 buf_16, 35 buf_4
     - 0.257
     - 33 buf_8, 25 buf_4
     - 0.179
   * - top, all clock cells
     - 500 cells, 26.91 pF, 75.8 mm
     - 10.229
     - 462 cells, 22.50 pF, 76.5 mm
     - 5.408

The partition's builder still places dummy loads (98 on the ungated
core_clk net, 0.175 mW), because its step runs without
``-dont_use_dummy_load``. The trees behind the RTL gates and the tx_clk
tree came out with buf_8 leaves, and so did the top's apb_clk tree, so the
builder used the buf_4 leaf buffer only on the ungated core_clk nets. The
shorter delay lines saved 0.081 mW on core_clk and 0.011 mW on scan_clk.

Clock insertion and skew
------------------------

``make clock-check flat-timing`` on the two sign-off folders (3 threads,
207 s and 169 s) read sign-off's netlists and extraction. The clock check
passed at every corner and mode:

.. list-table:: Insertion from the block's pins and skew (ns, without derates)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Limit
     - top-15 and port-13, slow
   * - core_clk, both levels
     - 2.826 to 3.400, 0.574
     - 1.727 to 2.103, 0.376
     - 1.123 to 1.382, 0.259
     - 5.1, 0.8
     - 2.897 to 3.420, 0.523
   * - core_clk, the top's own sinks
     - 2.826 to 3.290, 0.464
     - 1.727 to 1.996, 0.269
     - 1.123 to 1.288, 0.165
     -
     -
   * - core_clk, the four partitions (skew within each)
     - 3.075 to 3.400, 0.294
     - 1.906 to 2.103, 0.179
     - 1.258 to 1.382, 0.113
     -
     -
   * - tx_clk, from the partition pin
     - 0.520 to 0.535, 0.015
     - 0.320 to 0.332, 0.012
     - 0.206 to 0.216, 0.010
     - 2.7, 0.5
     - 0.608 to 0.618, 0.010 (port-12)
   * - apb_clk
     - 1.350 to 1.552, 0.203
     - 0.833 to 0.961, 0.127
     - 0.544 to 0.628, 0.084
     -
     -

core_clk stays within the insertion budget of about 4.5 ns. Its skew over
both levels grew by 0.051 ns at slow, and the earliest sink is a top
register of the statistics engine, the latest a partition pin register.

Timing
------

Sign-off's worst setup at slow is -0.049 ns in the partition and +0.151 ns
at the top, and its worst hold +0.107 ns (shift, fast) and +0.084 ns (func
and shift, fast). The partition misses at three endpoints of the
transmitter, by 0.124 ns in all:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 54 s
           fail setup/func/slow_1p08V_125C: -0.048933 ns (at least 0), u_transmit/out_preempt$_DFFE_PN0P_/Q to u_transmit/crc_express[19]$_DFFE_PN1P_/D; 3 of 4649 endpoints miss, by 0.1243 ns in all

The other two are ``crc_preempt[19]`` from ``out_preempt`` (-0.039 ns) and
``tx_data[9]`` from ``u_express_fifo/read_index[1]`` (-0.037 ns). The worst
runs through 15 cells, 11 of them logic, and its launch clock arrives
0.213 ns after its capture clock (0.188 ns on the third). The partition's ECO round took the miss from
-0.121 ns at 43 endpoints to -0.049 ns at 3, with 9 cells added, 4 resized
and 17 diodes. The two thin paths of release 1.2 gained: the statistics
ready input reaches ``u_stats/g_kind[7].pending`` with +0.325 ns (its worst
endpoint, ``g_kind[0].pending[8]``, +0.313 ns) against +0.039 ns, and the
top's worst descriptor path, now ``fe_desc_data[27]`` to
``u_desc_dispatch/desc_addr[11]``, has +0.204 ns against +0.137 ns
(``fe_desc_valid`` to ``desc_priority[5]`` in top-15). The top's worst setup
path is now ``pb_rd_req_ready`` to ``u_pb_arbiter/held[0]``. The top's first
ECO round took its setup from -0.644 ns at 34 endpoints to met, and left
two hold misses (-0.066 ns at fast) and 14 fanout findings, which its second
round mended.

Flat timing failed at slow in func, on the partition's own miss, and passed
in shift at slow and in both modes at fast:

.. code-block:: text

   setup                  core_clk   core_clk       20977    -0.049     -0.497        12
   level    check       flat       own  own figure
   top      max        0.014     0.151  setup_slack_func_slow_1p08V_125C_ns in /var/cache/limestone-egr/so13/top-t1/report.json
   u_port0  max       -0.049    -0.049  setup_slack_func_slow_1p08V_125C_ns in /var/cache/limestone-egr/so13/port-t1/report.json
   FAIL flat_timing slow func: 1 groups with negative slack or release findings

The 12 failing endpoints are the same three in each partition. The top's
own endpoints have +0.014 ns flat against +0.151 ns through the partition's
views, which is thinner than release 1.2's flat +0.120 ns. The report's
worst paths are all the partitions', so it does not name that top endpoint.
The worst hold flat is +0.076 ns in shift at fast
(``u_top_regs/ack_rdata[6]`` to ``u_apb_bridge/apb_prdata[6]``), against
+0.029 ns in release 1.2. Every one of the 3,600 reset pins of the flat
design is covered at slow in func, with the worst recovery 1.788 ns
(``u_core_reset_sync``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - port-13
     - port-14
     - top-15
     - top-16
   * - setup, slow (sign-off)
     - +0.039 ns
     - -0.049 ns
     - +0.137 ns
     - +0.151 ns
   * - hold, worst (sign-off)
     - +0.141 ns
     - +0.107 ns
     - +0.031 ns
     - +0.084 ns
   * - power (workload)
     - 19.75 mW
     - 12.11 mW
     - 99.81 mW (own 20.80)
     - 64.20 mW (own 15.77)
   * - IR drop VDD / VSS
     - 0.054% / 0.050%
     - 0.031% / 0.037%
     - 0.073% / 0.064%
     - 0.049% / 0.052%
   * - density
     - not run
     - not run
     - not run
     - not run
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - placed cells, cell area
     - 17,256, 317,230 um2
     - 16,874, 290,128 um2
     - 12,241, 218,652 um2
     - 11,974, 204,309 um2
   * - wire length
     - 836,039 um
     - 797,776 um
     - 1,496,921 um
     - 1,488,476 um
   * - clock cells, wire
     - 1,056, 91.5 mm
     - 860, 86.6 mm
     - 500, 75.8 mm
     - 462, 76.5 mm
   * - bench cycles, coverage, mutants
     - 33,245, 100% / 99.71%, 90%
     - 33,245, 100% / 99.71%, 90%
     - 33,245, 100% / 99.79%, 100%
     - 33,245, 100% / 99.79%, 100%

The IR figures are the worst static drops in sign-off's ir logs over the
1.2 V supply. The partition's utilization fell from 67.1% to 63.9%.

What failed, and what followed
------------------------------

Neither level signed off:

.. code-block:: text

   SIGNOFF FAIL egr_port (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults
   FAIL  clocks       11 of 13 items passed, 125 s
           fail slew/func/typ_1p20V_25C: 192.39 ps (at most 150), u_apb_bridge/req_wdata[29]$_DFFE_PP_/CLK; 11 of 1668 pins over
   SIGNOFF FAIL egr_top (not signed off): 28 passed; failed: clocks, levels, record; not applicable: frozen, rebuilt, faults

- The partition's setup miss (above). The partition's ECO round now runs a
  second time while the last round ends with a miss (flow/egr_port/eco_rounds),
  as the top's does.
- The top's clocks check found 11 apb_clk clock pins at 192 ps of slew
  at the typical corner, in both modes. The top's flow now gives the apb_clk
  tree ``sg13g2_buf_8`` as its leaf buffer too. The trial's apb_clk tree
  already held 32 ``sg13g2_buf_8`` leaves (in the clock tree tables and in
  the clock tree database alike), with 11.49 mm and 2.72 pF on its leaf nets
  against 8.90 mm and 2.15 pF behind top-15's buf_16 leaves. Whether the new
  setting changes that tree, and what sets the slew, is not yet shown.
- The top's levels check failed because the partition's run failed.
- The record check failed at both levels, because the trial's figures
  differ from those recorded for release 1.1's configuration runs (power
  recorded as 20.218 and 101.69 mW, the cell area and the partition's wire
  length). The excepted endpoints moved too, from 243 to 242 in the
  partition and from 267 to 273 at the top, and the cause was not looked
  into.

Neither fix has been run yet.

Not run
-------

On these layouts, for this record: ``signoff run --early`` at the clock tree
stage, the reset report, the four-state simulation, the floorplan and
placement checks, the hand-off views and their read-back, the interface
paths, the stream check, the whole block's flat DRC, the density rules and
the kit's extra rules. The restart acceptance at seeds 1 to 48 ran on the
same RTL (:doc:`restart`), and sign-off's gatesim ran the bench, the restart
run included, on both levels' final netlists. Fill was not changed and its
power not measured. The spare cells of the head (a tie cell for each
input) came after 435042e and are not in these layouts.

Worst paths
-----------

.. include:: port-14-paths.inc

.. include:: top-16-paths.inc

Tables
------

The tables below are written by ``make power-record`` from the two
sign-off folders, with the run names port-14 and top-16, and committed as
runs/trees-trial-power.inc.

.. include:: trees-trial-power.inc
