Integration notes
=================

Limestone-EGR is delivered as one hardened block, ``egr_top``, which contains
four placements of the hardened partition ``egr_port`` (``u_port0`` to
``u_port3``, west to east, ports 0 and 1 in R0 and ports 2 and 3 mirrored
about their vertical axis, MY). The chip places it between the packet buffer
to the south and the SerDes row to the north. Figures measured on a layout
name the run that made them.

Placement and outline
---------------------

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Neighbour
     - Pins
   * - south
     - packet buffer, and beyond it the forwarding engine
     - packet-buffer read bus, descriptors and hold requests, ``core_clk``
       and ``core_rst_n``, all in one row at the centre of the edge
   * - north
     - SerDes row
     - each lane's ``gmiiN_*``, ``tx_clkN`` and ``tx_clk_validN``, directly
       above port N's own pins
   * - west
     - chip control and test
     - APB3 and ``irq``, ``apb_clk``, ``apb_rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
   * - east
     - none
     - no signal pins

The partitions stand in four columns over a south strip, which holds the
top's own logic and the two statistics memories, and under a thin north
strip, which holds the top's buffers for each lane. The supply enters at the
west and east edges (see Power).

.. list-table:: Outline (run top-14)
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 4,283.52 x 1,073.52 um (4,598,443 um2, 3.99 to 1)
   * - core margin
     - 10.08 um west and east, 3.78 um south and north
   * - partition (``egr_port``)
     - 1,043.52 x 820.26 um
   * - channel between partitions
     - 29.76 um, with no rows
   * - south strip, north strip
     - 219.24 um, 26.46 um
   * - partition origin, port N
     - x = 10.08 + 1,073.28 N, y = 223.02 um (lower-left corner of its outline)

Hand-off views
--------------

``make views`` writes the views of both levels from the routed databases into
``build/handoff``, one folder a level, with a manifest of every file, its
SHA-256 checksum and the commit it was built from. ``make views-check`` reads
them back (see Read-back).

Release 1.2 is a metal-only change of release 1.1 (runs port-13 and top-15).
At its commit, 6b29028, ``make eco-views`` writes its views the same way into
``build/eco/handoff`` and ``make eco-views-check`` reads them back. Both
targets are retired at the head. Its pins, pin order, outline,
LEF, cells and every layer from Metal5 up are those of release 1.1, so the
chip's floorplan, supply and routing above the block do not change. Its
stream, DEF, netlist, parasitics and Liberty views must replace release
1.1's, since the partition inside the top's stream is the changed one. The
figures of these notes are release 1.1's where they are not given for 1.2:
``make interface-paths`` on release 1.2's views moves the slacks of the
interface tables by at most 0.017 ns (an input with 3.04 ns left), and
the smallest of them by under 0.003 ns.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout
   * - ``LEVEL.lef``, ``LEVEL.def``
     - abstract and full placement with routing
   * - ``LEVEL_CORNER.lib``
     - timing model at the slow, typical and fast corner
   * - ``LEVEL.v``
     - netlist, antenna diodes included, fill, decap and tap cells left out
   * - ``LEVEL.CORNER.spef``
     - parasitics of the level's own nets at the corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of ``func`` or ``shift`` at the corner
   * - ``LEVEL.pins.csv``
     - pin order
   * - ``MANIFEST``
     - commit, uncommitted changes if any, and checksums

The Liberty views are written from the functional constraints with scan_clk
added and the driving cells taken out, one OpenROAD session a corner, so that
each carries its own corner's delays and no arc counts a driver at the pin.
The parasitics are extracted as sign-off extracts them: the kit's rules,
vias at the technology LEF's resistance, and capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one. Their divider is ``|``, because
names of the flattened hierarchy hold a ``/``.

The constraints need no file of their own beyond the views. Each port budget
counts from the mean clock arrival at the level's registers, so the hand-off
gives it as a number that already includes that arrival at the corner, and a
comment at the top of each file gives the arrival. They are read with the
clocks propagated, on-chip variation analysis, and recovery, removal and
clock gating checks enabled. The committed constraints in ``constraints/``
are the sources, with the reasons for every exception.

The pin order lists every signal pin of the level with its direction, edge,
layer and the centre of its shape in um from the level's origin, in order
along each edge from its lower coordinate (west to east on the south and
north edges, south to north on the west and east edges). Ports 0 and 1 are
placed R0, so a partition pin's chip x is the partition origin plus its
listed x. Ports 2 and 3 are mirrored, so there it is the origin plus
1,043.52 um less the listed x. The y positions are the same in both.

Power
-----

The top carries the supply on TopMetal2 straps that run east to west across
the whole block: 10.0 um wide, VDD and VSS alternating every 18.9 um, each net
at a pitch of 37.8 um, the first centred 24.40 um above the block's origin
(run top-14), so that a whole strap of each net lies over the north strip.
These straps are the block's supply pins, and they reach the west and east
die edges, where the chip's TopMetal2 grid joins them. Inside the block, TopMetal1 straps tie the strips'
cell rows to TopMetal2. Each partition's own grid is a mesh of Metal5 straps
1.6 um wide along its rows and TopMetal1 straps 2.2 um wide up its column,
each net every 37.8 um, over the memories too (specification, Supply grid).
Its TopMetal1 straps are its supply pins, and the top joins them to
TopMetal2 by vias only.

The requirement's 3% static IR drop per rail is shared as 1.5% for each level,
because the drops of the two levels add. The figures are in the table of
measured figures. Sign-off reads them with ideal supplies over every pin
shape of the level, so the drop along a strap from the chip's joins at the
two edges is not in them and belongs to the chip's own analysis.

Clocks
------

``core_clk`` enters at the centre of the south edge, beside ``core_rst_n``.
A balanced trunk runs east and west along the south strip and taps the top's
register groups and each partition's ``core_clk`` pin, so that the registers
of both levels see one insertion delay. The chip balances its own tree to the
block's registers, so that the packet buffer and the forwarding engine
capture and launch at the block's mean register arrival. The insertion
delay at each corner is in the table of measured figures. The limit is
5.1 ns through the hierarchy with 0.8 ns of skew.

Each ``tx_clkN`` enters on the north edge above port N, beside
``tx_clk_validN``, and reaches only that port's tx domain. It needs no
balancing against other clocks, because the GMII outputs are timed from the
edge at the pin with the tree's insertion delay inside their budget. The
lane may stop its clock at any phase, and should hold ``tx_clk_validN`` low
while the clock is not stable. The block also detects a clock that stops
with clock-valid still high (interface manual, Lane restart).

``apb_clk`` and ``scan_clk`` enter on the west edge. All clocks are
asynchronous to each other, and scan_clk runs only in shift.

Port budgets
------------

The budgets of the packet buffer, the forwarding engine and APB count from
the mean clock arrival at the block's registers, and the GMII budget from the
``tx_clkN`` edge at its pin. Every output of the top comes from a flip-flop or
from a partition's registered output through buffers, but not every input is
registered at the pins. The packet-buffer read response and request ready
and the descriptors pass logic before their first register, in the arbiter
and in the descriptor dispatch. The top's worst setup path runs from
``fe_desc_valid`` through 10 cells, among them a hold delay cell of 0.69 ns
and two fanout buffers, into the descriptor dispatch's priority registers,
and meets its 4.4 ns budget by 0.138 ns at the slow corner (run top-14).
The descriptor bits pass up to eight logic cells of decode, and
``fe_desc_data[27]`` meets the budget by 0.145 ns. In release 1.0 the same
inputs met it by 0.012 ns (run top-11).

The table gives for each interface what lies between its pins and the first
register, or the last register and its pins, and its worst slack over all
its pins in ``func``. An interface is registered at the pins where the worst
path from every pin to every register it reaches holds only buffers and
delay cells. A budget is the greatest and least input or output delay from
the mean arrival, and a bound is the ``set_max_delay`` of the interface's
worst path, which has no hold check. ``make interface-paths`` generates this table from the hand-off
views, with the worst path of each interface, into
``build/records/interface_paths_egr_top.rst``. The figures here are those of
release 1.1's hand-off views (runs port-12 and top-14).

.. list-table:: Interfaces of egr_top in func (ns, run top-14)
   :header-rows: 1

   * - Interface
     - Pins
     - Budget (ns)
     - Between pins and registers (slow)
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - packet buffer, read request
     - ``pb_rd_req_addr[15:0]``, ``pb_rd_req_tag[2:0]``, ``pb_rd_req_valid``
     - output 3.200, least 0.000
     - registered at the pins (at most 2 buffers)
     - +3.0646
     - +3.9951
     - +0.5724
     - +0.1832
   * - packet buffer, request ready
     - ``pb_rd_req_ready``
     - input 3.200, least 0.000
     - not registered at the pins: logic on 1 of 1 pins, deepest 7 logic cells of 15 (``pb_rd_req_ready``)
     - +0.4964
     - +3.0263
     - +0.9015
     - +0.3105
   * - packet buffer, read response
     - ``pb_rd_rsp_data[63:0]``, ``pb_rd_rsp_miss``, ``pb_rd_rsp_tag[2:0]``, ``pb_rd_rsp_valid``
     - input 3.200, least 0.000
     - not registered at the pins: logic on 69 of 69 pins, deepest 4 logic cells of 10 (``pb_rd_rsp_valid``)
     - +0.4002
     - +3.0121
     - +0.4727
     - +0.1195
   * - forwarding engine, descriptors
     - ``fe_desc_data[63:0]``, ``fe_desc_valid``
     - input 4.400, least 0.000
     - not registered at the pins: logic on 33 of 33 pins, deepest 8 logic cells of 16 (``fe_desc_data[27]``), and ``fe_desc_data[63:32]`` without a timed path
     - +0.1379
     - +2.0668
     - +0.5436
     - +0.1775
   * - forwarding engine, hold, verify and respond
     - ``fe_hold_req[3:0]``, ``fe_respond_rx[3:0]``, ``fe_verify_rx[3:0]``
     - input 4.400, least 0.000
     - registered at the pins (at most 2 buffers)
     - +1.7934
     - +2.7205
     - +0.5418
     - +0.2023
   * - forwarding engine, descriptor ready
     - ``fe_desc_ready[31:0]``
     - output 4.400, least 0.000
     - registered at the pins (at most 2 buffers)
     - +2.0178
     - +2.8176
     - +0.5382
     - +0.1680
   * - APB, inputs
     - ``apb_paddr[11:0]``, ``apb_penable``, ``apb_psel``, ``apb_pwdata[31:0]``, ``apb_pwrite``
     - input 9.000, least 0.000
     - registered at the pins (at most 4 buffers), and ``apb_paddr[1:0]``, ``apb_penable`` without a timed path
     - +6.8989
     - +9.1021
     - +1.2560
     - +0.4738
   * - APB, outputs
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - output 9.000, least 0.000
     - registered at the pins (at most 2 buffers)
     - +8.6950
     - +9.7458
     - +0.7875
     - +0.2763
   * - GMII, port 0
     - ``gmii0_tx_en``, ``gmii0_tx_er``, ``gmii0_txd[7:0]``
     - output 3.999, least -0.400
     - buffers only, from the partition pins (at most 1 buffer)
     - +0.9991
     - +2.6190
     - +1.8272
     - +0.5175
   * - GMII, port 1
     - ``gmii1_tx_en``, ``gmii1_tx_er``, ``gmii1_txd[7:0]``
     - output 3.999, least -0.400
     - buffers only, from the partition pins (at most 1 buffer)
     - +0.9942
     - +2.6175
     - +1.8303
     - +0.5183
   * - GMII, port 2
     - ``gmii2_tx_en``, ``gmii2_tx_er``, ``gmii2_txd[7:0]``
     - output 3.999, least -0.400
     - buffers only, from the partition pins (at most 1 buffer)
     - +0.9981
     - +2.6187
     - +1.8258
     - +0.5171
   * - GMII, port 3
     - ``gmii3_tx_en``, ``gmii3_tx_er``, ``gmii3_txd[7:0]``
     - output 3.999, least -0.400
     - buffers only, from the partition pins (at most 1 buffer)
     - +0.9972
     - +2.6185
     - +1.8318
     - +0.5188
   * - resets
     - ``apb_rst_n``, ``core_rst_n``
     - bound 4.000
     - buffers only, to registers and partition pins (at most 4 buffers)
     - +1.5027
     - +3.0405
     - no check
     - no check
   * - clock valid
     - ``tx_clk_valid0``, ``tx_clk_valid1``, ``tx_clk_valid2``, ``tx_clk_valid3``
     - bound 2.000
     - buffers only, to the partition pins (at most 2 buffers)
     - +1.5096
     - +1.8909
     - no check
     - no check
   * - scan inputs
     - ``scan_in[7:0]``
     - bound 8.000
     - registered at the pins (at most 2 buffers)
     - +6.2758
     - +7.1810
     - no check
     - no check
   * - scan outputs
     - ``scan_out[7:0]``
     - bound 8.000
     - registered at the pins (at most 3 buffers)
     - +5.7392
     - +6.9661
     - no check
     - no check

The reserved ``fe_desc_data[63:32]``, ``apb_paddr[1:0]`` and ``apb_penable``
are connected to nothing in the top's netlist, so they have no timed path.
The top's paths that end at a partition pin (resets, clock-valid and scan
inputs) end on the partition's Liberty view, and the GMII outputs start on
it. What lies behind those pins is in the partition's own table, made by the
same target into ``build/records/interface_paths_egr_port.rst`` from run
port-12's views. Inside the partition the descriptors, hold requests, read
responses and register accesses are registered at its pins, but the read
request ready and the statistics ready pass up to 17 and 18 logic cells.

.. list-table:: Interfaces of egr_port in func (ns, run port-12)
   :header-rows: 1

   * - Interface
     - Pins
     - Budget (ns)
     - Between pins and registers (slow)
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - descriptors
     - ``desc_addr[15:0]``, ``desc_length[10:0]``, ``desc_priority[2:0]``, ``desc_valid``
     - input 4.000, least 0.000
     - registered at the pins (at most 2 buffers)
     - +1.5186
     - +2.9082
     - +0.5754
     - +0.1614
   * - descriptor ready
     - ``desc_ready[7:0]``
     - output 4.000, least 0.000
     - registered at the pins (at most 1 buffer)
     - +3.0551
     - +3.4793
     - +0.4628
     - +0.1574
   * - hold, verify and respond
     - ``hold_req``, ``respond_rx``, ``verify_rx``
     - input 4.000, least 0.000
     - registered at the pins (at most 2 buffers)
     - +2.1021
     - +3.1144
     - +0.6540
     - +0.2394
   * - read request
     - ``rd_req_addr[15:0]``, ``rd_req_express``, ``rd_req_valid``
     - output 4.000, least 0.000
     - registered at the pins (at most 1 buffer)
     - +2.2858
     - +3.2192
     - +0.7570
     - +0.2623
   * - read request ready
     - ``rd_req_ready``
     - input 4.000, least 0.000
     - not registered at the pins: logic on 1 of 1 pins, deepest 17 logic cells of 18 (``rd_req_ready``)
     - +0.3048
     - +2.4149
     - +0.5587
     - +0.1776
   * - read response
     - ``rd_rsp_data[63:0]``, ``rd_rsp_express``, ``rd_rsp_miss``, ``rd_rsp_valid``
     - input 4.000, least 0.000
     - registered at the pins (at most 2 buffers)
     - +1.7357
     - +2.9977
     - +0.6341
     - +0.1579
   * - statistics, outputs
     - ``stat_amount[10:0]``, ``stat_counter[4:0]``, ``stat_valid``
     - output 4.000, least 0.000
     - registered at the pins (at most 1 buffer)
     - +2.6906
     - +3.3493
     - +0.5447
     - +0.1890
   * - statistics, ready
     - ``stat_ready``
     - input 4.000, least 0.000
     - not registered at the pins: logic on 1 of 1 pins, deepest 18 logic cells of 22 (``stat_ready``)
     - +0.0412
     - +2.2785
     - +0.5947
     - +0.2116
   * - registers, inputs
     - ``reg_addr[3:0]``, ``reg_valid``, ``reg_wdata[31:0]``, ``reg_write``
     - input 4.000, least 0.000
     - registered at the pins (at most 2 buffers)
     - +2.2875
     - +3.1738
     - +0.6698
     - +0.2466
   * - registers, outputs
     - ``irq[3:0]``, ``reg_rdata[31:0]``, ``reg_rvalid``
     - output 4.000, least 0.000
     - registered at the pins (at most 1 buffer)
     - +2.7193
     - +3.3638
     - +0.4674
     - +0.1614
   * - GMII
     - ``gmii_tx_en``, ``gmii_tx_er``, ``gmii_txd[7:0]``
     - output 4.399, least -0.400
     - registered at the pins (at most 3 buffers)
     - +0.6790
     - +2.2524
     - +1.7404
     - +0.4810
   * - reset
     - ``core_rst_n``
     - bound 4.000
     - registered at the pins (at most 2 buffers)
     - +2.6172
     - +3.4446
     - no check
     - no check
   * - clock valid
     - ``tx_clk_valid``
     - bound 6.000
     - registered at the pins (at most 2 buffers)
     - +4.5929
     - +5.4577
     - no check
     - no check
   * - scan inputs
     - ``scan_in[1:0]``
     - bound 8.000
     - registered at the pins (at most 2 buffers)
     - +6.3986
     - +7.3997
     - no check
     - no check
   * - scan outputs
     - ``scan_out[1:0]``
     - bound 8.000
     - registered at the pins (at most 3 buffers)
     - +5.6331
     - +7.0529
     - no check
     - no check

The input delays include a minimum of 0 ns and the output delays a hold
requirement of 0 ns, both against the same mean arrival. The resets, the
clock-valid pins and the scan ports are asynchronous or static in ``func``
and carry only bounds (the committed constraints give them). In ``shift`` the
tester drives and samples every port on scan_clk, with a quarter of the
40 ns scan period outside the block.

Resets
------

Both resets assert asynchronously and are released inside the block through
a ``reset_sync`` in each level and each domain, so no recovery path spans the
die and the chip needs no synchronous release. They may be asserted and
released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - A reset of this domain alone
   * - ``core_rst_n``
     - 4 core_clk cycles (32 ns)
     - resets the core domain and the four tx domains. Every GMII output goes
       idle at once, all ``fe_desc_ready`` bits and ``pb_rd_req_valid`` go
       low, and for 32 core cycles after the release no read is issued and
       every read response is dropped. An APB access to the core domain
       during the reset ends with ``apb_pslverr``, and one whose setup phase
       starts at one of the first three apb_clk edges after it may too. The
       APB side is not reset.
   * - ``apb_rst_n``
     - 4 apb_clk cycles (80 ns)
     - returns the APB slave to idle. An access in progress is abandoned
       without being repeated, and core state and traffic are not affected.
   * - tx domain of port N
     - no pin
     - made by the block when lane N stops and released on the restarted
       ``tx_clkN``. Only port N's GMII outputs and its frame in progress are
       affected.

The full behaviour is in the interface manual (What each reset does). Because
the block drops responses for 32 cycles after its core reset ends, the chip
must reset the packet buffer's read side with ``core_rst_n``, or ensure that
no response is still due more than 24 cycles after ``core_rst_n`` rises.

Test
----

``test_mode`` and ``scan_en`` must be 0 in functional operation. In shift
both are 1, a ``clock_mux`` at the root of every domain selects
``scan_clk``, every reset synchronizer is bypassed, and every internally made
reset, the tx resets included, is taken from the ``core_rst_n`` pin, so no
scan data reaches a reset pin. The functional clocks are held low by the
tester in shift.

There are eight chains. Chains 2p and 2p+1 run from ``scan_in[2p]`` and
``scan_in[2p+1]`` straight into port p's chains 0 and 1, then from the
partition's scan output through a lockup latch into the top's own
flip-flops of that chain, and end at ``scan_out[2p]`` and
``scan_out[2p+1]``. A lockup latch (``sg13g2_dllrq_1``, open while the clock
of the flip-flop before it is low, its reset tied off) stands wherever a
chain passes from one clock tree to another: behind each partition's scan
output, clocked from that partition's scan_clk pin, between the top's apb_clk
and core_clk flip-flops where a chain holds both, and inside the partition
where chain 1 passes into the tx domain.

.. list-table:: Chains (run top-14)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Of which in the top
     - Lockup latches in the top
   * - 0
     - 1,336
     - 208
     - 2
   * - 1
     - 1,336
     - 209
     - 2
   * - 2, 4, 6
     - 1,336, 1,335, 1,335
     - 208, 207, 207
     - 2, 1, 1
   * - 3, 5, 7
     - 1,336, 1,335, 1,335
     - 209, 208, 208
     - 1

A partition's chain 0 holds 1,128 flip-flops and its chain 1 holds 1,127 with
one lockup latch. ``make scan-sim`` shifts a flush pattern through every
chain of both levels' routed netlists.

Keep-outs and blockages
-----------------------

The block's LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline. The kit has no layer above TopMetal2, so no chip wire crosses
the block. Inside, the partitions route on Metal1 to Metal5 with their grid
on Metal5 and TopMetal1, and the top routes up to TopMetal1 in the strips and
channels, with TopMetal2 reserved for the supply. The partitions' metal fill
stops at TopMetal1, and the top's straps leave no room for TopMetal2 fill
(Density and fill). The chip's own halo around
the block is not constrained by the block, but the west and east supply
joins must stay free for the chip's TopMetal2 straps.

Density and fill
----------------

The block carries its own fill, placed by each level after its last repair
(specification, Fill). Every free site holds one of the kit's fill cells or
a ``sg13g2_decap_4``, whose own Activ and GatPoly are the block's front-end
fill, and metal fill covers Metal1 to TopMetal1 at both levels. On release
1.2's databases the step placed 31,922 decaps in each partition and 74,177
at the top (run fill). The decaps and fill cells are in the layout and the
DEF, and the hand-off netlist leaves them out, since they have no signal
pin. The kit's density rules hold for the whole die. Over its own outline,
the four partitions inside the top's stream, the filled block meets every
global rule, and no window of 800 x 800 um falls under a minimum (run
fill). The release layouts' density and flat DRC are run by ``make
signoff``, and the release record gives them.

.. list-table:: Density over the block (run fill)
   :header-rows: 1

   * - Layer
     - Limits
     - Release 1.2
     - Release 1.2 with this release's fill
   * - Activ
     - 35 to 55%
     - 32.01%
     - 38.16%
   * - GatPoly
     - at least 15%
     - 18.33%
     - 22.12%
   * - Metal1
     - 35 to 60%
     - 29.10%
     - 42.31%
   * - Metal2
     - 35 to 60%
     - 24.05%
     - 40.01%
   * - Metal3
     - 35 to 60%
     - 28.14%
     - 39.41%
   * - Metal4
     - 35 to 60%
     - 29.59%
     - 40.45%
   * - Metal5
     - 35 to 60%
     - 31.87%
     - 40.80%
   * - TopMetal1
     - 25 to 70%
     - 29.59%
     - 29.14%
   * - TopMetal2
     - 25 to 70%
     - 52.52%
     - 52.16%

Releases 1.1 and 1.2 left the chip to make up the shortfall of Activ and of
Metal1 to Metal5 over the die, and they had windows under 25% on Metal2 to
Metal4 inside the block, which only the block could mend (runs drc-1.1 and
fill). The block now meets every minimum over its outline, so the chip's
fill no longer makes up a shortfall of the block's. The windows of 800 um
that take in the block's edge also take in the chip's area beside it, and
are the chip's to check. The block still takes no fill from the chip
inside its outline, where its LEF obstructs every metal, and Activ and
GatPoly there come only from the block.

The partition's TopMetal2 is empty, because the top's supply straps run
over it, so the partition alone misses TopMetal2's minimum and its density
is judged on the whole block. The top's straps, 10 um wide every 18.9 um,
give the block its TopMetal2 density alone (52.16%). The 8.9 um between
two straps leaves no room for a fill shape that keeps the kit's 3 um from
both, so the block's TopMetal2 holds no fill, and the chip adds none over
the block, whose LEF obstructs it.

Metal fill keeps a band free at each level's edges for the wires of the
level above. The partition's fill stays 5.8 um inside its outline at the
west and east edges and 4.78 um at the south and north edges on Metal1 to
Metal5, and 9.8 and 8.78 um on TopMetal1, where the top routes in the
partition's side margins and reaches its pins from outside its south and
north edges. The top's fill stays 1 um inside its core on Metal1 to Metal5
and 5 um on the top metals, which is 11.08 um from the block's outline at
the west and east edges and 4.78 um at the south and north edges on Metal1
to Metal5, and 15.08 and 8.78 um on TopMetal1. A chip wire along the
outline at the layer's spacing thus keeps more than the kit's spacing
between fill and other metal from the block's fill.

The block's extraction in the hand-off is sign-off's, which does not see
the fill, since a fill shape belongs to no net. Its parasitics, and every
slack and switching power computed from them, are those of the block
without fill, while sign-off's power counts the decaps' leakage (0.013 mW
in a partition and 0.029 mW at the top on release 1.2's databases, run
fill). Fill taken as grounded metal, an upper bound, leaves release 1.3's
partition at +0.031 ns of setup and its top at +0.134 ns on OpenROAD's
extraction (run fill-timing), but no floating-fill extraction was run, so
the coupling of the block's fill is in no sign-off figure of these notes.

Spare cells
-----------

Both levels carry spare cells for a change in metal and vias alone: eight
clusters in each partition and six at the top, 26 cells each, with
flip-flops with set and reset, NAND2, NOR2, inverters, a 2-input mux, an
AND-OR and buffers (specification, Spare cells). Each input is tied low or
high by a tie cell of its own, on a net that reaches that input alone, so a
partition carries 208 spares and 448 tie cells and the top 156 and 336.
Their outputs are open, they are on no scan chain, and they are part of
every netlist and view of the hand-off. A spare flip-flop is held in reset
with its clock tied, so timing reports list it as unclocked, and the
constraints say why. Spares inside a partition are reached only by a new
route of that partition.

The next metal-only change frees a spare input by removing its tie net whole
and routing the input's new net, and only the tie cell, with its output
open, stays behind. Release 1.2's change instead cut the taken inputs'
branches from tie nets that several inputs shared. The flow's trimming step
(``flow/lib/metal_eco_trim.py``) removes the net whole and refuses a tie net
that still reaches another pin.

Antenna diodes
--------------

Diodes (``sg13g2_antennanp``) are part of both netlists. The ECO round puts
one on every net above 70% of the antenna limit. The memories' LEF gives each
input an antenna gate area, so the router sees the gates behind them and no
diode is added at the memories. The top adds one beside every
partition input and beside every gate that a partition output drives,
because the partition's LEF carries no antenna figures either. The router's
own antenna repair adds the rest. The counts are in the table of measured
figures.

The block's own LEF carries no antenna figures (no ANTENNAGATEAREA or
ANTENNADIFFAREA on its pins), and an input pin has a diode only where its net
came above 70% of the limit inside the block.
The chip's antenna check therefore cannot see the gates behind the block's
inputs, and the chip must protect every net that it routes to an input of
the block, for example with a diode beside the pin.

Measured figures
----------------

Insertion delays and skew are the project's own clock check, and mean
arrivals the sign-off runs', both on sign-off's extraction, from the clean
rebuild of release 1.1 (runs port-12 and top-14).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Run
   * - core_clk insertion delay, both levels, from the pin (least to most)
     - 2.894 to 3.418 ns
     - 1.838 to 2.144 ns
     - 1.254 to 1.448 ns
     - port-12, top-14
   * - core_clk skew over both levels
     - 0.524 ns
     - 0.306 ns
     - 0.194 ns
     - port-12, top-14
   * - core_clk mean arrival at the top's registers
     - 3.161 ns
     - 1.976 ns
     - 1.329 ns
     - top-14
   * - core_clk mean arrival in a partition, from its pin
     - 1.820 ns
     - 1.153 ns
     - 0.776 ns
     - port-12
   * - tx_clk insertion delay in a partition, from its pin
     - 0.608 to 0.618 ns
     - 0.411 ns (mean)
     - 0.274 ns (mean)
     - port-12, top-14
   * - apb_clk mean arrival
     - 1.452 ns
     - 0.908 ns
     - 0.606 ns
     - top-14
   * - scan_clk mean arrival at the top's registers
     - 4.444 ns
     - 2.788 ns
     - 1.891 ns
     - top-14
   * - static IR drop, partition, VSS and VDD
     -
     - 0.051% and 0.054%
     -
     - port-12
   * - static IR drop, top, VSS and VDD
     -
     - 0.063% and 0.073%
     -
     - top-14
   * - antenna diodes, partition
     - 81
     -
     -
     - port-12
   * - antenna diodes, top, all nets
     - 1,322
     -
     -
     - top-14

Figures that rest on estimates
------------------------------

- The top's timing reads each partition through its Liberty view, so paths
  across a partition pin rest on that abstract. Each partition's inside is
  signed off flat in its own run.
- The IR-drop figures assume ideal supplies over every pin shape (see
  Power).

Read-back
---------

``make views-check`` reads every view back and fails on any miss. Each
level's netlist, parasitics and constraints are read into a plain ``sta``
session, the top with the partitions by their Liberty, and must give
sign-off's worst setup and hold slack at every mode and corner within 3 ps
(sign-off's reports from ``VIEWS_SIGNOFF``, by default ``build/signoff``). A
file that sources another, or a loaded net without parasitics, fails. The
top is then read from its DEF on the partition's LEF in an OpenROAD session,
its placement checked for legality, each partition's connections compared
with the DEF, the partition's LEF pins compared with the pin order and its
Liberty, and the top timed again at the slow corner in ``func``.
``make views-check-bad`` shows the read-back failing on the committed
constraints, on the flow's own parasitics, on parasitics with one net left
out, on a partition LEF with one pin moved and on a top DEF with one cell
moved into a partition.
