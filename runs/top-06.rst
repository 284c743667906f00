top-06: first routed top and first whole sign-off run
=====================================================

The top was taken to GDS with ``make egr_top-gds`` on the views of port-06,
with the stock clock tree and no scan chains. ``signoff run
signoff/egr_top.toml`` was then run whole. Detailed routing took 7 min 44 s
at eight threads and ended with no violation. The picture is
``doc/egr_top_routed.png``.

Sign-off passed 15 checks, among them drc (which took 2 h 34 min), lvs,
routing, grid, ir, antenna and placement. The main failures:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.9259 ns (at least 0), u_stats_engine1/s1_addr[0]$_DFF_P_/Q to u_stats_ram1/u_macro/B_MEN; 20 of 2367 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.14274 ns (at least 0), u_desc_dispatch/respond_rx[3]$_DFF_PN0_/Q to u_port3/respond_rx; 14 of 2322 endpoints miss
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.59308 ns (at most 0.5), u_pb_arbiter/port_rsp_data[208]$_DFFE_PP_/CLK at 3.526, mean 2.933
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.7818 ns (at most 1.2), u_apb_bridge/pwdata_q[5]$_DFF_P_/CLK at 1.975, mean 4.757
   fail slew/func/slow_1p08V_125C: 107 pins over; worst partition_antenna_934/A 5.478 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_desc_dispatch/desc_addr[55]$_DFFE_PP_/Q 740.8 fF (at most 600)
   fail unlisted/func: 83 crossings with no [[crossing]] entry: tx_clk_valid0 (asynchronous) to u_port0.tx_clk_valid (core_clk), ...
   fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
   fail levels egr_port: build/signoff/egr_port/report.json says FAIL

Diagnosis and what followed:

- The stock tree spread core_clk's arrival from 1.23 to 4.38 ns. A balanced
  trunk now feeds the four partition pins through an H-tree along the south
  strip and the top's registers through delay chains matched to the
  partition's internal latency. At clock-tree stage on this placement it
  gives 3.29 to 3.70 ns with 0.41 ns of skew at the slow corner, counting the
  partition's latency from its view. The same change buffers scan_clk, which
  had been one 4.2 mm net.
- The slew misses at the partition antenna diodes are diodes placed on long
  nets after the last repair, and the capacitance misses are the dispatch
  registers that drive the four partitions. Both need a repair after the
  diodes are placed.
- The crossing entries at the top, the unread APB inputs, setup into the
  statistics memory, and the scan chains of the top are open.
