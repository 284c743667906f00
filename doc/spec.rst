Limestone-EGR specification
===========================

Limestone-EGR is the four-port cut-through egress of an industrial TSN switch,
with IEEE 802.3br frame preemption on each port. It takes frame descriptors
from the forwarding engine, reads each frame from the shared packet buffer
while it is still being written, and sends it on one of four gigabit GMII
ports toward the SerDes row. It is built in IHP SG13G2 at 125 MHz in two
levels. The partition ``egr_port`` holds one port and is hardened once and
placed four times (``u_port0`` to ``u_port3``). The top ``egr_top`` holds
what the ports share: descriptor dispatch, the packet-buffer read arbiter, the
APB register file and the statistics. The pins and registers are specified in
the interface manual. This document gives the structure, the floorplan, the
clocking and the budgets, and derives the main sizes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Estimate (cells)
   * - egr_port
     - desc_intake
     - Intake register, priority to class map, queue writes, ready per
       priority
     - 500
   * - egr_port
     - tc_queues
     - One circular queue a class in the queue memory
     - 1,200
   * - egr_port
     - tx_scheduler
     - Strict priority over eligible classes, express or preemptable by class
     - 900
   * - egr_port
     - pb_fetch
     - Read requests of both streams, credit, pacing, miss and retry
     - 1,100
   * - egr_port
     - express_fifo
     - Eight 64-bit entries for the express stream
     - 3,300
   * - egr_port
     - frag_buffer
     - Write staging, pointers and two-cycle read of the fragment buffer
     - 1,300
   * - egr_port
     - mm_transmit
     - Framing, SMD and counts, CRC-32, mCRC, byte counts, underrun decision
     - 3,500
   * - egr_port
     - mm_verify
     - Verify and respond state machine with its timer
     - 500
   * - egr_port
     - tx_gearbox
     - 32 to 8 bits, one byte a core cycle
     - 300
   * - egr_port
     - tx_async_fifo
     - 16 bytes with TX_EN and TX_ER, Gray pointers, core_clk to tx_clk
     - 700
   * - egr_port
     - lane_control
     - Clock-valid and activity monitor, tx reset, flush, restart
     - 400
   * - egr_port
     - port_regs, stat_events
     - Port registers, event counts to the top
     - 1,900
   * - egr_port
     - macro input hold delay
     - About 110 macro inputs
     - 200
   * - egr_top
     - desc_dispatch
     - Input register, steering to the ports, ready per port and priority
     - 600
   * - egr_top
     - pb_arbiter
     - Round robin over four ports, response copy for each port
     - 3,900
   * - egr_top
     - apb_bridge, top_regs
     - APB3 slave, handshake to core_clk, register bus, interrupts
     - 2,500
   * - egr_top
     - stats_engine (two)
     - Read-modify-write of counters with forwarding, APB access
     - 3,100

The estimates give 15,700 cells a port and 10,100 at the top, scan flip-flops
included, so 72,900 in all. ``TRAFFIC_CLASSES`` (4 to 8, package
``egr_pkg``) is the sizing parameter. It is set after the first synthesis to
bring the placed count nearest 70,000. The measured counts and the setting are
in the run records. SRAMs, clock gates, clock multiplexers and synchronizers
are instantiated only through the wrappers ``sram_2p_256x32``,
``sram_2p_512x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and
``reset_sync``.

Data flow and pipeline
----------------------

The forwarding engine presents a 64-bit descriptor with the egress port, the
priority, the frame length (60 to 1518 bytes without FCS) and the word address
of the frame in the packet buffer. The top registers it and steers it to its
port. The port maps the priority to a class and writes a 32-bit entry into
that class's region of the queue memory. The scheduler picks the highest
class that has an entry waiting and whose stream is free, and hands the frame
to the fetch unit. Express frames stream through ``express_fifo``.
Preemptable frames stream through the fragment buffer, which also holds the
rest of a preempted frame until it resumes. The transmitter frames the data,
computes the CRC, and hands words with a byte count to the gearbox, which
writes one byte a core cycle into the tx FIFO.

Each port sends one byte a core cycle, 1 Gb/s, so it moves one 32-bit word
every four cycles. A read returns 64 bits, so each port needs one grant in
eight cycles and four ports load the read bus to 50%. The fragment buffer
takes one 32-bit word a cycle, so a port issues at most one preemptable read
every second cycle, and the arbiter never lets two preemptable reads of one
port transfer in consecutive cycles, whatever the stalls of the read bus. A
lone port therefore refills its fragment buffer at four times line rate, and
at twice line rate when all four ports contend. Credit is counted in 32-bit
words of free buffer space, with at most eight reads of each stream
outstanding.

The packet buffer answers in request order after its latency L. A response
with the miss flag carries no data. The port then discards every later
response of the same stream still due and requests again from the missed
word, so words of a frame never arrive out of order.

Word format and packing
~~~~~~~~~~~~~~~~~~~~~~~

Each 32-bit word from the transmitter carries a byte count and per-byte
TX_EN and TX_ER. Only the last data word of a packet and the abort word are
short, and the gearbox sends one byte a cycle whatever the count, so the
check word follows the last data byte directly and the next preamble follows
the 12-byte minimum gap directly, and no separate byte rotator is needed.
Whole-word framing without it would take 88 byte times
instead of 85 for back-to-back 61-byte frames, 96.6% of line rate. The gap
bytes are words with TX_EN low, carried through the FIFO like data, so no gap
is ever shortened.

Underrun decision
~~~~~~~~~~~~~~~~~

The decision takes one core cycle. In it the running CRC-32 is updated over
the word, the buffered fill is compared with the next word and with the rest
of the frame, the fragment length is checked against MF and the split point
rule, and the next word is selected from data, mCRC or FCS. The word comes
from a register and the decision is registered. The rules that it applies are
in the interface manual (Preemption).

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - descriptor accepted into the top's input register
   * - 1
     - port intake register
   * - 2
     - queue memory write and class count update
   * - 3
     - scheduler selects the class and addresses the queue memory
   * - 4
     - queue entry captured from the macro
   * - 5
     - first read request registered in the port
   * - 6
     - arbiter input register
   * - 7
     - ``pb_rd_req_*`` output register
   * - 8
     - request transfers
   * - 8+L
     - response captured in the top's input register
   * - 9+L
     - response registered in the port
   * - 10+L
     - first preamble word in the transmitter's output register
   * - 11+L
     - gearbox word register
   * - 12+L to 14+L
     - three bytes written into the tx FIFO
   * - 15+L to 16+L
     - write pointer through the two tx_clk synchronizer stages
   * - 16+L to 17+L
     - first preamble byte in the GMII output register

The tx_clk stages follow the first tx_clk edge after the third byte's write,
up to one cycle later at the worst phase. This gives 17 cycles plus L at the
worst phase, against the limit of 18. The
preamble starts as soon as the first response has arrived, so the eight byte
times of preamble and start delimiter cover the data's path through the
fragment buffer's two-cycle read.

tx FIFO
~~~~~~~

The FIFO holds 16 entries of ``{TX_ER, TX_EN, TXD}``. The tx side starts a
packet only once three of its bytes are visible through the synchronized
write pointer. At +100 ppm the tx side reads one byte more every 10,000, so a
packet that started with one byte visible could run dry after about 1,500
bytes; three bytes cover the longest packet with margin. When the FIFO is
empty between packets the tx side sends idle, which only lengthens a gap. At
-100 ppm the write side fills the FIFO and the gearbox and transmitter stall.
The steady fill at 0 ppm is the three-byte threshold plus the two pointer
synchronizations (about 3 + 3 + 3 entries), so 16 entries leave seven for
phase and offset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Orientation
   * - ``u_port*/u_queue_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 702.8 x 137.0 um
     - descriptor queues, 256 entries shared by the classes
     - R0, pins down
   * - ``u_port*/u_frag_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist, 685.5 x 219.8 um
     - fragment buffer, 2,048 bytes
     - R0, pins down
   * - ``u_stats_ram0``, ``u_stats_ram1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - counters of ports 0 and 1, and of ports 2 and 3
     - R0, pins up toward their engines

Port A of each macro writes and port B reads. Every write is a whole word, so
the bit masks are tied high. The BIST inputs are tied off, and A_DLY and
B_DLY are tied to 1 as the kit's datasheet requires. The macros have no
conflict handling, so no unit reads and writes one address in the same
cycle. All signal pins lie on one long edge, so each macro faces the logic
that uses both its ports.

The fragment buffer's 2,048 bytes hold one whole maximum frame of 1,518 bytes
with 530 bytes for the next frame. The queue memory gives
256 / ``TRAFFIC_CLASSES`` entries to each class, 32 at eight classes. A
priority is shown ready while its class has at least 9 free entries, which
covers the up to six descriptors between the ready register and the class
count.

At the slow corner the 512x32 macro needs 6.63 ns from clock to data at a
realistic clock slew and load, 6.96 ns with derate, which leaves no room for
a scan flip-flop's 0.30 ns setup, wire and skew in one cycle. The fragment
buffer is therefore read at most every second cycle. The address is held for
two cycles and the read enable is high at the first edge only, because an
enable still high at the second edge would start a second read and void the
two-cycle path. The capture register takes the data exactly two cycles after
the read's first edge. An assertion in ``frag_buffer`` checks all three
conditions, and the SDC's two-cycle path from the macro's read data rests on
it. The 256x32 macros need 5.25 ns and keep one-cycle reads. The macros'
inputs have hold times of 0.85 ns (address) and 1.03 ns (data) at the slow
corner. No clock advance is planned, so the flow adds delay cells on each
macro input.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - core_clk
     - 8.0 ns
     - chip reference, south edge centre
     - all of the top and the port but its tx domain
   * - tx_clk0 to tx_clk3
     - 7.999 ns (125 MHz + 100 ppm)
     - lane transmit PLL, north edge above each port
     - tx FIFO read side and GMII outputs of one port
   * - apb_clk
     - 20.0 ns
     - west edge
     - APB3 slave and interrupt output
   * - scan_clk
     - 40.0 ns
     - test pad, west edge
     - every register, in shift mode only

The modes are ``func`` and ``shift``. In ``shift`` the pins ``test_mode``
and ``scan_en`` are 1 and a ``clock_mux`` at the root of each domain selects
scan_clk. In ``func`` all clocks are asynchronous to each other.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Scheme
     - Bound
   * - tx FIFO write pointer to tx_clk, read pointer to core_clk
     - Gray code, two-stage synchronizer
     - 4.0 ns, half a period, so that two successive pointer values never
       mix
   * - tx FIFO storage read by the tx side
     - qualified by the synchronized write pointer
     - one tx period
   * - clock-valid and activity bit to core_clk, tx reset
     - two-stage synchronizer, reset synchronizer
     - one destination period
   * - APB request to core_clk, acknowledge to apb_clk
     - four-phase handshake, two-stage synchronizers, data held
     - one destination period
   * - interrupt to apb_clk, core reset flag to apb_clk
     - two-stage synchronizer
     - one destination period

Every bound is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold``. None is declared by clock groups.

``core_rst_n`` and ``apb_rst_n`` assert asynchronously. Each level and each
domain releases them through its own ``reset_sync``, so no recovery path
spans the die. Each port's tx domain is reset by ``lane_control``
asynchronously and released synchronously to tx_clk once the lane runs
again. In ``shift`` every reset synchronizer is bypassed and every internally
made reset, the tx resets included, is taken from the ``core_rst_n`` pin, so
no scan data reaches a reset pin. The reset pins are timed against scan_clk
there.

The APB handshake uses a request level from the APB side and an acknowledge
level from the core side. After its own reset each side waits until the other
side's level is low before it starts, so a reset of either side alone never
makes a spurious or repeated access. The APB side sees the core reset through
a flag that the core reset sets asynchronously, so even a short core reset
ends a waiting access with PSLVERR.

When a lane drops, ``lane_control`` sees clock-valid fall, or no change for 16
core cycles of a tx-domain bit that toggles every four tx cycles. A running
clock changes that bit every four tx cycles, which after synchronization is
at most five core cycles, so it never trips the monitor. A bit that toggled on
every tx edge could read unchanged for eight samples when sampled near a core
edge at 100 ppm. The activity bit is reset only by the core reset, not by the
lane's own tx reset, so a lane whose clock stops with clock-valid still high
can be seen to run again. The port restarts when clock-valid is high and the
bit is seen to change.

Clock gating
~~~~~~~~~~~~

The partition's idle register banks on core_clk are clocked through
``clock_gate``, the wrapper of sg13g2_slgcp_1, whose test pin is ``scan_en``,
so every gate is open in shift. A bank is the set of registers of one
``always_ff`` that load under one enable, and each bank has one gate. The
gate's enable is the bank's whole enable, with every load, every synchronous
clear such as ``lane_flush`` and every load of the reset state, and the bank's
``always_ff`` runs on the gated clock without its hold multiplexer. A gate on
a bank with an asynchronous reset also opens while ``rst_n`` is low. The reset
acts without a clock in silicon, but the RTL and the cell models apply a
reset that is already low at time zero only at a clock edge, so this term
keeps simulation true to the reset. The tx_clk domain (the tx FIFO's read
pointer and the GMII registers), the synchronizers, the reset paths and the
pin registers stay ungated.

A bank of n flip-flops whose gate is open in a share d of the cycles saves
about 5.4 uW times n times (1 - d), the 43 fJ a cycle of an idle clock pin at
125 MHz (run port-15), together with its n hold multiplexers. The gate costs
about 2.3 uW of its own, the mean of release 1.3's gates, and the leaf
buffer that the tree builder puts below it about 11 uW times d. A bank of
four saves more than its gate costs up to a duty of about 0.6, and a bank of
one or two gains at most a few microwatts while it adds a clock net for the
tree builder and the top's balancing. Banks of fewer than four flip-flops
are therefore left on the ungated tree, as are banks whose enable is high in
most cycles. The statistics record register is one of them, since it loads
whenever ``stat_valid`` is low. A register loaded in every cycle would need a
new enable first, which changes its state, and none is gated in this
release.

.. list-table:: Gated banks of egr_port
   :header-rows: 1
   :widths: 14 34 8 44

   * - Unit
     - Bank
     - Flip-flops
     - Enable
   * - desc_intake
     - ``active_map``
     - 24
     - the class map switches, eight cycles after a write, or reset
   * - tc_queues
     - ``tail``
     - 40
     - a descriptor is written into a class with room, or reset
   * - tc_queues
     - ``head``
     - 40
     - a class is popped, or reset
   * - tc_queues
     - ``count``
     - 48
     - a push or a pop, or reset
   * - pb_fetch, each stream
     - ``request_active``, ``request_slot``, ``request_index``
     - 10
     - ``lane_flush``, a miss, a start or a read loaded for the stream, or
       reset
   * - pb_fetch, each stream
     - ``response_slot``, ``response_index``
     - 9
     - ``lane_flush`` or a kept response, or reset
   * - pb_fetch, each stream
     - ``slot_addr``, ``slot_words``, ``slot_half``
     - 50
     - a start of the stream
   * - pb_fetch, each stream
     - ``discard``
     - 4
     - ``lane_flush``, a dropped response or a miss, or reset
   * - pb_fetch, each stream
     - ``queue_length``, ``queue_class``
     - 28
     - a start or a record taken by the transmitter
   * - pb_fetch
     - ``rd_req_addr``, ``rd_req_express``
     - 17
     - a read loaded into the request register, or reset
   * - frag_buffer
     - ``write_pointer``
     - 10
     - ``lane_flush`` or a word written into the memory, or reset
   * - frag_buffer
     - ``read_pointer``
     - 10
     - ``lane_flush`` or the second cycle of a memory read, or reset
   * - mm_transmit
     - ``tx_data``, ``tx_en``, ``tx_er``, ``tx_count``, ``out_preempt``
     - 38
     - the output register steps, or reset
   * - mm_transmit
     - ``crc_express``
     - 32
     - an express frame starts, which loads all ones, or an express data word
       leaves the output register, or reset
   * - mm_transmit
     - ``crc_preempt``
     - 32
     - a preemptable frame starts, which loads all ones, or a preemptable
       data word leaves the output register, or reset
   * - mm_transmit
     - ``express_length``, ``express_class``
     - 14
     - an express record is taken, or reset
   * - mm_transmit
     - ``express_rest``
     - 11
     - an express record is taken or an express word is sent, or reset
   * - mm_transmit
     - ``express_skip``
     - 9
     - ``lane_flush``, an express abort, or a word dropped after one, or
       reset
   * - mm_transmit
     - ``preempt_smd``, ``preempt_splittable``, ``preempt_mf``,
       ``preempt_length``, ``preempt_class``, ``preempt_count``
     - 20
     - a preemptable record is taken, or reset
   * - mm_transmit
     - ``preempt_rest``
     - 11
     - a preemptable record is taken or a preemptable word is sent, or reset
   * - mm_transmit
     - ``mpacket_words``
     - 7
     - an mPacket starts, which loads zero, or a preemptable word is sent
       below the count's limit, or reset
   * - mm_transmit
     - ``preempt_skip``
     - 9
     - ``lane_flush``, a preemptable abort, or a word dropped after one, or
       reset
   * - mm_verify
     - ``prescale``
     - 7
     - the response timer starts, which loads zero, or counts, or reset
   * - mm_verify
     - ``wait_units``
     - 16
     - the response timer starts or its prescaler wraps, or reset
   * - tx_gearbox
     - ``word_data``, ``word_en``, ``word_er``
     - 40
     - the gearbox takes a word, or reset
   * - port_regs
     - ``ctrl_preempt``, ``ctrl_verify``, ``ctrl_frag_size``,
       ``ctrl_verify_time``
     - 20
     - a write of PORT_CTRL, or reset
   * - port_regs
     - ``preempt_enable``, ``verify_enable``, ``add_frag_size``,
       ``verify_time``
     - 20
     - a written PORT_CTRL takes effect at a boundary, or reset
   * - port_regs
     - ``class_map``
     - 24
     - a write of CLASS_MAP, or reset
   * - port_regs
     - ``express_bits``
     - 8
     - a write of EXPRESS_MAP, or reset
   * - port_regs
     - ``reg_rdata``
     - 32
     - a register read
   * - stat_events
     - ``slot_class``, ``slot_length``
     - 14
     - a frame is sent
   * - stat_events
     - ``pending`` of descriptors accepted and of read misses
     - 9 each
     - an event without a take or a take without an event, or reset

Flip-flops are counted in the synthesized netlist, where the four equal bits
of ``tx_en`` and of ``tx_er`` are one flip-flop each, and the 38 gates hold
773 of the partition's 2,290 flip-flops. Every gate lies in the unit of its
bank. The partition holds 69 gates, the 38 of these banks and the 31 of
release 1.3 on the storage of the express FIFO, the fragment buffer and the
tx FIFO. Each bank whose enable has a clear or a load of its reset
state has an assertion beside it that states what the term does, for
instance that ``express_skip`` is zero in the cycle after ``lane_flush``.
``make gate-proofs-port`` proves each gated unit equal to its release 1.3
RTL register by register, with each gate read as a latch that takes its
enable while the clock is low and whose output is ANDed with the clock, and ``make gate-proofs-port-bad`` shows the
proof failing on a fetch unit whose request gate has lost its ``lane_flush``
term. The function mends made since release 1.4 in ``mm_transmit`` and
``mm_verify`` are applied to the release 1.3 reference first, from a patch
that ``make release-mends`` writes from the mending commit, so that the
proofs still compare gating alone. The patch must apply without offset or
fuzz, or no proof runs, and the bad case removes a context line of the
reference to show this.

Floorplan
---------

The die is long and about 4:1, because the block lies between the packet
buffer to the south and the SerDes row to the north. The outline is fixed at
RTL freeze from 52% utilization of the whole block at the start of
placement, counted from the frozen netlist's cells at detailed placement in
runs port-05 and top-05.

.. list-table:: Area derivation
   :header-rows: 1

   * - Item
     - Derivation
     - Area
   * - standard cells at detailed placement
     - 4 x 252,523 um2 (partitions) + 175,169 um2 (top)
     - 1.185 mm2
   * - queue and stats memories
     - 6 x 702.8 x 137.0 um
     - 0.578 mm2
   * - fragment buffers
     - 4 x 685.5 x 219.8 um
     - 0.603 mm2
   * - core at 52%
     - (1.185 + 1.180) / 0.52
     - 4.549 mm2, about 4,265 x 1,066 um at 4:1
   * - core on the row and site grid
     - 8,882 sites of 0.48 um by 282 rows of 3.78 um
     - 4,263.36 x 1,065.96 um, 4.545 mm2, 52.05%
   * - die
     - core and its margin
     - 4,283.52 x 1,073.52 um, 4.598 mm2, 3.99 to 1

The core margin is one row (3.78 um) at the south and north edges, where the
pins are 0.9 um deep on Metal2 and Metal4, and 21 sites (10.08 um) at the west
and east edges. The west edge carries the APB, test and scan pins on Metal3
and Metal5, and at both edges the TopMetal2 straps of the supply grid end on
the die boundary, where the chip's grid joins them. A margin of 23 sites would
make the die 4,600,505 um2, over the die area goal of 4,600,000 um2, so 21
sites are used.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - south strip
     - full width, 219.24 um (58 rows)
     - Top logic. Centre: pb and fe pins, arbiter, dispatch, register access
       and the core_clk entry. stats_ram0 and stats_ram1 at the two ends, under
       the outer ends of ports 0 and 3, with their engines in the 20 rows below
       them. APB pins and the APB bridge at the west end. Repeater and register
       rows for the east-west buses.
   * - ports 0 to 3
     - four columns of 1,043.52 x 820.26 um, west to east, 29.76 um channels
     - one partition each, ports 0 and 1 in R0 and ports 2 and 3 mirrored (MY)
   * - north strip
     - full width, 26.46 um (7 rows)
     - top buffers for each port's GMII, tx_clk and tx_clk_valid, directly
       above its pins

The width is four columns and three channels, 4 x 1,043.52 + 3 x 29.76 =
4,263.36 um, which is the core. The height is the south strip, a column and
the north strip, 219.24 + 820.26 + 26.46 = 1,065.96 um. The south strip holds
a statistics memory (137.0 um), its halo of 6 um and 76 um of rows for its
engine. The east-west buses run beside the memories, because every
partition's pin field faces the centre and no net to a partition passes a
memory.

.. list-table:: Placed density by region (runs port-09 and top-09, detailed placement)
   :header-rows: 1

   * - Region
     - Cell density
     - Densest 50 um bin
   * - partition logic band
     - 44.1%
     - 70.0%
   * - partition east column
     - 55.5%
     - 65.3%
   * - partition tx corner
     - 28.5%
     - 65.6%
   * - top, engine band under each statistics memory
     - 21.7%, 21.4%
     - 50.0%, 52.4%
   * - top, centre (dispatch, arbiter, register access)
     - 35.0%
     - 60.9%
   * - top, strip west and east of the centre
     - 23.4%, 20.5%
     - 53.3%, 54.9%

The strip's height is set by the statistics memory, its halo and the 20
rows under it, because the placed density of every strip region is well
under the partition's. The engines fill about a fifth of their band and
spread east of the memories, so a lower strip would not free rows that the
partition needs, and the partition's logic band, at 44%, has room for the
buffers that the clock tree and the repairs add.

Ports 2 and 3 are mirrored about their vertical axis, so that the pin fields
of all four partitions face the centre of the strip. Each pin field then runs
from the test and register pins at its outer end to the descriptor and read
bus pins at the end nearest the centre, where the dispatch and the arbiter
are. The longest core_clk path from the centre to a pin field is then about
1.4 mm (port 0 and port 3), against about 2.1 mm to the east end of port 3
without the mirror. The register access block stands at the centre too, and
only the APB bridge, with its pins' registers, is at the west end, so that the
register read mux gathers the partitions' and the counter engines' replies
from at most about 2 mm.

Inside a partition, the fragment buffer takes the south-west corner mirrored
(MX), with its pins facing up, and the queue memory the north-west corner with
its pins facing down. The logic band between them, 453 um high over the whole
width, holds the capture and write registers under both memories' data pins,
which run along their whole width, and the queues, the scheduler, the fetch and
the transmitter. The east column beside the fragment buffer, 331 um wide,
leads to the pin field and holds intake and the register and statistics ports.
The tx domain, with the FIFO's read side and the GMII registers, lies in the
north-east corner beside the queue memory, under the GMII pins. All
top-facing pins lie on the east 320 um of the south edge, 0.96 um apart on
alternating Metal2 and Metal4, which keeps them clear of the statistics memory
under the outer end of ports 0 and 3 (its 6 um halo ends 13 um west of the
field). The GMII pins are on the north edge.

.. list-table:: Utilization at the start
   :header-rows: 1

   * - Level
     - Contents
     - Area
     - Utilization
   * - egr_port
     - 252,523 um2 of cells (14,380 cells) and two macros (246,917 um2)
     - core 1,033.92 x 812.70 um = 0.840 mm2
     - 59.4%
   * - egr_top, own regions
     - 175,169 um2 of cells (9,244 cells) and two macros (192,563 um2)
     - 4.545 - 4 x 0.856 = 1.121 mm2
     - 32.8%
   * - whole block
     - 1.185 + 1.180 mm2
     - 4.545 mm2
     - 52.05%

The partition starts above 52% and the top's own regions below it, because
the partitions hold eight of the ten macros and the strip's height is set by
the stats memories. The standard-cell density in a partition's logic regions
(the core less the memories and their 10 um halos) is about 45%. The
floorplan check judges the start figures at placement, within 4 points for
egr_port and egr_top, and measures them again after routing. The top's
synthesized netlist, before the repairs' buffers, fills 28.5% of its own
regions, which the check judges within 4 points where no placement exists.

Each partition routes its signals on Metal1 to Metal5, and the top routes up
to TopMetal1 in the strips and channels and carries power on TopMetal2
across the die. The 3% IR-drop limit is shared as 1.5% at each level,
because the drops of the two levels add. The supply is fed where the chip's
TopMetal2 grid joins the block at its west and east edges.

Clock trees
~~~~~~~~~~~

core_clk enters at the centre of the south edge and runs east and west along
the south strip as a balanced trunk of sg13g2_buf_8 cells to each
partition's clock pin and to the top's register groups. The pins stand in
mirrored pairs about the centre, so an H-tree from the centre gives each the
same wire and buffers. The top's registers fall into four groups, one below
each partition with its border halfway between the pins, and each
statistics memory has a group of its own. Registers placed in a channel
would take a group of their own too, and run top-16 has none. Each group hangs on a delay line
of sg13g2_buf_4 stages from the trunk's leaf at the nearest partition pin,
so that it is clocked with the partition's registers behind that pin, and
the tree builder then builds the group's own tree.

The tree builder of each level sizes its cells to their loads. The root and
the upper levels are sg13g2_buf_8, leaf clusters hold at most eight sinks
within 60 um and take a sg13g2_buf_4, and buffers stand at most 150 um
apart. The kit's fanout limit of 8 binds the leaves too. The partition's
builder gives each net behind the RTL's clock gates a tree of its own.
In the trees-only trial the ungated core_clk trees of both levels came out
with sg13g2_buf_4 leaves (176 of 182 in port-14, 202 of 204 in top-16),
while the gated trees, the tx_clk trees and the top's apb_clk tree came out
with sg13g2_buf_8 leaves, which the top's flow now asks for in its apb_clk
tree. A builder left to itself makes every tree cell a sg13g2_buf_16, as in
release 1.2, where the clock took 11.58 of the partition's 19.75 mW (run
port-13).

The delay lines are set by script once the taps' trees are built
(``balance_clocks`` in flow/egr_top/trunk.tcl). The partition's views step
writes the mean register arrival of each clock behind its pin at each corner.
The top reads it from the slow view and rebuilds each core_clk line until
its registers' mean arrival at the slow corner equals the arrival at the
nearest partition pin plus the partition's mean. The scan_clk lines to the
partitions and to the apb_clk mux are balanced the same way in shift, so
that the partitions' registers and the apb_clk registers are clocked with
the top's. In the trees-only trial (runs port-14 and top-16) the
partition's mean register arrival was 1.683 ns at slow, and the lines came
to 4 to 6 stages below the partitions, 10 and 11 at the memories, 1 on
scan_clk to the partitions and 24 to the apb_clk mux, against 6 to 8, 12,
5 and 30 of fixed counts in release 1.2 (run top-15).

Each clock gate of the top hangs on a delay line of its own from the
trunk's leaf at the nearest partition pin. A gate on a tap would be clocked
with that tap's registers, and its bank would arrive 0.3 to 0.6 ns after them
(CLK to GCLK and the tree below the gate). The tree builder builds each gated
net's tree as it builds the taps', and ``balance_clocks`` sets the gate's line
from the mean arrival of the flip-flops behind the gate, with the taps'
target. The gates' own clock pins stay out of the tap means. In the
partition the tree builder builds every gated net's tree. Each gated net
whose sinks' mean then lies more than half a stage before the mean of the
ungated flip-flops gets sg13g2_buf_4 stages between its gate and its tree
(``balance_gated_nets`` in flow/lib/gated_balance.tcl, at slow on placement
estimates), since the builder balances gated branches only coarsely. On the
database of run port-15 this adds one stage to 15 of the 31 gated nets,
which lay 0.076 to 0.129 ns early.

A gated net is a clock gate's output and the tree below it. Its sinks' mean
arrival must lie within 0.15 ns of the mean of the same clock's ungated
sinks at its level, at every corner in func. In shift the figure is
reported only, because the tx domain's registers then take scan_clk through
their own short tree and pull the ungated mean early. After routing, the
mean core_clk arrival of the top's own sinks must lie within 0.05 ns of the
partitions' mean at slow in flat timing, which holds the taps' offset that
the delay lines assume. The project's clock check judges both.

core_clk insertion is budgeted at about 4.5 ns, because the 5% derates take
about 0.1 ns of a cross-level path for each ns of insertion, within the limit
of 5.1 ns and 0.8 ns of skew over every register and macro clock pin. The
trees-only trial measured 2.826 to 3.400 ns at slow with 0.574 ns of skew
(the project's clock check, runs port-14 and top-16). Each tx_clk enters
above its port and reaches its tx domain in the north corner, planned at
1.2 ns against the limit of 2.7 ns and measured at 0.520 to 0.535 ns from
the partition pin at slow (run port-14).

Supply grid
~~~~~~~~~~~

A partition's grid is a mesh of Metal5 straps along the rows and TopMetal1
straps up the column over the whole core, the memories included. The
TopMetal1 straps are the partition's supply pins, which the top joins from
its TopMetal2 straps.

.. list-table:: Partition grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - First strap
     - Joined to
   * - Metal1 rails
     - horizontal
     - 0.44 um
     - 7.56 um
     - every row boundary
     - the cells
   * - Metal5
     - horizontal
     - 1.60 um
     - 37.80 um
     - VSS 9.45 um above the core's south edge, VDD 18.90 um above it
     - TopMetal1, the memories' Metal4 rails
   * - TopMetal1
     - vertical
     - 2.20 um
     - 37.80 um
     - VSS 9.00 um east of the core's west edge, VDD 18.90 um east of it
     - Metal1 rails by via stacks, Metal5, the top's TopMetal2

.. figure:: egr_port_grid.png

   The partition's Metal5 (red) and TopMetal1 (cyan) straps in run port-11,
   the queue memory at the north-west and the fragment buffer at the
   south-west (``make doc-grid-picture``).

Each Metal5 strap runs along the middle of a row. The rails' via stacks
under each TopMetal1 strap then pass beside it, so the rails reach the
Metal5 straps through TopMetal1. A strap laid on a rail would cut that
rail's stacks. The memories' Metal4 rails meet a Metal5 strap of each net
every 37.8 um.

The width follows from the current and the pitch from the tracks. A
partition draws 20.06 mW at typical activity (sign-off, run port-10), 16.7 mA
at 1.2 V, over 0.84 mm2. One Metal5 strap carries the lateral current of its
37.8 by 37.8 um mesh cell, about 0.03 mA, against the 3.2 mA that the
layer's DC limit of 2 mA/um allows at 1.6 um, so the width is set by the via
arrays at the TopMetal1 crossings (two cuts) rather than by current. The
pitch is that of TopMetal1, so that the mesh is square. With its 0.24 um
wide-metal spacing each strap covers six of the 0.42 um Metal5 tracks, so
the 43 straps take 258 of the 1,952 tracks, 13.2% (floorplan check, run
port-11). Where the partition is most crowded, in the east column under the
pin field, the global route of port-10 used at most 29% of the Metal5
tracks in any 100 um square, so the straps leave more than half of them
free there. The global route of port-11 has no overflow, with Metal5 at
11.5% of its capacity.

Fill
~~~~

Each level places its own fill after its last repair, in place of the
flow's stock metal fill, so that no later step moves a wire beside it
(``flow/lib/fill.tcl``, the final stage of ``flow/flow.mk``). The fill is
held in the database and the stream, as placed cells and as fill shapes.

The front-end fill is made of cells. Every free site takes one of the
kit's fill cells, the widest first, from ``sg13g2_fill_8`` down to
``sg13g2_fill_1``, because a wider cell carries more Activ (37% of a
``fill_8``, 24% of a ``fill_1``). Each four free sites of a ``fill_8`` or
``fill_4`` then take a ``sg13g2_decap_4``, which carries 49%, where no
signal wire, via or router patch on Metal1 comes within 0.3 um. A decap
draws Metal1 over its whole height, and decaps placed where the router had
laid Metal1 through the fill broke the kit's Metal1 spacing (M1.b). The
technology LEF has no Activ layer, so no Activ or GatPoly fill shape is
drawn, and the cells' own Activ and GatPoly are the block's whole
front-end fill. The hand-off netlist leaves out the decaps with the fill
cells, since it leaves out every cell without a signal pin.

The metal fill is made of squares and bars of 1 to 5 um on Metal1 to
Metal5, and of the platform's 5 by 10 um shapes on the top metals. The
gaps on Metal1 to Metal5 are the block's own, written into the platform's
fill rules by ``flow/lib/fill_rules.py``.

.. list-table:: Metal fill
   :header-rows: 1

   * - Layer
     - Shapes
     - Gap to any other shape of the layer
     - Gap between fill shapes
   * - Metal1
     - 1 to 5 um
     - 0.65 um
     - 0.42 um
   * - Metal2
     - 1 to 5 um
     - 0.70 um
     - 0.42 um
   * - Metal3
     - 1 to 5 um
     - 0.80 um
     - 0.42 um
   * - Metal4
     - 1 to 5 um
     - 1.20 um
     - 0.80 um
   * - Metal5
     - 1 to 5 um
     - 1.20 um
     - 1.20 um
   * - TopMetal1
     - 5 by 10 um
     - 4.9 um
     - 3.0 um
   * - TopMetal2, top only
     - 5 by 10 um
     - 4.9 um
     - 3.0 um

A gap to a wire of at least one free routing track and its spacing, 0.42 +
0.21 um on the horizontal layers (Metal1, Metal3, Metal5) and 0.48 + 0.21
um on the vertical ones, keeps the fill off the wires' sides, where the kit
asks only 0.42 um (MnFil.c). Metal3 to Metal5 carry the long wires and
have density to spare, so their fill keeps farther away. With the fill
taken as grounded metal, the wider gaps there lowered the estimated loss of
the partition's worst path from 0.25 to 0.16 ns (run fill).

Metal fill stays 1 um inside the core on Metal1 to Metal5 and 5 um inside
it on the top metals. The partition's core lies 4.8 um inside its outline
at the west and east edges and 3.78 um at the south and north edges, so its
keep-out band is 5.8 and 4.78 um wide on Metal1 to Metal5 and 9.8 and 8.78
um on TopMetal1. The band is there for the top's wires. The partition's
abstract obstructs Metal1 to TopMetal1 only from x = 4.8 to 1038.72 um, so
the top may route in the partition's side margins, and it reaches the pins
from outside the south and north edges, where a wire may lie at the
layer's spacing from the obstruction. The band keeps the partition's fill a
track and its spacing from such a wire on Metal1 to Metal5, and more than
the 3 um of TM1Fil.c from a TopMetal1 wire. The top's own fill keeps its
gaps from the partition's obstruction, and the top keeps the same band at
its outline for the chip's wires.

The partition leaves TopMetal2 empty (``FILL_SKIP_egr_port`` in
``flow/flow.mk``). The top's supply straps run over the partitions on
TopMetal2, and the partition's own fill there stood within the 3 um that
the kit asks between fill and other TopMetal2 (TM2Fil.c, run top-13), which
the top's sign-off does not see, because it takes a signed-off partition's
stream as judged. The partition's TopMetal2 density is therefore judged on
the whole block, and its density configuration keeps a pending row for it.
At the top the straps are 10 um wide every 18.9 um, and the 8.9 um between
two straps holds no fill shape of at least 5 um that keeps 3 um from both,
so the straps alone give the block its TopMetal2 density (52.16% in run
fill).

The kit's density rules hold over the die. Sign-off's density
configurations judge each level over its outline, the whole block with the
four partitions inside the top's stream (``make density``).

.. list-table:: The kit's density limits
   :header-rows: 1

   * - Layer
     - Over the outline
     - Any window of 800 x 800 um
     - Rules
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - AFil.g, AFil.g1, AFil.g2, AFil.g3
   * - GatPoly
     - at least 15%
     - no rule
     - GFil.g
   * - Metal1 to Metal5
     - 35 to 60%
     - 25 to 75%
     - Mn.j, Mn.k, MnFil.h, MnFil.k
   * - TopMetal1
     - 25 to 70%
     - no rule
     - TM1.c, TM1.d
   * - TopMetal2
     - 25 to 70%
     - no rule
     - TM2.c, TM2.d

On release 1.2's databases filled by this step, every layer of the whole
block passes and the partition alone misses only TopMetal2 (run fill). The
release layouts' density and flat DRC are run by ``make signoff``.

Sign-off's extraction does not see the fill. It extracts the database's
nets, and a fill shape belongs to none, so on one routed database the
extractions with and without fill are equal net for net, and so are every
slack and the switching power (run fill). Sign-off's power counts the
decaps' leakage, 0.013 mW in the partition and 0.029 mW at the top on
release 1.2's databases. Fill taken as grounded metal is an upper bound,
since floating fill couples in series with the wires beside it. On
port-13's database it put 5.7% more capacitance on the partition's wires
and took 0.052 ns from ``stat_ready``, within the 0.1 ns of setup margin
that the re-layout is to keep before fill on the thin paths, but up to
0.158 ns from the express FIFO's paths to the transmit data, whose
``buf_1`` fanout chains ran at 0.6 to 0.87 ns of slew (run fill).

``make fill-timing`` holds each release layout to this bound. It extracts
each level with the flow's own extraction on a copy of its database in
which every fill shape is a VSS special wire, and again without that step,
and times each level alone and both flat in func and shift at slow and
fast. On release 1.3's layouts the fill put 6.1% more capacitance on the
partition's wires and 5.1% on the top's, and every case passed. The
partition's worst setup fell from +0.215 to +0.031 ns on
``u_queues/head[39]`` and the top's from +0.197 to +0.134 ns
(run fill-timing). No floating-fill extraction was run.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a change after tape-out
can be made in metal and vias alone. Each cluster holds the 26 cells below
and a tie cell for each of their 56 inputs. Each tie cell drives a net of
its own that reaches that one input, so a metal change frees any input by
removing its net whole, and no other net's wire lies over a spare pin on
that pin's layer. Every output is open, and no spare is on a scan chain.
The gates, the tie cells and the tie nets are dont_touch, so that no repair
resizes, buffers or removes them. The flip-flops are left free, because the
clock tree builder stops on a dont_touch flip-flop, and with their clock
tied no repair sees them. The constraints of both levels and modes say why
those clocks are tied.

.. list-table:: Cluster contents
   :header-rows: 1

   * - Cell
     - Kind
     - Count
     - Inputs, each on a tie cell of its own
   * - sg13g2_sdfbbp_1
     - dff
     - 2
     - CLK, D, SCD, SCE and RESET_B on sg13g2_tielo, SET_B on sg13g2_tiehi
       (held in reset)
   * - sg13g2_nand2_1
     - nand2
     - 6
     - A, B on sg13g2_tielo
   * - sg13g2_nor2_1
     - nor2
     - 6
     - A, B on sg13g2_tielo
   * - sg13g2_inv_1
     - inv
     - 6
     - A on sg13g2_tielo
   * - sg13g2_mux2_1
     - mux2
     - 2
     - A0, A1, S on sg13g2_tielo
   * - sg13g2_a21o_1
     - ao21
     - 2
     - A1, A2, B1 on sg13g2_tielo
   * - sg13g2_buf_2
     - buf
     - 2
     - A on sg13g2_tielo

A cluster thus has 54 sg13g2_tielo and 2 sg13g2_tiehi cells. The inverting
gates come six of a kind, because a metal change takes them most. The scan
flip-flop with set and reset serves either kind of register. A cluster is
placed at the centre of the cells of the unit that it serves, once global
placement has placed them, in five rows about that point with each spare
followed by its tie cells, and detailed placement legalizes it there. The
clusters are named in the flow's settings (``SPARE_CLUSTERS``), and their
places are given by the flow's log (FLW-0964).

.. list-table:: Clusters
   :header-rows: 1

   * - Level
     - Cluster
     - Unit
   * - egr_port
     - regs, intake
     - register block, descriptor intake
   * - egr_port
     - scheduler, queues, fetch
     - scheduler, queue control and fetch in the logic band
   * - egr_port
     - transmit, verify
     - transmitter, verify state machine
   * - egr_port
     - tx
     - tx FIFO read side in the tx corner
   * - egr_top
     - regs, access, dispatch
     - top registers, APB bridge, descriptor dispatch at the centre
   * - egr_top
     - stats0, stats1
     - each statistics engine
   * - egr_top
     - arbiter
     - packet-buffer arbiter

Eight clusters give a partition 208 spare cells and 448 tie cells, and six
give the top 156 spare cells and 336 tie cells. The floorplan check counts
the tie cells among the level's cells but not as spares and holds the
spares between 1% and 2% of the cells. It also holds every tie net to one
sink, every spare input to a spare tie cell of its level with the
polarity above, the gates and tie cells dont_touch and the flip-flops free.

Every spare is named ``spare_CLUSTER_KIND_N``. The tie net of its input PIN
is named ``spare_CLUSTER_KIND_N_pin``, with the pin in lower case, and the
tie cell that drives it ``spare_CLUSTER_KIND_N_pin_tie``: for example the
net ``spare_regs_nand2_0_a`` from ``spare_regs_nand2_0_a_tie``, and
``spare_regs_dff_0_set_b_tie``, a sg13g2_tiehi. A metal-only change finds
the free spares nearest a point in an openroad session on the routed
database::

    source flow/lib/spares.tcl
    spares::nearest 640.0 450.0 nand2

which lists the spares of that kind whose outputs drive nothing, nearest
first, with their masters and places (``get_cells spare_*`` in a timing
session lists them all, tie cells included). The change then clears
dont_touch on the chosen cell, removes the tie net of each input that it
takes, wires and all, connects the input to its new net and routes only the
nets that it touched. The freed tie cell stays in place with its output
open, which the floorplan check allows for a spare that the change names as
used.

Release 1.2's change was made on the earlier clusters of 27 cells, whose
inputs shared one tie-low net for each eight inputs (below), and its trim
step cut the taken inputs' branches from those nets. The metal-only stage's
trim step (``flow/lib/metal_eco_trim.py``) now removes the tie net of each
taken input whole, net and wire, and clears and sets again the tie cell's
dont_touch around it, since the database refuses to disconnect a dont_touch
cell. The tie cell itself stays, because a metal-only change keeps every
cell and with them the base layers. The step refuses a tie net that still
reaches another pin.

Metal-only change of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1 with three changes made in metal and vias alone,
on 1.1's routed databases (``make eco``, ``flow/eco.mk``). The change's make
targets and configurations are retired from the head, which keeps only the
metal-only stage in ``flow/lib``, and release 1.2 is rebuilt and signed off
at commit 6b29028. ``CLASS_MAP`` and
the map in use reset to 0x00FA_C681, so that priority 0 maps to class 1 and
priority 1 to class 0, and ``ID`` carries the metal revision 1 in bits [7:4].
Only bits 0 and 3 of both maps and bit 4 of ``ID`` change. The interface
manual gives both releases' values.

A register bit that resets to 1 is a reset flip-flop holding the inverse,
because the kit's only flip-flop with a set is the scan cell with set and
reset. The stored polarity of each bit was therefore read from 1.1's
netlist.

.. list-table:: Changed register bits
   :header-rows: 1

   * - Bit
     - 1.1 flip-flop
     - Stored in 1.1
     - Reset value 1.1 / 1.2
     - Spares at D / at Q's loads
   * - ``u_regs/class_map[0]``
     - sg13g2_sdfrbpq_1 (``$_DFFE_PN0P_``)
     - the value
     - 0 / 1
     - ``spare_regs_nor2_1/A`` / ``spare_regs_inv_1/A``
   * - ``u_regs/class_map[3]``
     - sg13g2_sdfrbpq_1 (``$_DFFE_PN1P_``)
     - the inverse
     - 1 / 0
     - ``spare_regs_nor2_0/A`` / ``spare_regs_inv_2/A``
   * - ``u_intake/active_map[0]``
     - sg13g2_sdfrbpq_1 (``$_DFFE_PN0P_``)
     - the value
     - 0 / 1
     - ``spare_intake_nor2_0/A`` / ``spare_intake_inv_0/A``
   * - ``u_intake/active_map[3]``
     - sg13g2_sdfrbpq_1 (``$_DFFE_PN1P_``)
     - the inverse
     - 1 / 0
     - ``spare_intake_nor2_1/B`` / ``spare_intake_inv_2/A``

Each of these bits keeps its flip-flop, which still resets to 0, and stores
the inverse of what it stored before, so its reset value flips. One inverting
spare drives D from the old D net, and the other takes every functional load
of Q. A NOR2 gate serves as an inverter with its other input left on its
tie-low net. The next scan input stays on Q, so that every chain keeps its
order and shifts out after reset the values that it shifted out in 1.1. No
load is added to a clock, reset or scan-enable net. Synthesis of the new RTL
(``build/eco/LEVEL/synth.v``) maps bit 0 of each map to a flip-flop that
holds the inverse and bit 3 to one that holds the value, as the changed
layout does, so equivalence matches them register by register.

At the top, ``ack_rdata[4]`` loads ``finish_rdata[4]`` while its load enable
(``_0308_``) is high, and ``finish_rdata`` takes the reply data while
``state[3]`` (WAIT_REPLY) is high and the local read data otherwise. Its D
becomes the old D or (load enable and not ``state[3]`` and ``hit_id``), the
term that synthesis of the new RTL builds for this bit in every state of the
one-hot register. A spare inverter makes ``hit_id`` from its inverse
(``_0517_``), a spare NOR2 makes the first two factors from the inverted load
enable (``_0375_``) and ``state[3]``, and a spare A21O joins them with the old
D (``spare_regs_inv_0``, ``spare_regs_nor2_0`` and ``spare_regs_ao21_0``). A
first form of the term with ``hit_id`` and ``state[1]`` (ISSUE) failed
equivalence, because it differs from the new RTL's logic in states that the
one-hot register never reaches.

A spare input that the change takes leaves its tie net. The tie net keeps its
wires less the branch to that input, which is cut back to the first wire
that the pins staying on the net need (``flow/lib/metal_eco_trim.py``).
Only inputs that end a branch of their tie net are taken, since where the
net's trunk passes over the pin the new net cannot reach it. Every input of
every spare stays driven: a taken input by its new net, and the others by
their tie cells.

The nets whose pins change are then routed alone on Metal2 to Metal4, in a
scratch database read from the edited DEF, in which every other net is
special and its wires and patches are held as special shapes
(``flow/lib/metal_eco_route.py``). Their new wires are copied into the
edited database path by path, and every other wire stays as it was
(``flow/lib/metal_eco_merge.py``). The change adds no cell, repairs nothing,
adds no diode and removes no filler. Metal fill within the fill rules' 1.0 um
of a new wire is taken out and placed again at the nearest place, within
4 um, that keeps 1.2 um to other fill and 1.0 um to other metal, with each
level's own fill rules, so the partition's TopMetal2 stays empty. The change
needs the masks of Metal1 to Metal4 and Via1 to Via3, and the sign-off
configurations hold every other layer frozen.

Antenna diodes
~~~~~~~~~~~~~~

The memories' LEF views give an antenna gate area for every input pin, so the
router's antenna repair sees the gates behind them and no diode is added at
the memories. The partition's abstract gives no antenna figures, so at the
top a diode stands beside every partition input and beside every gate that a
partition output drives.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - fragment buffer read to capture register
     - two cycles: 16.0 - 6.96 - 0.25 - 0.30 leaves 8.5 ns
   * - queue and stats memory read to capture register
     - 5.25 ns plus 5% is 5.51 ns, leaving 8.0 - 5.51 - 0.25 - 0.30 =
       1.94 ns
   * - macro input hold
     - 1.03 ns (data) less about 0.3 ns clock to output, so about 0.75 ns of
       delay cells on a data input
   * - packet-buffer input to the first register
     - 8.0 - 3.2 - 0.25 = 4.55 ns; the read response and the request ready
       pass logic before their first register (integration notes, Port
       budgets)
   * - forwarding-engine input to the first register
     - 8.0 - 4.4 - 0.25 = 3.35 ns; the descriptors pass up to eight logic
       levels of decode before their first register, hold, verify and
       respond are registered at the pins
   * - APB input to the first register
     - 20.0 - 9.0 - 0.6 = 10.4 ns, register at the pins
   * - centre of the south strip to the farthest partition pin (1.4 mm)
     - a whole cycle, register to register, with repeaters
   * - tx_clk pin to GMII pin
     - 1.2 ns insertion, 0.45 ns clock to output, 0.6 ns to the pin, 2.25 ns
       against 4.0 ns
   * - underrun decision
     - CRC-32 over 32 bits is six XOR levels with a buffer (about 2.2 ns),
       then compare, rotate and select (about 1.3 ns)

Setup is met at the slow corner (1.08 V, 125 C) with 5% derate and the
uncertainties of the requirements: 250 ps on core and tx clocks, 600 ps on
apb_clk. Hold is met at the slow and fast corners with 50 ps of uncertainty.

The flow's constraints of both levels hold data nets to 0.75 ns of slew for
the repairs, while sign-off keeps the kit's limit. Left at the kit's limit,
the repairs kept single slow stages on thin paths. A transmitter CRC net
reached 1.5 ns of slew (an ``xor2_1`` driving eight loads), and its path
missed by 0.05 ns under the sized clock tree (run port-14). At the top an
``inv_1`` in a statistics engine's address compare drove 185 fF at 0.95 ns,
and its path ended 0.031 ns inside the period, in a later trial of the
sized trees that has no record of its own.

The read bus carries one 64-bit response a grant, eight bytes, and each port
sends one byte a cycle, so each port needs one grant in eight cycles and the
four ports together half the bus. The statistics engines see a few events a
frame, and a frame lasts at least 84 byte times, so two ports give an engine
well under one event in ten cycles against its one a cycle.

Port partition units
--------------------

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The signals between the units of ``egr_port`` are listed here by the unit that
drives them. All are on ``core_clk`` unless stated. A pulse is high for one
cycle.

.. list-table:: Scheduler and fetch
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``start_express``, ``start_preempt``
     - tx_scheduler, pb_fetch
     - Pulse: a frame of that stream is handed over, registered from the
       queue entry capture (edge 4 of the latency table).
   * - ``frame_addr[15:0]``, ``frame_length[10:0]``, ``frame_class[2:0]``
     - tx_scheduler, pb_fetch
     - The frame, valid with a start pulse.
   * - ``express_free``, ``preempt_free``
     - pb_fetch, tx_scheduler
     - The stream takes a start in this cycle. Low in the cycle of a start of
       that stream and until every read of that frame has been issued once.
   * - ``lane_running``
     - lane_control, tx_scheduler
     - The scheduler starts frames only while it is high.

.. list-table:: Stream path
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``rsp_*``
     - egr_port input register, pb_fetch
     - The response as registered at the partition's pins (edge 8+L).
   * - express words (``express_write``, ``write_data[63:0]``,
       ``write_half``)
     - pb_fetch, express_fifo
     - Eight 64-bit entries. Words of consecutive express frames follow each
       other, each frame from a fresh entry. ``write_half`` marks a last entry
       that holds one 32-bit word.
   * - preemptable words (``preempt_write``, ``write_data[63:0]``,
       ``write_half``)
     - pb_fetch, frag_buffer
     - 64-bit responses split into two 32-bit writes through five 64-bit
       staging entries. The fragment buffer is a circular buffer of 512
       words holding consecutive preemptable frames, the suspended one first.
   * - ``express_release``, ``preempt_release``
     - express_fifo and frag_buffer, pb_fetch
     - Pulse: an entry (two words of credit) is freed, or a word's read from
       the fragment memory has been captured (one word of credit).
   * - frame records (``*_record_valid``, ``*_record_length[10:0]``,
       ``*_record_class[2:0]``, ``*_record_take``)
     - pb_fetch, mm_transmit
     - A two-entry queue per stream of (length, class) in the order of the
       starts. Valid once the frame's first response (express) or second
       response (preemptable) is kept. The take pulse pops it.
   * - ``express_word[31:0]``, ``express_take``, ``preempt_word[31:0]``,
       ``preempt_word_valid``, ``preempt_take``
     - express_fifo and frag_buffer, mm_transmit
     - The next 32-bit word of each stream and the pulse that takes it. An
       express word is valid while ``express_fill`` is not zero.
   * - ``express_fill[4:0]``, ``preempt_fill[9:0]``
     - express_fifo and frag_buffer, mm_transmit
     - 32-bit words buffered and not yet taken, those of the current frame
       first. ``preempt_fill`` counts words written into the fragment memory,
       the read in flight and the two queue registers.
   * - tx words
     - mm_transmit, tx_gearbox
     - ``valid``, ``ready``, ``data[31:0]``, ``en[3:0]``, ``er[3:0]``,
       ``count[2:0]`` (bytes 1 to 4, byte 0 first). Gap bytes are words with
       ``en`` low. Only the last data word of a packet and the abort word have
       fewer than four bytes.
   * - FIFO entries
     - tx_gearbox, tx_async_fifo
     - ``{er, en, txd[7:0]}``, one a cycle, with ``full`` back.
   * - ``lane_flush``
     - lane_control, stream path
     - Level while the lane is stopped: responses due are dropped, buffers,
       transmitter, gearbox and FIFO write side are emptied.
   * - ``tx_rst_n``
     - lane_control, tx domain
     - Asserted asynchronously, released through a ``reset_sync`` on
       ``tx_clk``. The ``reset_sync`` (``u_tx_reset``) is inside
       lane_control.
   * - ``fetch_frames[2:0]``, ``transmit_frames[1:0]``
     - pb_fetch and mm_transmit, lane_control
     - Frames held: records waiting plus starts in the cycle, and the frame on
       the wire plus the suspended frame.
   * - ``config_boundary``
     - mm_transmit, port_regs
     - No packet is being started or sent and no frame is suspended.
   * - ``clock_valid``
     - lane_control, port_regs
     - ``tx_clk_valid`` synchronized to the core clock.

.. list-table:: Control
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``preempt_enable``, ``verify_enable``, ``add_frag_size[1:0]``,
       ``verify_time[15:0]``, ``class_map[23:0]``, ``express_map[7:0]``
     - port_regs, units
     - The register fields of the interface manual.
   * - ``send_verify``, ``send_respond``
     - mm_verify, mm_transmit
     - Level until the matching ``verify_sent`` or ``respond_sent`` pulse.
   * - ``preemption_active``, ``verify_state[2:0]``
     - mm_verify, mm_transmit and port_regs
     -
   * - event pulses
     - every unit, stat_events
     - One pulse a counter of the interface manual's table (frames and bytes
       with their class and length). stat_events keeps a pending count for
       each and sends them to the top one a cycle.

Partition pins, clocks and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``egr_port`` registers every input on the core clock at its pins before any
logic uses it, because the top's registers are a whole cycle away. The
exceptions are ``rd_req_ready`` and ``stat_ready``, which the request register
of ``pb_fetch`` and the record register of ``stat_events`` use directly in
their handshakes, and ``tx_clk_valid``, which ``lane_control`` synchronizes.
Every output is driven by a flip-flop. ``scan_out`` is tied low in the RTL
because the chains are stitched by the flow.

Each clock domain has a ``clock_mux`` at its root (``u_core_clock_mux``,
``u_tx_clock_mux``) that selects ``scan_clk`` while ``test_mode`` is high. The
core reset is released by ``u_core_reset``, a ``reset_sync`` on the core root
clock, which takes ``core_rst_n`` straight from the pin in test mode. The tx
domain's reset is made by ``lane_control``.

Descriptor intake
~~~~~~~~~~~~~~~~~

``desc_intake`` maps the priority of the descriptor in the intake register to
a class by the class map in use and hands a 32-bit entry to ``tc_queues`` in
the same cycle, so the entry is written at edge 2 of the latency table. A
class map value at or above ``TRAFFIC_CLASSES`` selects the highest class.

.. list-table:: Queue entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - packet-buffer word address
   * - ``[26:16]``
     - frame length in bytes
   * - ``[29:27]``
     - class
   * - ``[31:30]``
     - 0

``desc_ready[q]`` is a register. It is high while the class of priority q has
at least 9 free entries and no class map change is in progress, and it is low
while the core domain is in reset. The ready seen at the pins in cycle t is
computed from the class count of cycle t-1, which includes every descriptor
that was at the partition pins up to cycle t-3. The top must deliver a
descriptor to the partition pins at most five cycles after the cycle in which
the ready that granted it left the partition. At most 8 descriptors are then
on their way that the count does not yet show, and a class that shows a ready
never overflows.

A write of ``CLASS_MAP`` that is at the pins in cycle w drives every ready low
in cycles w+2 to w+9. The map in use changes at the end of cycle w+8, so a
descriptor at the pins up to cycle w+7 is queued by the old map and every
later one by the new map. By the five-cycle rule every descriptor granted
before the readies fell is at the pins by cycle w+6, and the first one granted
after they rise arrives after cycle w+9. A further write within the eight
cycles starts them again, and only its value is used.

The register (``class_map`` in ``port_regs``) and the map in use
(``active_map`` in ``desc_intake``) reset to the same value, the reset value
of ``CLASS_MAP`` in the interface manual, each from a constant
``CLASS_MAP_RESET`` of its own module. The two therefore agree after every
core reset, also one that ends a class map change.

Traffic-class queues
~~~~~~~~~~~~~~~~~~~~

``tc_queues`` keeps one circular queue for each class in the queue memory
(``u_queues/u_queue_ram``, a ``sram_2p_256x32``). Class c owns the
``QUEUE_DEPTH`` entries from address c x ``QUEUE_DEPTH`` (32 entries at 8
classes). Each class has a head, a tail and a count in flip-flops. Port A
writes the entry at the tail, and port B reads the entry at the head for the
scheduler. A descriptor for a full class is dropped and leaves the queue
unchanged.

The macro has no handling of a read and a write of one address in the same
cycle. Head and tail of a class are equal only when the class is empty, when
it is not read, or full, when it is not written, so the two ports never
address one entry together.

The counts give ``QUEUE_LEVEL0`` and ``QUEUE_LEVEL1`` and the readies. A
count rises at the edge that writes the entry and falls at the edge that reads
it.

Scheduler
~~~~~~~~~

``tx_scheduler`` reads one queue entry and hands it to ``pb_fetch`` before it
reads the next, because the capture register holds the entry until its start.
A class is eligible when it has an entry waiting, ``lane_running`` is high, no
entry is between its queue read and its start, and the stream of the class is
free. ``EXPRESS_MAP`` selects the stream of each class. The eligible class with
the highest number is read.

Each class counts its frames on the stream path, from the queue read until
the frame's check word or abort word is sent (a frame event or
``abort_event`` of ``mm_transmit`` with ``sent_class``), and keeps the stream
they were read for. During ``lane_flush`` only an entry in the capture
register stays counted. A class whose ``EXPRESS_MAP`` bit names the other
stream is not eligible until its count is zero, so its frames keep descriptor
order across a write.

The start pulse is registered, so it is sent only when the stream was free in
the cycle before it and no miss of that stream was in the response register
in that cycle. A miss makes ``pb_fetch`` busy again without a start, and the
entry then waits in the capture register until the stream is free, as it does
while the lane is stopped. On an idle port the start follows the queue read
directly.

.. list-table:: Scheduler timing
   :header-rows: 1

   * - Edge
     - Action
   * - 2
     - entry written, class count raised
   * - 3
     - class selected, head address and read enable captured by the macro,
       class count lowered
   * - 4
     - entry captured into ``frame_addr``, ``frame_length`` and
       ``frame_class``, with ``start_express`` or ``start_preempt`` when the
       stream is still free

Port registers
~~~~~~~~~~~~~~

``port_regs`` serves the port's registers of the interface manual on the
partition's register bus. ``reg_addr`` is the word index within the port's
0x40 bytes. A read is answered with ``reg_rvalid`` and ``reg_rdata`` exactly
two cycles after ``reg_valid`` is at the pins. A write has no reply. An index
without a register reads 0 and ignores writes.

.. list-table:: Register bus words
   :header-rows: 1

   * - Index
     - Register
   * - 0
     - PORT_CTRL
   * - 1
     - CLASS_MAP
   * - 2
     - EXPRESS_MAP
   * - 3
     - PORT_STATUS
   * - 4
     - QUEUE_LEVEL0
   * - 5
     - QUEUE_LEVEL1

A written ``PORT_CTRL`` value reads back at once but stays pending until the
first cycle in which ``mm_transmit`` shows ``config_boundary``. It is then
copied to ``preempt_enable``, ``verify_enable``, ``add_frag_size`` and
``verify_time``, and ``ctrl_update`` is high for one cycle together with the
new values. A second write before the boundary replaces the pending value.
``EXPRESS_MAP`` is used by the scheduler from the cycle after the write, for a
class with frames still on the other stream once they have left it.
``PORT_STATUS`` bit 5 is the registered ``hold_req`` and bit 6 the
synchronized ``tx_clk_valid`` from ``lane_control``.

``irq[3:0]`` are registered copies of the event pulses lane stopped, lane
restarted, verify succeeded and verify failed, one cycle after the event.

Statistics events
~~~~~~~~~~~~~~~~~

``stat_events`` turns the event pulses of the units into records for the top's
counters. A record is ``stat_counter``, the counter k of the interface
manual's table, and ``stat_amount``, which is the frame length for counters 8
to 15 and 1 for every other counter. The record register transfers in a cycle
in which ``stat_valid`` and ``stat_ready`` are both high, and it is reloaded
in the same cycle, so one record a cycle is sent while ``stat_ready`` stays
high.

A frame sent whole (``express_frame_event`` or ``preempt_frame_event``) loads
a slot with its class and length, which makes two records. Each of counters 16
to 31 has a pending count of its own.

.. list-table:: Pending counts
   :header-rows: 1

   * - Counter
     - Bits
     - Reason
   * - 16 descriptors accepted
     - 9
     - descriptors can arrive every cycle while the queues have room
   * - 26 read misses
     - 9
     - each stream can miss every 4+L cycles
   * - 24 frames discarded
     - 3
     - one lane stop discards up to 7 frames on successive cycles
   * - every other
     - 1
     - at most one event of a kind a packet, or a lane stop

Records are sent in this order of priority: the frame slot's count, its byte
record, counters 25 and 24, counters 17 to 23 and 27 to 31 by number, counter
26 and counter 16. A lane stop therefore waits for at most two records, and
any other single event for at most 24. With ``stat_ready`` high at least one
cycle in two, the worst offered load is 0.4 miss records a cycle (both streams
missing at L = 1) and about 0.1 records a cycle from packets (one packet every
84 cycles with up to five records, and the receive pulses), below the 0.5
records a cycle that the top takes. Descriptor bursts are absorbed by the
9-bit count, whose long-run rate is that of the frames. ``descriptors
accepted`` counts every descriptor that reaches the intake register,
including one dropped for a full class.

Packet-buffer fetch
~~~~~~~~~~~~~~~~~~~

``pb_fetch`` keeps a fetch state for each stream and one request register,
whose outputs are the partition's ``rd_req_*`` pins. A start loads the first
read of the frame into the request register at the next edge when the
register is free, which is edge 5 of the latency table. Each stream has two
frame slots (address, length in 64-bit words, half-used last word), a request
pointer and a response pointer. The request pointer runs ahead of the
response pointer and moves to the other slot at the end of a frame. A start
always takes the slot under the request pointer, which is free: a frame has
at least eight 64-bit words, so once every read of a frame has been issued
with at most eight outstanding, every read of the frame before it has been
answered.

A read is loaded when its stream has a frame to request, fewer than eight
reads outstanding and at least two words of credit. The two streams' reads
are ordered as the interface manual gives (Requests that meet). A preemptable read is not loaded at an edge at which a
preemptable request transfers, so two preemptable requests are never
presented in consecutive cycles. A read counts as outstanding from the edge
that loads it into the request register.

.. list-table:: Credit, in 32-bit words
   :header-rows: 1

   * - Event
     - Express (16 words)
     - Preemptable (512 words)
   * - read loaded
     - -2
     - -2
   * - response dropped, or a miss
     - +2
     - +2
   * - last word of a frame kept as a half word
     - 0
     - +1
   * - ``express_release``, ``preempt_release``
     - +2 (an entry freed)
     - +1 (a word captured from the memory)
   * - ``lane_flush``
     - 16 - 2 x outstanding
     - 512 - 2 x outstanding

A response of a stream is dropped while that stream's discard count is not
zero. A miss that is not dropped sets the discard count to the reads of that
stream still outstanding, moves the request pointer back to the missed word
and raises ``read_miss_event``. No read of that stream is loaded in the cycle
of the miss. Missed words are therefore requested again in order, and a
dropped miss is not counted. During ``lane_flush`` every response is dropped,
the discard count follows the outstanding count, and slots and records are
cleared, so the responses still due after the flush are dropped as well.

Kept words go to ``express_fifo`` or ``frag_buffer`` with ``write_half`` set
for a last word that holds four bytes or fewer. Frame records of
(length, class) wait in a two-entry queue for each stream. An express record
is valid from the cycle in which the first response of its frame is kept, so
the transmitter can start the preamble at edge 9+L. A preemptable record
waits for the second kept response (edge 11+L on an idle port), because
express reads go first and could otherwise delay the frame's next words past
its first data decision, which aborts a frame that is not yet splittable. ``express_free`` and
``preempt_free`` are low in the cycle of a start, while reads of the stream's
latest frame remain to be issued, and while its record queue is full.
``fetch_frames`` is the number of records waiting plus the starts in the
current cycle.

MAC merge transmitter
~~~~~~~~~~~~~~~~~~~~~

``mm_transmit`` builds every packet as a sequence of tx words and hands one
word to the gearbox at a time. Its output register is loaded at a step, in a
cycle in which the register is empty or the gearbox takes the word it holds.
Every word has four bytes except the last data word of a packet, which has 1
to 4, and the abort word, which has one. The check word therefore follows the
last data byte directly and the next preamble follows the 12 gap bytes, at
every frame length, and the gearbox's byte count does the packing. Gap bytes
are carried as words with ``en`` low and are counted in words that the
gearbox has taken, so a stall never shortens a gap. The bits of ``en`` and of
``er`` are equal within a word.

.. list-table:: Words of a packet
   :header-rows: 1

   * - Packet
     - Header (two words)
     - Body
     - End
   * - frame with SFD, first mPacket
     - 7 x 0x55, SFD or SMD-S
     - data words
     - FCS or mCRC, three gap words
   * - continuation
     - 6 x 0x55, SMD-C, fragment count
     - data words
     - FCS or mCRC, three gap words
   * - verify, respond
     - 7 x 0x55, SMD-V or SMD-R
     - 15 zero words
     - mCRC 0x041276F7, three gap words
   * - aborted frame
     - as above
     - data words up to the missing word
     - abort word (``en`` and ``er`` high, ``txd`` 0), three gap words

At a packet boundary the next packet is chosen in this order: respond,
verify, an express frame whose record is valid, the resume of the suspended
frame by the resume rule of the interface manual, and a new preemptable
frame. While preemption is active a hold request holds back resumes and new
preemptable frames, and otherwise it is ignored. On an
idle port the first header word is in the output register at the edge after
the record becomes valid. The bench's latency run measures at most 17 + L
cycles from edge 0 to the first preamble byte in the GMII register for either
stream (16.99 + L at the worst tx clock phase over 80 frames, L from 1 to
24).

The decision for each data word is taken and registered in the step cycle.
In that cycle the running CRC is updated over the word in the output
register over its first ``count`` bytes, the next word's availability and the
fill are compared with the rest of the frame, the fragment length is checked,
and the next word is selected from data, mCRC, FCS or the abort word. The
check word is taken from the CRC as updated over the current word. Express
and preemptable frames have CRC registers of their own, so the CRC of a
suspended frame is kept while an express frame is sent.

A running mPacket ends at a split point for the first of these causes, which
is the one counted: an express frame waiting, verify or respond due, the hold
request, and underrun (the next word missing, or at the last split point the
whole rest not buffered). A frame is split only if it started with SMD-S.
That mode, the minimum fragment and whether the frame is splittable are
latched at the start of each preemptable frame. A frame that runs dry
anywhere else is aborted, and the words of its rest are taken and dropped as
they arrive. The next frame of that stream waits until they are gone.

For the underrun rule a preemptable word counts as buffered only once it is
in one of the fragment buffer's two queue registers. A word written into the
fragment memory at edge w is there for a decision at edge w+4, so a word of a
response at the partition's input register at edge r is never short for a
decision at edge r+6 (first word of the response) or r+7 (second word), one
cycle later for each word ahead of it in the staging. The resume rule and
the last split point compare with ``preempt_fill``, which counts the memory,
the read in flight and the queue registers.

A frame counts as sent, and its frame event is raised, when its check word is
wholly in the tx FIFO, which is the step at which the gearbox takes the first
gap word behind it. Until then the frame is counted in ``transmit_frames``,
together with a suspended frame. ``config_boundary`` is high in the gap words
and while the transmitter is idle without starting a packet, as long as no
frame is suspended. The frame count of SMD-S advances at every SMD-S and is 0
after a core reset or a lane flush, and ``lane_flush`` discards the frame on
the wire and the suspended frame. A flush leaves the packet sequence at the
first of the three gap words, with a packet kind that raises no event, so the
first packet after a restart follows a whole minimum gap in the tx FIFO even
when the stop cut a packet or its gap.

.. list-table:: Events of the transmitter
   :header-rows: 1

   * - Signal
     - Counters
     - When
   * - ``express_frame_event``, ``preempt_frame_event`` with ``sent_class``, ``sent_length``
     - 0 to 15, 17, 18
     - check word wholly in the tx FIFO
   * - ``continuation_event``
     - 19
     - first header word of a continuation
   * - ``express_split_event``, ``hold_split_event``, ``underrun_split_event``
     - 20, 22, 21
     - mCRC word selected at a split point
   * - ``abort_event``
     - 23
     - abort word selected
   * - ``verify_sent``
     - 27
     - mCRC of the verify mPacket wholly in the tx FIFO
   * - ``respond_sent``
     - 28
     - first header word of the respond mPacket

Express FIFO
~~~~~~~~~~~~

``express_fifo`` holds eight 64-bit entries in flip-flops, each behind its own
``clock_gate``, with a half flag that marks an entry holding one word. It is
read as 32-bit words in order, and an entry is freed (``express_release``)
with its last word, so every frame starts in a fresh entry. ``express_fill``
counts the buffered words, which are those of the current frame followed by
those of later frames. The transmitter compares it only with the rest of the
current frame.

Fragment buffer
~~~~~~~~~~~~~~~

``frag_buffer`` holds the preemptable stream in ``u_frag_ram``, a
``sram_2p_512x32`` used as a circular buffer. Five 64-bit staging entries
take the responses, and one 32-bit word a cycle is written from them into the
memory. Five entries hold the words of eight responses that arrive back to
back (nine words at most), so the staging never overflows for every read
that the stream can have outstanding. ``preempt_fill`` counts the words
written into the memory and not yet taken by the transmitter.

A read of the memory starts at an edge at which ``read_enable`` is high. At
the next edge ``read_enable`` is low and the address is unchanged, so the
memory does not start the read again, and at the edge after that the data is
captured into one of two queue registers in front of the transmitter. A read
starts at most every second cycle, only while a queue register is free for
it, and never during ``lane_flush``. A read captured during a flush is
discarded. The path from the memory's data output to the queue registers is
therefore a two-cycle path. The assertions ``read_holds_address``,
``capture_follows_read`` and ``read_is_captured`` in the unit check this
timing, and ``no_write_read_collision`` checks that one address is never
written and read at the same edge. A word's memory location is returned to
the fetch credit (``preempt_release``) only when its read has been captured,
so the location cannot be written again while it is being read.

.. list-table:: Read of the fragment memory
   :header-rows: 1

   * - Edge
     - ``read_enable``
     - ``read_addr``
     - Action
   * - e
     - 1
     - A
     - read starts
   * - e+1
     - 0
     - A
     - address held, read pointer advances after the edge
   * - e+2
     - 0 or 1 (next read)
     - A+1
     - data of A captured

Verification
~~~~~~~~~~~~

``mm_verify`` runs the verify states of the interface manual while
``preempt_enable`` and ``verify_enable`` are both set, and stays DISABLED
otherwise. It enters INITIAL with ``send_verify`` high on enabling, on
``ctrl_update`` and during ``lane_flush``. Each ``verify_sent`` pulse counts an
attempt and starts the wait of ``verify_time`` x 128 cycles (0 taken as 1),
measured from the cycle in which the verify mPacket's mCRC is wholly in the
tx FIFO. A respond pulse in VERIFYING ends the state in SUCCEEDED, also while
a repeated verify is still waiting to be sent. A wait that ends without one
raises ``send_verify`` again, and after the third the state is FAILED. A
respond pulse and the end of the third wait in one cycle count as a success.
A wait ends only in VERIFYING, so a respond in the cycle before a wait's last
cycle leaves no verify due and no failure.

``send_respond`` is set by a verify pulse while ``preempt_enable`` is set, that
is while PREEMPT is in effect, and
cleared by ``respond_sent``, a new pulse winning over the clearing. It is
cleared during ``lane_flush``. ``preemption_active`` is ``preempt_enable``
with either ``verify_enable`` clear or the state SUCCEEDED.

Gearbox
~~~~~~~

``tx_gearbox`` takes a tx word into its word register when it is empty or
when its last byte goes into the FIFO in the same cycle, and then writes one
byte a cycle into the tx FIFO until ``count`` bytes are written. It stalls
while ``fifo_full`` is high. ``tx_ready`` is therefore high in the cycle of
the last byte, so a word of four bytes is taken every four cycles and a
shorter word after its own count.

Transmit FIFO
~~~~~~~~~~~~~

``tx_async_fifo`` holds 16 entries of ``{er, en, txd}``. Each entry is written
on the core clock behind its own ``clock_gate`` and read on the tx clock. The
five-bit write and read pointers cross in Gray code through ``sync_2ff``. The
tx side reads the next entry when one is visible and either a packet is
running (``gmii_tx_en`` high), the entry is a gap byte, or at least three
entries are visible. With nothing to read it drives idle, so gaps are only
ever lengthened. The GMII outputs are registers on the tx clock, reset by
``tx_rst_n``. ``lane_flush`` empties the write side, and ``tx_rst_n`` clears
the read side and its pointer, which the core side sees as zero before the
flush ends.

Lane control
~~~~~~~~~~~~

``lane_control`` holds a three-bit counter on the tx clock whose top bit
toggles every four tx cycles. The counter is reset only by ``core_rst_n``
through its own ``reset_sync`` on the tx clock, never by the lane's tx reset.
``tx_clk_valid`` and the toggling bit are synchronized into the core domain.
The lane is stopped, and ``lane_flush`` is high, from the cycle after
``clock_valid`` is low or the toggling bit has been unchanged for 16 cycles.
It runs again after ``clock_valid`` is high and the bit has changed at least
once since the stop. The lane starts stopped after a core reset, so
``lane_restart_event`` also marks the first start.

The tx reset is ``lane_running`` through ``u_tx_reset``, a ``reset_sync`` on
the tx clock, so it asserts with the stop and is released on the running tx
clock two edges after the restart. In test mode the reset synchronizers take
``core_rst_n`` from the pin.

While ``lane_flush`` is high, every cycle adds ``fetch_frames`` and
``transmit_frames`` to the frames to be counted as discarded, because the
units clear their state at the first flush edge and drop any start that
arrives during the flush. One ``lane_discard_event`` a cycle is sent until the
count is zero. Discarded frames include those whose records were waiting in
``pb_fetch``.

Top units
---------

``egr_top`` holds the shared logic between the pins and the four partitions.
Every input pin is registered before it reaches other logic, and every output
pin is driven by a flip-flop. Each signal to or from a partition runs from a
register in the top to a register in the partition, because the farthest
partition pin is 2.3 mm from the centre of the south strip. ``core_clk`` and
``apb_clk`` each pass through a ``clock_mux`` at the root (``u_core_clock_mux``,
``u_apb_clock_mux``), and the partitions get the muxed core clock. The top's
own registers are reset through ``u_core_reset_sync`` and
``u_apb_reset_sync``. The partitions take ``core_rst_n`` from the pin and
release it themselves.

.. list-table:: Top instances
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_desc_dispatch``
     - ``desc_dispatch``
     - core
     - descriptor steering, ready bits, hold and receive pulses
   * - ``u_pb_arbiter``
     - ``pb_arbiter``
     - core
     - read requests and responses of the packet buffer
   * - ``u_apb_bridge``
     - ``apb_bridge``
     - apb
     - APB3 slave and ``irq``
   * - ``u_top_regs``
     - ``top_regs``
     - core
     - register file and register bus to the partitions
   * - ``u_stats_engine0``, ``u_stats_engine1``
     - ``stats_engine``
     - core
     - counters of ports 0 and 1, and of ports 2 and 3
   * - ``u_stats_ram0``, ``u_stats_ram1``
     - ``sram_2p_256x32``
     - core
     - counter memories
   * - ``u_port0`` to ``u_port3``
     - ``egr_port``
     - core, tx
     - port partitions

Descriptor dispatch
~~~~~~~~~~~~~~~~~~~

A descriptor transfers when ``fe_desc_valid`` is high and the bit of
``fe_desc_ready`` selected by its port and priority is high in the same
cycle. The transfer is decoded from the pins and the ``fe_desc_ready``
register, so a copy of the descriptor register for each port is loaded at
edge 0 of the latency table. The copy of port p loads only on a transfer to
port p. ``fe_desc_ready`` is the registered copy of the four partitions'
``desc_ready``, so a partition's ready bit reaches the pins two cycles after
it changes inside the partition. ``fe_hold_req``, ``fe_verify_rx`` and
``fe_respond_rx`` are registered once at the pins and drive the partitions
from there.

Packet-buffer arbiter
~~~~~~~~~~~~~~~~~~~~~

Each port has one input register. ``rd_req_ready`` is a register that is high
while the input register is empty, so a port can transfer one request every
second cycle. Among the full input registers the arbiter picks one a cycle by
round robin, starting after the last port granted, and loads it into the
``pb_rd_req`` output register. The output register loads when it is empty or
when its request transfers. ``pb_rd_req_ready`` therefore reaches the load
enables of the output register, the round-robin pointer and the input
registers' flags through a few gates, inside the 4.55 ns budget of that
input. The tag is ``{port, express}``.

A preemptable request of port p is not loaded into the output register in a
cycle in which the output register holds a preemptable request of port p,
because that request either stays or transfers in that cycle. Two
preemptable requests of one port are therefore never transferred in
consecutive cycles, whatever the stalls of ``pb_rd_req_ready``. The assertion
``preempt_spacing`` in ``pb_arbiter`` checks this at the pins.

The response pins are registered in four copies, one for each port. Copy p
shows ``rd_rsp_valid`` only for a response whose tag names port p, and loads
its data, stream and miss bit only then. Responses registered at the first 32 clock
edges after the internal core reset is released are dropped, and the output
register first loads at the 33rd edge.

Register access
~~~~~~~~~~~~~~~

``apb_bridge`` registers the APB inputs at the pins and hands each access to
``top_regs`` by a four-phase request and acknowledge. ``req`` rises with the
access fields (``req_write``, ``req_addr``, ``req_wdata``) and falls after
``ack`` has been seen. ``ack`` rises with the reply (``ack_rdata``,
``ack_slverr``) and falls after ``req`` has fallen. Each side receives the
other's handshake signal through a ``sync_2ff``. The fields and the reply have
no reset, so that a reset of the sending side cannot change them while the
other side samples them. The slave decodes nothing on the APB side and needs
no ``apb_penable``, because ``apb_pready`` cannot rise before the third cycle
of an access (two wait states).

.. list-table:: APB side states
   :header-rows: 1

   * - State
     - Action
   * - SYNC
     - Entered at reset and with ``apb_pready``. Ignores the bus for the cycle
       of ``apb_pready`` and the next, and waits until ``ack`` is seen low.
   * - IDLE
     - Takes an access when ``apb_psel`` is seen high. Raises ``req`` if the
       core is out of reset, and otherwise goes to ERROR.
   * - ERROR
     - Ends the access with ``apb_pslverr`` and read data 0.
   * - WAIT_ACK
     - Ends the access with the reply when ``ack`` is seen. Ends it with
       ``apb_pslverr`` and drops ``req`` when the core enters reset.

.. list-table:: Core side states
   :header-rows: 1

   * - State
     - Action
   * - RELEASE
     - Entered at reset and with ``ack``. Waits until ``req`` is seen low, then
       drops ``ack``.
   * - IDLE
     - Captures the fields when ``req`` is seen high.
   * - ISSUE
     - Decodes the address. A top register, an unmapped address or a write of
       a partition register ends here. A partition read sends ``reg_valid``,
       a counter access starts its engine.
   * - WAIT_REPLY
     - Waits for the partition's ``reg_rvalid`` or the engine's reply.

The APB side learns that the core is in reset from ``u_core_up``, a
``reset_sync`` on ``apb_clk`` that ``core_rst_n`` clears at once and that
releases two ``apb_clk`` edges after the pin rises. Its fall is asynchronous,
so the states and ``req`` decide on ``core_ready``, its copy through the
``sync_2ff`` ``u_core_ready_sync``, which the APB reset clears. ``u_core_up``
is low at two edges at least, so ``core_ready`` sees every core reset, and an
access in progress ends with ``apb_pslverr`` however short the reset is.
``core_ready`` rises at the fourth ``apb_clk`` edge after ``core_rst_n`` rises,
or at the fifth where the rise meets an edge. IDLE decides at the second edge
after an access's setup phase starts, on the ``core_ready`` that the edge
before left, so an access whose setup phase starts at one of the first three
edges after the rise may still go to ERROR (interface manual, What each reset
does). Both
handshake synchronizers reset to 1, so that after its own reset each side
waits for a real low from the other. An access that the core side has taken
and whose ``req`` falls before it finishes comes from an APB side that was
reset. It takes effect but is not acknowledged, and the next ``req`` is
taken as a new access.

The register bus fields ``reg_write``, ``reg_addr`` and ``reg_wdata`` and the
counter access fields come from the capture registers in ``top_regs``, which
hold still from the cycle before ``reg_valid`` or the engine start until the
access ends. Each partition has its own ``reg_valid`` register and its own
registered copy of ``reg_rvalid``, ``reg_rdata`` and ``irq``. A partition
answers a read only, so a write ends when ``reg_valid`` is sent. Window
indices 6 to 15 are unmapped and are not sent to the partition.

``IRQ_STATUS`` bit 4p+k is set by ``irq[k]`` of port p and cleared by a write
of 1. A set in the cycle of the clearing write wins. The OR of
``IRQ_STATUS & IRQ_ENABLE`` is registered on the core clock, synchronized to
``apb_clk`` by a ``sync_2ff`` that only the core reset clears, and registered
again for the ``irq`` pin. After an APB reset ``irq`` therefore shows the
status again at the first ``apb_clk`` edge after ``u_apb_reset_sync``
releases.

``ID`` is the constant ``BLOCK_ID`` of ``top_regs``. Bits ``[31:8]`` are
0x4547_01, bits ``[7:4]`` are ``METAL_REVISION`` and bits ``[3:0]`` are
``TRAFFIC_CLASSES``. The metal revision counts the releases that change the
design in metal and vias alone on the base layers of one full-mask release.
It is 0 in release 1.1 and 1 in release 1.2, which keeps release 1.1's base
layers.

Statistics engines
~~~~~~~~~~~~~~~~~~

Each engine keeps the counters of two ports in its memory at address
``{port bit, 2'b00, counter[4:0]}`` and updates one counter a cycle. The
``stat_ready`` of its two ports are registers that are high in alternate
cycles. A record that transfers is registered in the engine and enters the
pipeline below one cycle later.

.. list-table:: Update pipeline
   :header-rows: 1

   * - Stage
     - Action
   * - S1
     - Macro read of the counter. The read is skipped when the operation in
       S3 writes the same address in this cycle.
   * - S2
     - Read data into the capture register.
   * - S3
     - Value selected from the result of the previous operation on the same
       address, else the result of the one before, else the capture
       register. The sum (or the written value) is written to the macro and
       kept in the two forwarding registers.

Counts are 32 bits and wrap. Because the results of the last two operations
are forwarded, updates of one counter in any pair of cycles are all counted.

A counter access from ``top_regs`` takes the S1 slot of a cycle in which no
record is waiting. If a record is waiting, the next ready turn is withheld
once, so the access waits at most two cycles, and the port that lost the turn
sees ``stat_ready`` low for three cycles. A read returns the value before any
later record, and a write replaces it. An access and a record of the same
counter are therefore ordered by their slots.

After the core reset the engine clears its memory, one address in each cycle
in which S3 does not write, so the clear takes 256 cycles plus one for each
counter update made meanwhile. Records are counted during the clear. A
counter that an update has written is marked and skipped by the clear, and
one that is neither marked nor cleared yet is read as 0. One ready turn in
every eight cycles is withheld during the clear, so it ends within 2,048
cycles even when both ports send a record at every turn. A counter access
waits until the clear has ended.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

The top's own core_clk banks that load seldom sit behind ``clock_gate``
instances in their units. Each gate's enable is the bank's whole load
condition, and the bank's registers take the gated clock with no enable
multiplexer of their own. The test pin of every gate is on ``scan_en``, so
every gate is open in shift. None of these enables has a synchronous clear or
a reset-state load. ``touched`` is reset asynchronously, which acts without
the clock. A bank that serves the four ports has a gate for each port, since
each copy loads only for its own port. Each top gate is given a delay line
of its own in the layout, balanced to the ungated registers (Clock trees).

.. list-table:: Gated banks of the top
   :header-rows: 1
   :widths: 18 30 9 43

   * - Unit
     - Bank
     - Flip-flops
     - Enable
   * - ``u_pb_arbiter``
     - ``port_rsp_data[p]``, ``port_rsp_express[p]``, ``port_rsp_miss[p]``,
       a gate for each port
     - 4 x 66
     - a response whose tag names port p
   * - ``u_pb_arbiter``
     - ``held_addr[p]``, ``held_express[p]``, a gate for each port
     - 4 x 17
     - a request of port p transfers into its input register
   * - ``u_desc_dispatch``
     - ``desc_addr[p]``, ``desc_length[p]``, ``desc_priority[p]``, a gate
       for each port
     - 4 x 30
     - a descriptor transfers to port p
   * - ``u_stats_engine0``, ``u_stats_engine1``
     - ``touched``
     - 2 x 64
     - S3 writes a counter that is not marked yet
   * - ``u_stats_engine0``, ``u_stats_engine1``
     - ``apb_write``, ``apb_addr``, ``apb_wdata``
     - 2 x 39
     - a counter access starts
   * - ``u_stats_engine0``, ``u_stats_engine1``
     - ``access_rdata``
     - 2 x 32
     - a counter access is in S3
   * - ``u_top_regs``
     - ``rdata_q``
     - 128
     - a port's read reply is valid
   * - ``u_top_regs``
     - ``cmd_write``, ``cmd_addr``, ``cmd_wdata``
     - 43
     - a request is seen in IDLE
   * - ``u_top_regs``
     - ``ack_rdata``, ``ack_slverr``
     - 33
     - an access finishes

The 21 gates hold 926 flip-flops. Two enables are new. In release 1.3
``rdata_q`` loaded in every cycle. It now loads only when a port's reply is
valid, and it is read only while that port's ``rvalid_q`` is set, which is
in the cycle after the load, so the returned data is unchanged. ``touched``
was rewritten with the same value at every write of a marked counter, and it
now loads only at the first write of each counter, which leaves its next
state as it was. The gating table of run top-17 (release 1.3 record, Register
banks on ungated clocks) puts the saving of these banks at 4.68 mW before
the delay lines, which at 35 to 70 uW for a line of 5 to 10 stages take
0.74 to 1.47 mW of it.

``make gate-proofs-top`` proves each gated unit against release 1.3's RTL.
Every gate is replaced by a formal model of the cell, a latch open while the
clock is low and ANDed with the clock. The registers and outputs of
``pb_arbiter``, ``desc_dispatch`` and ``stats_engine`` are matched by name
and proved equal by induction, and so are those of ``top_regs`` but
``rdata_q``, the read data selected from it and ``ack_rdata``. The outputs of
``top_regs`` are proved equal to release 1.3's on a miter of both versions
from reset, with ``rdata_q`` free at the start of each copy.
``make gate-proofs-top-bad`` damages one enable of each unit and expects each
proof to fail, among them ``rdata_q`` loaded with the request, a cycle
ahead of the reply.

.. list-table:: Banks of the gating table left ungated
   :header-rows: 1
   :widths: 18 30 9 43

   * - Unit
     - Bank
     - Flip-flops
     - Reason
   * - ``u_stats_engine0``, ``u_stats_engine1``
     - ``in_counter[p]``, ``in_amount[p]``
     - 4 x 16
     - Each port's pair would need a gate of its own and saves about 0.08 mW,
       about what its delay line costs.
   * - ``u_top_regs``
     - ``irq_enable``
     - 16
     - It saves 0.08 mW, about what a delay line costs.
   * - ``u_apb_bridge``
     - ``apb_prdata``, ``req_wdata``, ``req_addr``
     - 74
     - They are on the 50 MHz apb_clk and save 0.07 mW or less a bank, so a
       gate and its delay line would gain too little.
   * - ``u_pb_arbiter``
     - ``pb_rd_req_addr``
     - 16
     - It loads at about a quarter of the cycles and saves 0.06 mW.
   * - ``u_stats_engine0``, ``u_stats_engine1``, ``u_pb_arbiter``
     - ``clear_count``, ``held``
     - 2 x 9, 4
     - too small for a gate

Banks without an enable in release 1.3 other than ``rdata_q``, such as the
``fe_desc_ready`` register and the update pipeline of each statistics
engine, load in every cycle and stay on the ungated clock. No gate is placed
on a synchronizer, a reset synchronizer or a reset path.

Verification
------------

The interface manual and the reference model (``model/egr_model.py``) come
first. The model turns descriptors, frame data, hold and express timing and
data availability into the expected GMII byte stream of a port, and has a
receiver that reassembles mPackets. Two Murphi models, run by ``make model``,
check the link protocol and the transmitter's pipeline (Protocol models).

The top-level testbench is self-checking, written from the interface manual,
and reassembles mPackets as a receiver would. Its runs are listed in the
verification plan together with the review findings that each covers.
