Reset releases
==============

``make reset-report`` times every reset release of both levels alone and of
the flat design, in func and shift at the slow and fast corners, on the
netlists and extraction of the sign-off runs port-10 and top-11 (each level's
``layout/final.v`` and ``parasitics/CORNER.spef``). A release is each reset
pin, each partition's ``core_rst_n`` pin seen from the top, the output of
every reset synchronizer in each domain, and each lane's tx reset request
(``lane_running``). The report fails on a negative slack, on a release that
reaches no register, on a register reset pin with no recovery check, and on
a partition reset pin with no bound. All 3,600 register reset pins of the
flat design, 805 of a partition and 380 of the top are covered, and all 12
sessions pass.

In func the pins and the partitions' ``core_rst_n`` carry only their
max_delay bounds, whose removal is a false path ("false"). In shift every
synchronizer is bypassed, so the pins release every register directly.
``make reset-report-bad`` shows the report failing on an unclocked release
and on a late one.

Worst rows (ns), from ``build/checks/final/resets/report.txt``:

.. code-block:: text

   design   mode  corn release                                    kind             endpoints  recovery   removal  domain
   egr_port shift fast core_rst_n                                 pin                    805    18.251     0.335  scan_clk
   egr_top  func  slow core_rst_n to u_port0/core_rst_n           partition, bound         1     0.941     false  -
   egr_top  shift fast apb_rst_n                                  pin                     45    28.664     0.263  scan_clk
   egr_top  shift fast core_rst_n                                 pin                    335    27.250     0.273  scan_clk
   egr_top  shift fast core_rst_n to u_port0/core_rst_n           partition pin            1    27.796     0.642  -
   egr_top  shift fast core_rst_n to u_port1/core_rst_n           partition pin            1    27.900     0.547  -
   egr_top  shift fast core_rst_n to u_port2/core_rst_n           partition pin            1    27.916     0.536  -
   egr_top  shift fast core_rst_n to u_port3/core_rst_n           partition pin            1    27.850     0.595  -
   flat     func  slow u_core_reset_sync                          synchronizer           329     2.363     1.872  core_clk
   flat     func  slow u_port0/u_core_reset                       synchronizer           767     4.461     1.250  core_clk
   flat     func  slow u_port0/u_lane/lane_running$_DFFE_PN0P_    register, bound          2     5.621     false  tx_clk0
   flat     func  slow u_port0/u_lane/u_activity_reset            synchronizer             3     6.895     0.686  tx_clk0
   flat     func  slow u_port0/u_lane/u_tx_reset                  synchronizer            29     5.236     1.009  tx_clk0
   flat     func  fast u_core_reset_sync                          synchronizer           329     5.775     0.617  core_clk
   flat     func  fast u_port0/u_core_reset                       synchronizer           767     6.487     0.426  core_clk
   flat     func  fast u_port0/u_lane/lane_running$_DFFE_PN0P_    register, bound          2     7.076     false  tx_clk0
   flat     func  fast u_port0/u_lane/u_activity_reset            synchronizer             3     7.411     0.240  tx_clk0
   flat     func  fast u_port0/u_lane/u_tx_reset                  synchronizer            29     6.782     0.344  tx_clk0
   flat     shift slow apb_rst_n                                  pin                     45    26.586     1.196  scan_clk
   flat     shift slow core_rst_n                                 pin                   3555    22.974     1.017  scan_clk
   flat     shift fast apb_rst_n                                  pin                     45    28.522     0.394  scan_clk
   flat     shift fast core_rst_n                                 pin                   3555    27.101     0.404  scan_clk

The smallest recovery slack is 0.941 ns, on the bound of ``core_rst_n`` into
port 0 (func, slow), and the smallest removal slack 0.240 ns, at each lane's
activity synchronizer (func, fast).

Release 1.1
-----------

The clean rebuild of release 1.1 (runs port-12 and top-14) passed the same
report at every level, mode and corner, with all 3,600 register reset pins
of the flat design covered (7,251 pins tied to a constant, the spare
flip-flops' among them). The worst recovery slack is 1.503 ns, on the bound
of ``core_rst_n`` into port 1 (func, slow), where top-11 had 0.941 ns into
port 0, because the top's first ECO round repaired those bounds. The worst
removal slack is 0.224 ns, at the lane activity synchronizer (func, fast).
Excerpt of the table:

.. code-block:: text

   design   mode  corn release                                    kind             endpoints  recovery   removal  domain
   egr_port func  fast u_lane/u_activity_reset                    synchronizer             3     7.427     0.224  tx_clk
   egr_top  func  slow core_rst_n to u_port1/core_rst_n           partition, bound         1     1.503     false  -
   flat     func  fast u_port0/u_lane/u_activity_reset            synchronizer             3     7.427     0.224  tx_clk0
