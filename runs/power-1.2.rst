power-1.2: where release 1.2's power goes
=========================================

Release 1.2 takes 19.75 mW in each partition and 99.81 mW in the whole
block on the bench's workload run, sign-off's power of runs port-13 and
top-15 at the typical corner. The power goals of the next release are 16.0
and 82.0 mW. With every partition at 16.0 mW, the top's own cells, 20.80 mW
today, must come down to about 18 mW. This record breaks release 1.2's power
down by group, unit, clock and register bank, counts every clock tree's
cells with their loads and wires, and budgets each means of the power
release from those figures before anything is changed.

The tables below are written by ``make power-record
POWER_PORT_SIGNOFF=build/signoff/egr_port_eco
POWER_TOP_SIGNOFF=build/signoff/egr_top_eco POWER_PORT_RUN=port-13
POWER_TOP_RUN=top-15 POWER_RECORD=runs/power-1.2-tables.inc`` (about 12 s,
two threads). It reads the two sign-off folders alone and never times or
analyses anything again. The power comes from sign-off's power/instances.tsv
with the groups of its power/clocks.log, and the generator fails unless the
groups add up to the clock, sequential, combinational and macro figures and
to ``power_mw`` in report.json (19.752 and 99.812 mW, as in the records of
port-13 and top-15). The same target run on the next release's sign-off
folders gives the same tables for it. ``make power-record-bad`` shows the
generator failing on a copy of port-13's folder whose instances.tsv lacks
its leakage column and on one whose report.json lacks ``power_mw``, and the
inventory failing on a folder without its typical extraction.

Where the power goes
--------------------

The clock takes 11.58 of the partition's 19.75 mW and 9.97 of the top's
20.80 mW. Every tree cell that the builder placed is a ``sg13g2_buf_16``.
The partition's 798 ``clkbuf_*`` cells take 10.12 mW (7.05 internal, 3.07
switching), but about half of the partition's tree sits behind the RTL's 31
clock gates of the FIFO and fragment storage. Counting the builder's latency
buffers with them, the 415 ``sg13g2_buf_16`` behind the gates take 0.18 mW
and the 391 on the ungated core_clk net 10.12 mW: 235 leaves at 5.59 mW, 154
trunk cells at 4.49 mW and two roots. The leaves drive 31.6 fF on average
(4.9 clock pins, at most 8). The kit's typical Liberty gives a
``sg13g2_buf_16`` about 74 fJ of internal energy an edge at such loads and
17.05 fF of input, against 37 fJ and 8.57 fF for a ``sg13g2_buf_8`` and 18
fJ and 3.70 fF for a ``sg13g2_buf_4``. Most of the trunk's load is the input
of the buf_16 cells that it drives. The partition's tree builder also left
171 dummy loads, which take 0.86 mW on their inputs alone. The top's own
builder runs without them.

At the top, the 337 builder cells on core_clk and apb_clk take 8.95 mW and
the trunk script's cells 1.27 mW: 18 ``sg13g2_buf_16`` of the core_clk
trunk at 0.63 mW, 54 ``sg13g2_buf_4`` delay stages at 0.38 mW (7.0 uW a
stage), and the scan_clk trunk at 0.26 mW. The script's table lists 85
delay stages, 31 of them for taps in the channels, but top-15 holds no
channel tap, since no register lay in a channel when its trunk was built. The bench drives
scan_clk at 25 MHz through the workload, so the scan_clk trunk draws power
in func. Sign-off counts it as combinational, since func defines no
scan_clk.

The partition's 2,254 ``sg13g2_sdfrbpq_1`` take 6.61 mW and the top's 1,552
take 7.75 mW. A flip-flop on an ungated clock takes about 5.0 uW, and a
flip-flop whose Q and D never change draws 43.6 fJ a cycle at its clock pin,
5.45 uW at 125 MHz, so nearly all of it is clock. The 1,069 flip-flops
behind the partition's gates take 0.62 mW in all, and their gates open
between 0.07 and 11 million times a second. Of the 1,186 flip-flops of the
partition on ungated clocks, 798 form 57 banks with a load enable whose bits
change in few cycles. The top has no clock gate, and 986 of its 1,664
flip-flops form 31 such banks.

The memories take 0.38 mW in the partition, almost all of it in the fragment
memory, whose ports are enabled in 18% of the workload, and 0.009 mW at the
top. The read-data bus changes about once in 20 cycles at its registers,
with the responses, and its wires and repeaters switch 0.026 mW in the
partition and 0.115 mW at the top.

Budget
------

.. list-table:: Budget of the power release (mW, from runs port-13 and top-15)
   :header-rows: 1
   :widths: 14 34 10 10 32

   * - Means
     - Lines of the breakdown that it attacks
     - egr_port
     - egr_top, own
     - Basis
   * - Clock trees sized to their loads
     - Clock: the builder's cells on ungated nets, 404 buf_16 and 175 dummy
       loads at 11.31 mW (partition, core_clk and tx_clk), 337 buf_16 and 21
       dummy loads at 8.95 mW (top, core_clk and apb_clk)
     - 3.6 to 6.6
     - 2.3 to 4.4
     - dummy loads out and leaves as buf_8, up to leaves as buf_4 and trunk
       cells as buf_8, on the present clusters and wires
   * - Clock gating of register banks with idle enables
     - Sequential: flip-flops on ungated clocks, 1,186 at 6.00 mW
       (partition) and 1,664 at 8.23 mW (top), of which the clock pins of the
       banks with an enable take 4.35 and 5.09 mW
     - 3.7 to 4.0
     - 2.5 to 4.8
     - clock-pin power times one less the enable's duty, less 2.3 uW a
       gate; the lower figure leaves the banks at ports and pins ungated
   * - Memory enables
     - Memories: 0.380 mW (partition), 0.009 mW (top)
     - 0
     - 0
     - the wrappers enable a port only for an access
   * - Read-data bus holds
     - Switching of the bus: 0.026 mW (partition), 0.115 mW (top)
     - under 0.03
     - under 0.12
     - the bus registers already load only their own port's responses
   * - The top's trunk delay lines
     - Clock: 54 buf_4 stages at 0.376 mW
     - none
     - 0 to 0.38
     - 7.0 uW a stage, set by the partition's new latency
   * - Total
     - Goals: 3.75 mW off each partition, 2.8 mW off the top's own cells
     - 7.3 to 10.6
     - 4.8 to 9.7
     -

The tree estimate changes only the masters of the builder's cells on the
ungated nets, with the clusters and wires as routed. Each cell's internal
power is scaled by the Liberty's energy an edge of the new master, and each
net's switching by its load less the input capacitance that the smaller
cells below it take off, with the dummy loads gone. Removing the dummy loads
alone gives 0.99 mW in the partition. Leaves as buf_8 give 3.56 and 2.29 mW,
and leaves as buf_4 with every trunk cell a buf_8 give 6.60 and 4.42 mW.
Fuller clusters would add to this, since the partition's leaves drive 4.9
clock pins against the kit's fanout limit of 8. The estimate does not know
the slew at slow or the insertion delay that the smaller cells give.

The gating estimate is the table of gating candidates below. The record
holds no enable's duty, so the Q transition density of each bank's
flip-flops in activity/activity.tcl stands in for it, as the larger of the
busiest bit and twice the mean. A bank whose enable fires without changing
its data (``touched`` of the statistics engines, set once and then
rewritten) is therefore counted as idler than it is. The lower figure leaves
ungated the banks that launch or capture at the partition's ports, at the
top's ``fe_`` and ``pb_`` pins or at the partition pins, which the design
review (Review of the power release, P1) allows to be gated only as a
balanced group. These are ``u_regs/reg_rdata`` and ``u_fetch/rd_req_addr``
in the partition (0.25 mW), and at the top ``u_pb_arbiter/port_rsp_data``,
``held_addr``, ``pb_rd_req_addr`` and the small response and request banks,
with ``u_desc_dispatch/desc_addr``, ``desc_length`` and ``desc_priority``
(2.30 mW in all). The response data registers alone, 256 flip-flops loaded
in about one cycle in ten, are 1.23 mW of that. The estimate leaves out the
leaf buffers that each gated net's own tree would take off the ungated
tree, and the cost of those trees. Registers loaded every cycle with data
that does not change, such as ``u_top_regs/rdata_q`` (128 flip-flops, 0.69
mW), need an enable in the RTL before a gate can hold them.

Memory enables and read-data bus holds are already in release 1.2's RTL,
and the record shows it: the fragment memory's ports are enabled in 18% of
the workload, the queue memory's in 0.12%, and the bus registers change
about once in 20 cycles. Each bus register's clock pin is counted under
gating. The trunk's delay lines save only if the partition's pin-to-register
latency falls. Each stage that the new tap delays drop saves 7.0 uW, and
each stage added costs as much.

The means together reach both goals on paper, and the trees alone reach the
partition's unless they stay at the low end. The estimates of the trees and the gating touch different
lines, so they add, but each rests on an assumption that only a trial
layout can test.

Not measured
------------

No tree was rebuilt and no layout was changed. The tree figures are
arithmetic on the kit's typical Liberty at light load, with the present
clusters and wires, and neither the slew at slow, the insertion delay and
skew, nor sign-off's power of a resized tree was run. The gating figures
rest on Q activity as a stand-in for each enable's duty and count neither
the gates' trees nor the hold multiplexers that they replace. Only the
typical corner and the bench's workload run were read, as sign-off reads
them. The partitions' share at the top is sign-off's macro figure, equal to
four times port-13's power, so no partition instance's own power is seen
from the top. Fill was not placed and its power was not measured. Wire
lengths run along the routed centre lines without vias. On three clock
nets of port-13 they came 0.0 to 1.6% under OpenROAD's routed length.

Tables
------

.. include:: power-1.2-tables.inc
