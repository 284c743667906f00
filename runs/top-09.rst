top-09: the top on the new outline
==================================

The top of the outline set from 52% at the start of placement, on the views
of port-09 (``make egr_top-views egr_top-gds``, 8 threads, 27 minutes), then
``signoff run signoff/egr_top.toml -j 3`` whole, in a copy of the checkout at
this commit. Ports 2 and 3 are mirrored, so that every partition's pin field
faces the centre of the strip, the statistics memories stand at the two ends
of the strip, and the register access block is held to the centre with the
dispatch. The flow's wire parasitics are the fitted ones
(runs/parasitics.rst).

The die is 4,283.52 x 1,073.52 um (4,598,443 um2, 3.99 to 1). The floorplan
check on the placed database:

.. code-block:: text

   PASS floorplan.egr_top.outline 4283.52 x 1073.52 um, 3.99 to 1, core 4.545 mm2
   PASS floorplan.egr_top.utilization 33.0% of 1.121 mm2 beside 4 partitions
   PASS floorplan.egr_top.partitions channels 29.76/29.76/29.76 um
   PASS floorplan.egr_top.memories 2 memories
   PASS floorplan.egr_top.pins 103 west, 201 south, 48 north
   PASS floorplan.egr_top.scan_chains 1664 of 1664 own flops behind the partitions

Placed density by region, from ``scripts/region_density.tcl``:

.. code-block:: text

   region                       free_um2    cells_um2  density  max_bin
   core                           753621       177030    23.5%    77.0%
   engine_band0                    47628        10321    21.7%    50.0%
   strip_west                     228818        53517    23.4%    53.3%
   centre                         120000        41982    35.0%    60.9%
   strip_east                     220000        45048    20.5%    54.9%
   engine_band1                    47753        10238    21.4%    52.4%
   channels                        89030        15871    17.8%    77.0%

Global route had no overflow (Metal3 at 40%, Metal5 at 24%). The ECO
round's extraction of the first route read -0.118 ns at 3 endpoints, against
-1.326 ns at 16 in top-08, and the round met setup, hold, slew and load at
slow and fast:

.. code-block:: text

   ECO before setup_slow_wns_ns -0.118
   ECO before setup_violating_endpoints 3
   ECO cells_added 28
   ECO diodes_added 324
   ECO after setup_violating_endpoints 0
   ECO after hold_violating_endpoints 0
   ECO after max_slew_violations 0
   ECO after max_capacitance_violations 0

Sign-off passed equiv and rtl (the partitions' scan inputs are as in the
RTL, since the top's flip-flops now follow each partition's chain),
electrical (the read mux's slew and the long nets' loads are gone), lvs,
routing, antenna, bench, coverage, ir, power and the constraint checks. What
failed, and the fix that each got:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.3852 ns (at least 0), u_port0/scan_out[1] to u_stats_engine0/older_data[13]$_DFF_P_/SCD; 4 of 4042 endpoints miss
   fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at (2141.76, 1062.51) in egr_top
   fail port_skew/func/slow_1p08V_125C/core_clk: 1.2165 ns (at most 0.5), u_pb_arbiter/port_rsp_data[191]$_DFFE_PP_/CLK at 4.31, mean 3.093; 25 of 464 port registers over
   fail tree/shift: scan_clk: drives 2 registers with no tree between
   fail slew/shift/typ_1p20V_25C: 576.47 ps (at most 150), scan_lockup7_0/GATE_N; 14 of 1674 pins over
   fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_port3.scan_in[1] (core_clk)
   fail synth/test=normal: BENCH FAIL t=4.000ns cycle=1 port 0: GMII not idle during core reset

- The setup misses are the scan path from each partition's second chain,
  which ends in the tx domain, through its lockup latch into a core_clk
  scan flip-flop. With 7.999 and 8.0 ns periods the two clocks' edges come
  within 1 ps, so the path was timed as if synchronous. It is bounded now
  like the partition's own crossings (8.0 ns, no hold).
- The TM2.bR marker is a VSS strap that the grid's channel repair added,
  cut to 2.5 um, 4.47 um from a VDD strap, because at the old offset the
  north strip held a TopMetal2 strap of VDD only. The offset now puts a
  whole strap of each net over the north strip. A first try at 17 um left
  the strip without VSS and stopped the grid (PDN-0179).
- The late port registers are the arbiter's response registers, which the
  placer drew 340 um up into the channel between ports 1 and 2, where both
  pin fields meet. Their clock tap came from the north strip. The rows'
  halo beside each partition is now half a channel, so the channels hold no
  rows. A placement blockage there was tried first and cut the grid's
  channel strap (23 PDN-0110 warnings).
- The lockup latches behind the partitions' chains sat on the scan_clk port
  net, which the trunk leaves to the partitions' h-tree. They now hang on
  the leaf of their own partition's scan_clk pin.
- The crossing entry for the scan path now names the scan inputs into the
  partitions, which the crossings check lists.
- gatesim ran the bench of this commit, whose GMII monitor judged from the
  first reset; the monitor now starts with each port's first tx_clk edge
  after the core reset has acted.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-08
     - top-09
   * - die (um)
     - 4,506.24 x 1,137.78
     - 4,283.52 x 1,073.52
   * - ECO's extraction before the round, setup (ns)
     - -1.326
     - -0.118
   * - setup at sign-off, slow (ns)
     - -0.497
     - -1.385 (scan path, now bounded)
   * - slew and load misses
     - 3 and 2
     - 0 and 0
   * - DRC markers
     - not ended
     - 1
   * - cells at placement, after routing
     - 9,244, 12,549
     - 9,559, 12,052
