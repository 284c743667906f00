top-11: the top signed off
==========================

The top on the views of port-10 (``make egr_top-views egr_top-gds``, 8
threads, 21 minutes), with the fixes of top-09: the TopMetal2 straps offset
so that each net has a whole strap over the north strip and the straps reach
the west and east die edges, no rows in the channels beside the partitions,
the lockup latches behind the partitions on their partition's scan_clk leaf,
and the scan path from each partition's tx-domain chain end bounded like the
partition's own crossings. top-10 was stopped in its ECO round once top-09's
sign-off had shown these faults, and no figure is taken from it.

``signoff run signoff/egr_top.toml --record -j 4`` whole, in this checkout,
read 29 checks passed, among them drc (0 markers, without the kit's extra
rules, 719 s), lvs, routing, antenna, equiv, rtl, structure, crossings in
both modes, clocks, constrained, exceptions, electrical, slack, gatesim (24
runs, the restart run among them), bench (21 items), coverage (100% of
lines, 99.79% of branches), mutants (100%, control 95%), levels (the
partition's own whole run passed), goals (die area and aspect ratio), ir
and power (101.0 mW). It failed only on two pending rows with nothing left
under them, which were removed, and the run was made again whole; its
verdict is in the README.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - func
     - +0.012
     - +0.295
     - +1.936
     - +0.074
   * - shift
     - +16.352
     - +0.183
     - +18.355
     - +0.036

.. code-block:: text

   drop/VSS: 0.070667 % (at most 1.5), 0.848 mV at u_pb_arbiter/max_cap4114 (2257.4, 177.962)
   drop/VDD: 0.067667 % (at most 1.5), 0.812 mV at clkbuf_3_3_0_core_clock_column1_out_8 (1702.32, 212.187)
   port_skew/func/slow_1p08V_125C/core_clk: 0.16889 ns (at most 0.5), u_pb_arbiter/port_rsp_data[250]$_DFFE_PP_/CLK at 3.312, mean 3.143
   port_skew/shift/slow_1p08V_125C/scan_clk: 0.87507 ns (at most 1.2), u_apb_reset_sync/stage2$_DFF_PN0_/CLK at 5.299, mean 4.424
   die_area_um2 4598444.3904, die_aspect_ratio 3.990

The ECO round's extraction of the first route already met setup and hold at
both corners, so the round only added diodes and routed again:

.. code-block:: text

   ECO before setup_slow_wns_ns 0.000
   ECO before setup_violating_endpoints 0
   ECO after setup_violating_endpoints 0
   ECO after hold_violating_endpoints 0
   ECO after max_slew_violations 0
   ECO after max_capacitance_violations 0

The 16 fanout misses that the round's own report counts are nets with
eight loads and an antenna diode, which sign-off does not count.

The floorplan check on the placed and routed databases passes, with 32.9%
of the top's own regions at placement and 35.8% after routing (partition
59.8% and 66.8%). The scan shift simulation passes all eight chains (1,335
and 1,336 flip-flops) and the partition's two.

After the run, a make target that depends on the flow found a constraint
file newer than the top's stages, since the tx_clk bound had been made
conditional on the stitched chains while the run was under way, and rebuilt
the stages up to global route before it was stopped. The routed, ECO and
final databases, the GDS and the views are those of top-11; the earlier
stage databases in the build folder are the rebuild, from the same inputs
but for that condition, which holds after stitching.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-08
     - top-09
     - top-11
   * - setup, slow (ns)
     - -0.497
     - -1.385
     - +0.012
   * - worst hold (ns)
     - met
     - met
     - +0.036
   * - slew and load misses
     - 3 and 2
     - 0 and 0
     - 0 and 0
   * - DRC markers
     - not ended
     - 1
     - 0
   * - cells at placement, after routing
     - 9,244, 12,549
     - 9,559, 12,052
     - 9,510, 11,978
   * - cell area after routing (um2)
     - 218,154
     - 213,279
     - 215,429
   * - verdict
     - FAIL
     - FAIL
     - see README
