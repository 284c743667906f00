top-12: the top with spare cells, one arbiter path short
=========================================================

The top of top-11 with six spare clusters placed after global placement
(specification, Spare cells), on the views of port-11 (``make egr_top-gds
egr_top-views``, 8 threads, beside the partition's sign-off), then
``signoff run signoff/egr_top.toml -j 6 --record`` whole. It gave
``SIGNOFF FAIL egr_top: 29 passed; failed: slack``, and its rows were not
kept.

The clusters, from the flow's log:

.. code-block:: text

   [INFO FLW-0964] spare cluster regs: 20 cells and 7 tie cells at (2045.0, 125.3) by u_top_regs/*
   [INFO FLW-0964] spare cluster access: 20 cells and 7 tie cells at (1249.0, 72.9) by u_apb_bridge/*
   [INFO FLW-0964] spare cluster dispatch: 20 cells and 7 tie cells at (2142.1, 153.2) by u_desc_dispatch/*
   [INFO FLW-0964] spare cluster stats0: 20 cells and 7 tie cells at (912.9, 90.2) by u_stats_engine0/*
   [INFO FLW-0964] spare cluster stats1: 20 cells and 7 tie cells at (3416.2, 85.5) by u_stats_engine1/*
   [INFO FLW-0964] spare cluster arbiter: 20 cells and 7 tie cells at (2239.1, 176.1) by u_pb_arbiter/*
   [INFO FLW-0965] 6 spare clusters, 162 cells.

The global route had no overflow, and its repair left setup at +0.207 ns
(top-11's rebuild: +0.200 ns). The ECO round read -0.113 ns on the first
route, at the reset bounds into ports 0 and 3, repaired them and routed every
net again, and the new route left one path at -0.065 ns:

.. code-block:: text

   ECO before setup_slow_wns_ns -0.113
   ECO before setup_violating_endpoints 2
   ECO cells_added 186
   ECO diodes_added 173
   ECO route_violations 0
   ECO after setup_slow_wns_ns -0.065
   ECO after setup_violating_endpoints 1

Sign-off read the same path at the same figure:

.. code-block:: text

   Startpoint: u_pb_arbiter/held_express[3]$_DFFE_PP_
   Endpoint: u_pb_arbiter/pb_rd_req_addr[11]$_DFFE_PN0P_
        3    0.134    1.250    1.081    7.246 v u_pb_arbiter/_1120_/Y (sg13g2_nand2_1)
        1    0.169    2.199    2.281    9.527 ^ u_pb_arbiter/_1839_/Y (sg13g2_nor2_1)
        1    0.023    0.534    0.798   10.325 v u_pb_arbiter/_1845_/Y (sg13g2_nor3_1)
                                    -0.065   slack (VIOLATED)

The arbiter's port-3 request logic lies near port 3's pin field, at x =
3,104 um, and this path runs from the arbiter at x = 2,660 um out to it and
back to x = 2,496 um on two minimum-size gates, 0.13 and 0.17 pF, with slews
of 1.25 and 2.20 ns (the limit is 2.51 ns). The round's repair estimates
the nets that it changes from placement, and the new route of every net
left these two slower than its view of them.
A repair on the routed parasitics would size or buffer these two gates, but
the round routes every net again after its repair, so the fix is a second
round on the first round's output. The flow now runs the top's round up to
twice while the last one ends with a setup or hold miss
(``flow/egr_top/eco_rounds``); the partition, whose round ends clean, keeps
one.

Every other check passed: drc (0), lvs, antenna, equiv, rtl, gatesim,
bench, coverage, mutants, power (101.64 mW), ir (0.076% VDD, 0.065% VSS),
clocks, electrical, hold (+0.054 ns, shift, fast). The floorplan check
passed on the placed and the routed database, with the spares at 162 of
9,676 cells at placement (1.67%) and of 10,919 after routing (1.48%) and
the top's own regions at 33.1% at the start of placement.

``make egr_top-place`` stops in its flow checks on 600 lines of
``check_setup`` (partition input pins reported unconstrained, and the lockup
latches and the partitions' scan_clk pins unclocked, at placement), so the
placed report of this level was not written. The cause was not found in
this run, and it is listed open.

.. include:: top-12-paths.inc
