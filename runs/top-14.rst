top-14: the top signed off with spare cells
===========================================

The top of top-13 on the views of port-12, whose only change is the
TopMetal2 fill that the partition no longer has (``make egr_top-gds
egr_top-views``, 8 threads, beside port-12's sign-off), then ``signoff run
signoff/egr_top.toml -j 8 --record`` whole, alone on the sign-off folders,
once port-12's run had passed. Its rows are in runs/signoff.csv.

Synthesis to global route gave top-12's and top-13's figures again: no
overflow, setup +0.207 ns and hold +0.150 ns after the repair at global
route. The two ECO rounds read as in top-13:

.. code-block:: text

   ECO before setup_slow_wns_ns -0.113
   ECO after setup_slow_wns_ns -0.065
   ECO before setup_slow_wns_ns -0.065
   ECO after setup_slow_wns_ns 0.000
   ECO after setup_violating_endpoints 0
   ECO after hold_violating_endpoints 0

Sign-off gave ``SIGNOFF PASS egr_top: 30 passed`` (frozen, rebuilt, faults
and record not applicable). levels passed on port-12's run, lvs took the
partition from it, and drc (0 markers) took the partition's stream as
judged by it. The kit's extra DRC rules were not run, and sign-off notes
that density was not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-11
     - top-14
   * - setup, func, slow (ns)
     - +0.012
     - +0.138
   * - hold, worst (ns)
     - +0.036 (shift, fast)
     - +0.031 (shift, fast)
   * - power, the four partitions included (mW)
     - 101.01
     - 101.69
   * - static IR drop, VDD / VSS
     - 0.068% / 0.071%
     - 0.073% / 0.063%
   * - placed cells (sign-off's count)
     - 11,978
     - 12,241, of which 162 spares
   * - cell area (um2)
     - 215,429
     - 218,652
   * - the top's own regions at placement and after routing
     - 32.9%, 35.8%
     - 33.1%, 36.0%
   * - wire length (um)
     - 1,490,864
     - 1,496,374
   * - DRC markers, route violations
     - 0, 0
     - 0, 0

The floorplan check passed on the placed and the routed database, with the
spares at 162 of 9,676 cells at placement (1.67%) and of 10,919 after
routing (1.48%).

The worst setup path runs from ``fe_desc_valid`` into the descriptor
dispatch's priority registers. The 4.4 ns budget leaves the path 2.67 ns,
and 0.69 ns of it is a hold delay cell (``sg13g2_dlygate4sd3_1``) that the
fast corner's hold repair put behind the pin's first gate, ahead of the
fanout buffers that carry the valid to every priority bit. The descriptor
bits themselves pass up to eight logic levels of decode (worst
``fe_desc_data[27]`` into ``desc_addr[7]``, +0.145 ns). A register at these pins would remove the path, which is a
change of the frozen RTL. In the flow, hold padding placed at the pin
before the inverter, where no setup path shares it, would be tried next.

``make egr_top-place`` still stops in its flow checks (runs/top-12.rst).

.. include:: top-14-paths.inc
