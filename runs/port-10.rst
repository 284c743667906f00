port-10: the partition signed off
=================================

The partition of port-09 with the ECO round's wider repair margins
(``make egr_port-views egr_port-gds``, 6 threads, beside other runs), then
``signoff run signoff/egr_port.toml --record -j 4`` whole, in this checkout.
Its rows are in runs/signoff.csv.

The ECO round's extraction of the first route read -0.120 ns at 34
endpoints, all in the transmitter's data and CRC cones. The round's
repair_design now aims at 60% of each load limit and 70% of each slew
limit, so that the new route after it does not take a net over its limit,
as it took the queue memory's output to 109% in port-09:

.. code-block:: text

   ECO before setup_slow_wns_ns -0.120
   ECO before setup_violating_endpoints 34
   ECO cells_added 7
   ECO cells_resized 8
   ECO diodes_added 14
   ECO route_violations 0
   ECO after setup_violating_endpoints 0
   ECO after hold_violating_endpoints 0
   ECO after max_capacitance_violations 0
   ECO after max_fanout_violations 1
   ECO run_time_s 881

The one fanout miss that the round reports is a net with eight loads and an
antenna diode, which sign-off does not count as fanout.

Sign-off gave ``SIGNOFF PASS egr_port: 28 passed`` (frozen, rebuilt,
levels, goals, faults and record not applicable). drc (0 markers, without
the kit's extra rules), lvs, routing, antenna, equiv, rtl, structure,
crossings, clocks, constrained, exceptions, sdc, electrical, slack,
gatesim (22 runs), bench, coverage (100% of lines, 99.71% of branches),
mutants (90%, control 85%), ir (0.07%) and power (20.06 mW) passed. Slack
by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - func
     - +0.046
     - +0.433
     - +2.236
     - +0.131
   * - shift
     - +14.332
     - +0.433
     - +17.680
     - +0.115

The same layout was run whole again on the bench of the later commit, with
the restart acceptance run and the new preempt section in its list (runs/
restart.rst); that run's result is given in the README.

The floorplan check on the placed and the routed database:

.. code-block:: text

   detail: PASS floorplan.egr_port.utilization 59.8%
   detail: PASS floorplan.egr_port.logic_density 45.8%
   final: measured utilization 66.8%, logic density 56.4% at stage final, not judged against the start

.. list-table::
   :header-rows: 1

   * - Figure
     - port-08
     - port-09
     - port-10
   * - setup, slow (ns)
     - -0.007
     - +0.245
     - +0.046
   * - worst hold (ns)
     - -0.028
     - +0.107
     - +0.115
   * - load misses
     - 0
     - 1
     - 0
   * - cells at placement, after routing
     - 14,380, 17,649
     - 14,806, 17,077
     - 14,807, 17,057
   * - cell area after routing (um2)
     - 315,987
     - 315,201
     - 314,934
   * - verdict
     - FAIL
     - FAIL
     - PASS
