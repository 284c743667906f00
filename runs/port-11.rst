port-11: the partition with its Metal5 mesh and spare cells
===========================================================

The partition of port-10, with the same RTL and constraints, and two changes
to its flow. The supply grid gains Metal5 straps, meshed with the TopMetal1
straps over the whole core (specification, Supply grid), and eight spare
clusters are placed after global placement (specification, Spare cells).
It was built with ``make egr_port-views egr_port-gds`` (8 threads) and run
whole with ``signoff run signoff/egr_port.toml -j 4 --record``. Its rows are
in runs/signoff.csv.

The first grid laid each Metal5 strap on a cell rail of its own net, and the
grid generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 230.3600) - (1038.7200, 245.9200) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (4.8000, 249.2600) - (1038.7200, 264.8200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

A strap over a rail takes the place of that rail's via stacks under the
TopMetal1 straps, and the generator makes no via from a 0.44 um rail to a
1.6 um strap that runs along it, so every rail under a strap was left
unconnected. In a trial session the straps along the middle of a row left
every rail's stacks in place, 1,996 of VDD and 2,055 of VSS, and the
generator passed. The flow uses that grid.

Global route, at the settings of port-10 (the release 1.0 rebuild's log for
port-10, run at commit f205ca5):

.. list-table::
   :header-rows: 1

   * - Figure
     - port-10
     - port-11
   * - Metal5 capacity (global route)
     - 160,207
     - 147,251
   * - Metal5 demand
     - 16,537 (10.32%)
     - 16,998 (11.54%)
   * - overflow
     - 0
     - 0
   * - worst setup slack after the repair at global route (margin 0.20 ns)
     - +0.207 ns, 0 endpoints within the margin
     - +0.180 ns, 3 endpoints within the margin
   * - worst hold slack after it (margin 0.15 ns)
     - +0.150 ns
     - +0.150 ns
   * - ECO round, first extraction, setup
     - -0.120 ns at 34 endpoints
     - -0.080 ns at 5 endpoints

The straps take 258 of the 1,952 Metal5 tracks (13.2%) and 8% of the global
router's Metal5 capacity, and the route needed 3% more of it. Setup after
the ECO round is 5 ps lower than port-10's, which is within the spread of
the ECO round's repair.

The spare clusters, from the flow's log:

.. code-block:: text

   [INFO FLW-0964] spare cluster regs: 20 cells and 7 tie cells at (847.0, 71.8) by u_regs/*
   [INFO FLW-0964] spare cluster intake: 20 cells and 7 tie cells at (873.4, 88.7) by u_intake/*
   [INFO FLW-0964] spare cluster scheduler: 20 cells and 7 tie cells at (632.5, 440.2) by u_scheduler/*
   [INFO FLW-0964] spare cluster queues: 20 cells and 7 tie cells at (678.4, 353.8) by u_queues/*
   [INFO FLW-0964] spare cluster fetch: 20 cells and 7 tie cells at (718.1, 555.8) by u_fetch/*
   [INFO FLW-0964] spare cluster transmit: 20 cells and 7 tie cells at (342.5, 462.9) by u_transmit/*
   [INFO FLW-0964] spare cluster verify: 20 cells and 7 tie cells at (935.2, 146.9) by u_verify/*
   [INFO FLW-0964] spare cluster tx: 20 cells and 7 tie cells at (834.0, 697.0) by u_tx_fifo/*
   [INFO FLW-0965] 8 spare clusters, 216 cells.

The placed report counts 15,018 cells at detailed placement, of which 216
are spares (2,700 um2), and 2,255 flip-flops in use besides the 16 spare
ones. The floorplan check:

.. code-block:: text

   detail: PASS floorplan.egr_port.utilization 60.1%
   detail: PASS floorplan.egr_port.logic_density 46.2%
   detail: PASS floorplan.egr_port.grid Metal5 VDD 21, Metal5 VSS 22, TopMetal1 VDD 27, TopMetal1 VSS 28, widest gap 37.8 um, 258 of 1952 Metal5 tracks under straps (13.2%)
   detail: PASS floorplan.egr_port.scan_chains chains 1128/1127 flops 2255 of 2255 (2271 scan)
   detail: PASS floorplan.egr_port.spares 8 clusters, 216 cells of 15018 (1.44%)
   final: measured utilization 67.1%, logic density 56.8% at stage final, not judged against the start
   final: PASS floorplan.egr_port.spares 8 clusters, 216 cells of 17175 (1.26%)

Sign-off gave ``SIGNOFF PASS egr_port: 28 passed`` (frozen, rebuilt, levels,
goals, faults and record not applicable, the run writing the record). A first
whole run of the same layout without ``--record`` had failed only its record
check, on 243 excepted endpoints against the 242 recorded for port-10. The
kit's extra DRC rules were not run, as at any level of over 10,000 cells, and
sign-off notes that density was not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-10
     - port-11
   * - setup, func, slow (ns)
     - +0.046
     - +0.041
   * - hold, worst (ns)
     - +0.115 (shift, fast)
     - +0.141 (func and shift, fast)
   * - power (mW)
     - 20.06
     - 20.22
   * - static IR drop, VDD / VSS
     - 0.051% / 0.072%
     - 0.054% / 0.051%
   * - placed cells (sign-off's count)
     - 17,057
     - 17,256, of which 216 spares
   * - cell area (um2)
     - 314,934
     - 317,230
   * - utilization after routing
     - 66.9%
     - 67.1%
   * - wire length, Metal5 (um)
     - 831,746, 125,978
     - 834,417, 129,513
   * - DRC markers, route violations
     - 0, 0
     - 0, 0

The worst VSS drop fell from 0.87 to 0.61 mV with the Metal5 straps, and
the worst VDD drop rose from 0.61 to 0.65 mV, each far below the 1.5% share.

The worst setup path now starts at the ``stat_ready`` input, whose budget of
4.0 ns leaves the path 3.21 ns, of which it takes 3.17 ns. The ready fans out to
the pending logic of all 16 statistics kinds, so seven of its 19 stages are
buffers of a fanout tree (about 1.2 ns), and the decode of the kind then
takes six logic levels. A register on ``stat_ready`` at the pins would
remove it, but that is a change of the frozen RTL. In the flow, a placement
region that keeps ``u_stats`` beside the statistics pins, and a repair that
clones the kind decode instead of buffering the ready, would be tried next.
port-10's worst path, from the express FIFO's read index through the
transmitter's fanout buffers, is now at +0.120 ns.

.. include:: port-11-paths.inc
