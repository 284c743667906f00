port-13: the partition's metal-only change of release 1.2
=========================================================

The change of release 1.2 made on port-12's final database, the partition
of release 1.1, by ``make egr_port-metal-eco egr_port-eco-views`` (8
threads): ``CLASS_MAP`` and the map in use reset to 0x00FA_C681. Bits 0 and
3 of both registers keep their flip-flops and store the inverse through two
inverting spares each (specification, Metal-only change of release 1.2).
``signoff run signoff/egr_port_eco.toml -j 8 --record`` gave ``SIGNOFF PASS
egr_port_eco: 30 passed`` (rebuilt, levels, faults and record not
applicable), with frozen passing.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Cluster
     - Taken
     - Left free
   * - regs
     - ``nor2_1/A`` and ``inv_1`` (``class_map[0]``), ``nor2_0/A`` and
       ``inv_2`` (``class_map[3]``)
     - 16 of 20 (2 flip-flops, 4 NAND2, 2 NOR2, 2 inverters, 2 MUX2, 2
       A21O, 2 buffers)
   * - intake
     - ``nor2_0/A`` and ``inv_0`` (``active_map[0]``), ``nor2_1/B`` and
       ``inv_2`` (``active_map[3]``)
     - 16 of 20, as regs
   * - scheduler, queues, fetch, transmit, verify, tx
     - none
     - 20 each

Each NOR2 keeps its other input on its tie-low net. The first edit took the
nearest four inverters of each cluster and routed the tie nets again whole.
The router then left one Metal2 spacing violation between ``spare_regs_lo_3``
and ``u_intake/_106_`` at the tie cell's pin, which it could not mend with
``_106_`` held. With the tie nets trimmed instead, spares whose tie pin lies
under the tie net's trunk left the trunk over the pin, and the router shorted
the new nets to it (seven shorts in ``route_drc.rpt``). The taken inputs are
therefore the nearest that end a branch of their tie net. A first merge left
the held nets' patches out of the scratch database, because the path
iterator does not return them, and sign-off's routing check found four
Metal2 spacing violations and one Metal3 short against them. The held nets'
patches are now held too.

Figures
-------

``route_drc.rpt`` of the changed nets' route is empty. 16 nets were routed
again (765 new shapes on Metal1 to Metal4 and Via1 to Via3), and the four tie
nets that lost inputs (``spare_regs_lo_2``, ``spare_regs_lo_3``,
``spare_intake_lo_2``, ``spare_intake_lo_3``) keep 24 to 32 of their paths.
The wire data of exactly those 20 nets differ from port-12's; sign-off's
frozen figure counts 21 nets rerouted. 12 fill shapes on Metal2 to Metal4
stood within 1.0 um of a new wire and were taken out, and 6 were placed
again nearby.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21
   pass layer/Metal5: 0 changes    (Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 likewise)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed

``make eco-slack-compare`` reads every endpoint of port-12 and port-13 on
the flow's extraction with the committed constraints. Setup at slow and hold
at fast, in func and shift, moved at no endpoint to a negative slack, and no
endpoint appeared or went. The largest moves are the changed registers' own
D inputs (``class_map[0]`` 4.151 to 3.266 ns, ``class_map[3]`` 4.120 to
3.444 ns, ``active_map[3]`` 3.788 to 3.182 ns, ``active_map[0]`` 3.543 to
3.160 ns, each through a spare up to 150 um from its flip-flop). The worst
setup slack of the level, the statistics ready input, moved from +0.041 to
+0.039 ns, and the worst hold slack stayed +0.141 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-12
     - port-13
   * - setup, slow (sign-off)
     - +0.041 ns
     - +0.039 ns
   * - hold, fast (sign-off)
     - +0.141 ns
     - +0.141 ns
   * - power (workload)
     - 20.22 mW
     - 19.75 mW
   * - IR drop VDD / VSS
     - 0.054% / 0.051%
     - 0.054% / 0.050%
   * - DRC markers
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - placed cells, cell area
     - 17,256, 317,230 um2
     - 17,256, 317,230 um2
   * - wire length
     - 834,417 um
     - 836,039 um
   * - bench cycles, coverage, mutants
     - 33,390, 100% / 99.71%, 90%
     - 33,245, 100% / 99.71%, 90%

The workload of the patched bench queues its frames under the new class
map, so the traffic and the power that it gives differ from 1.1's. The
patched bench also treats a packet that a port starts while its lane is down
as cut by the stop; with the new map the lane restart run met that case at
port 3, cycle 26,609, which the 1.1 bench judged as a bad packet although
the frame had been discarded as the interface manual gives.

Not checked here: the kit's extra DRC rules and density, as at release 1.1
(density stands in runs/drc-1.1.rst).

.. include:: port-13-paths.inc
