port-06: first routed partition and first whole sign-off run
=============================================================

The partition was taken from synthesis to GDS with ``make egr_port-gds
egr_port-views`` on the RTL of the trial netlist's last landing, and the flow
of the commit that added detailed routing, fill and streaming. The scan
flip-flops were in place but not yet on chains, and the flow still repaired
``func`` alone. ``signoff run signoff/egr_port.toml`` was then run whole.

Detailed routing took 5 min 20 s at eight threads and ended with no
violation (4 after the first iterations, 0 at the end). Global routing had no
overflow, and its repair left setup at +0.072 ns and hold at +0.050 ns on the
routed estimates. The picture is ``doc/egr_port_routed.png``.

Sign-off passed 15 checks: size, design, placement, antenna, crossings,
parasitics, corners, routing, lvs, grid, sdc, power, macros, ir and drc. The
failures, in the tool's words:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.26424 ns (at least 0), u_transmit/out_preempt$_DFFE_PN0P_/Q to u_transmit/tx_data[0]$_DFFE_PN0P_/D; 5 of 2389 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.098958 ns (at least 0), u_frag_buffer/g_stage[4].data[0]$_DFF_P_/Q to u_frag_buffer/u_frag_ram/u_macro/A_DIN[0]; 9 of 2373 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.54834 ns (at least 0), u_lane/activity_count[2]$_DFF_PN0_/Q to u_lane/u_monitor_sync/stage1[0]$_DFF_PN0_/D; 10 of 2385 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.39652 ns (at least 0), u_tx_fifo/gmii_tx_er$_DFF_PN0_/Q to gmii_tx_er; 10 of 90 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_queues/u_queue_ram/u_macro/B_DOUT[25] 69 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 159.57 ps (at most 150), pin_desc_addr[5]$_DFF_P_/CLK; 1 of 2253 pins over
   fail endpoints/func: 4506 endpoints are unconstrained: pin_desc_addr[0]$_DFF_P_/SCD, pin_desc_addr[0]$_DFF_P_/SCE, ...
   fail undriven: 4506 undriven nets and pins ...
   fail registers: 2130 of 2203 registers' next states differ from the RTL
   fail synth/test=normal: fails from seed1, seed2, seed3, ones: BENCH FAIL t=4.000ns cycle=1 fe_desc_ready 77ab3c90 during core reset

Diagnosis and what followed:

- The unconstrained, undriven, rtl and equiv failures all come from the
  unstitched chains: ``scan_replace`` leaves SCD and SCE floating. The chains
  are now stitched by location after global placement (two chains of 1,127
  and 1,126 flip-flops, one lockup latch where chain 1 passes from the
  core_clk tree to the tx_clk tree).
- The shift hold misses are the skew between the core_clk and tx_clk trees,
  both driven from scan_clk in shift, and the flow repaired ``func`` only.
  The flow now reads its own constraints, with test_mode and scan_en free and
  scan_clk exclusive of the functional clocks, so that shift paths get hold
  repair too.
- Signoff counts a flip-flop's scan enable as unconstrained when scan_en is
  held in every mode. ``shift`` therefore times scan_en as an input on
  scan_clk instead of holding it at 1.
- Setup at the slow corner came out 0.34 ns worse routed than at global
  route, and the fast-corner hold 0.15 ns worse. The repair margins are now
  0.20 ns for setup and 0.15 ns for hold, with 20% margins on slew and load.
- The clock slew miss is on one leaf. The leaves' cluster diameter is now
  45 um.
- The gate simulation fails in its first cycle, because the bench starts
  with the resets already low, so that no edge asserts the flip-flops'
  asynchronous resets when their start state is random. This is a bench
  fault. The bench, coverage and mutant results of this run are of the RTL
  before the bench fixes.

None of these changes has been taken through routing yet.
