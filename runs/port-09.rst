port-09: the partition on the new outline
=========================================

The partition of the outline set from 52% at the start of placement
(``make egr_port-views egr_port-gds``, 8 threads), with the flow's wire
parasitics fitted to sign-off's extraction (runs/parasitics.rst), then
``signoff run signoff/egr_port.toml --record -j 4`` whole, in a copy of the
checkout at this commit.

The column is 1,043.52 x 820.26 um, against 1,099.20 x 861.84 um before.
The fragment buffer moved from above the logic band to the south-west corner,
mirrored so that its pins face up, and the queue memory stays in the
north-west corner facing down. In port-08 the logic packed into the
south-east corner under the fragment buffer's east end and the west of the
logic band stayed empty, because every top pin and most of the fetch and
transmit logic pulled east while the queue band sat between the memories.
With one logic band between the two memories' pin edges, the placement fills
the whole band:

.. code-block:: text

   region                       free_um2    cells_um2  density  max_bin
   core                           567974       255244    44.9%    70.0%
   logic_band                     413568       182371    44.1%    70.0%
   east_column                     83480        46305    55.5%    65.3%
   tx_corner                       32064         9150    28.5%    65.6%

The floorplan check on the placed database:

.. code-block:: text

   PASS floorplan.egr_port.outline 1043.52 x 820.26 um
   PASS floorplan.egr_port.utilization 58.3%
   PASS floorplan.egr_port.logic_density 43.5%
   PASS floorplan.egr_port.macros logic band 453.1 um, east column 331.1 um
   PASS floorplan.egr_port.pins 230 south, 12 north

The 230 top-facing pins are 0.96 um apart on alternating Metal2 and Metal4
in the east 320 um of the south edge. Global route had no overflow (Metal2
at 55%, Metal3 at 47%). The flow's setup after global route read +0.110 ns
with its margin of 0.20 ns.

The first ECO round crashed in repair_timing (signal 11 in
``GlobalRouter::addDirtyNet``, at the first resize). Clearing the guides did
not help. With the wires and guides taken out after the extraction and
before the repairs, the round ran:

.. code-block:: text

   ECO before setup_slow_wns_ns -0.020
   ECO before setup_violating_endpoints 8
   ECO before max_capacitance_violations 0
   ECO cells_resized 2
   ECO diodes_added 17
   ECO route_violations 0
   ECO after setup_violating_endpoints 0
   ECO after max_capacitance_violations 1
   ECO run_time_s 742

No diode goes on the memory inputs any more (616 in port-08), because the
memories' LEF gives each input an antenna gate area. Sign-off's antenna check
passes without them.

Sign-off: 26 checks passed, among them drc (without the kit's extra rules,
958 s), lvs, routing, antenna, equiv, rtl, structure, crossings, clocks,
constrained, exceptions, gatesim (22 runs), bench, coverage (100% of lines,
99.71% of branches), mutants (90%, control 85%), ir (0.05%) and power
(19.99 mW). Setup and hold are met in both modes at every corner, and the
scan inputs now have their port buffers:

.. code-block:: text

   setup_slack_ns 0.245271
   hold_slack_ns 0.107333
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_queues/u_queue_ram/u_macro/B_DOUT[15] 66.58 fF (at most 64)
   fail pending/*: nothing fails under the pending row egr_port:slack: remove the row
   SIGNOFF FAIL egr_port (not signed off): 26 passed; failed: slack; open: electrical

The memory output was at 80% of its load limit when the ECO round repaired
it and at 109% after the new route. The round's repair now aims at 60% of
the load limit and 70% of the slew limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-08
     - port-09
   * - outline (um)
     - 1,099.20 x 861.84
     - 1,043.52 x 820.26
   * - setup, slow (ns)
     - -0.007
     - +0.245
   * - worst hold (ns)
     - -0.028
     - +0.107
   * - load misses
     - 0
     - 1
   * - cells at placement, after routing
     - 14,380, 17,649
     - 14,806, 17,077
   * - cell area after routing (um2)
     - 315,987
     - 315,201
   * - utilization after routing
     - 60.5%
     - 66.9%
   * - checks passed
     - 18
     - 26
