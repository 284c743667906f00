Limestone-EGR interface
=======================

Limestone-EGR is the egress of a four-port TSN switch. It accepts frame
descriptors from the forwarding engine, reads each frame cut-through from the
shared packet buffer, and sends it on one of four GMII ports with IEEE 802.3br
frame preemption. This manual gives what is seen at the pins of ``egr_top`` and
in its registers, fully enough to build a testbench from it. The internal
structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 125 MHz. Clocks the descriptor, packet-buffer and statistics logic.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Resets the core domain and the four tx domains.
   * - ``tx_clk0`` to ``tx_clk3``
     - in
     - 125 MHz ±100 ppm from each lane's transmit PLL. May stop at any phase.
   * - ``tx_clk_valid0`` to ``tx_clk_valid3``
     - in
     - High while the lane's tx clock is stable. Asynchronous.
   * - ``apb_clk``
     - in
     - 50 MHz. Clocks the APB slave and ``irq``.
   * - ``apb_rst_n``
     - in
     - Asynchronous, active low. Resets the APB side only.
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - Scan shift. ``test_mode`` and ``scan_en`` are 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains. Chains 2p and 2p+1 run through port p.

All clocks are asynchronous to each other. Each reset asserts asynchronously
and is released inside the block synchronously to each clock that it resets.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What sets it
   * - ``core_rst_n``
     - 4 core_clk cycles (32 ns)
     - Every flip-flop that it resets is cleared at once by the asynchronous
       assertion. The four cycles cover the two-stage release synchronizers of
       the top and the ports and the kit's minimum reset pulse width, with the
       reset tree's insertion delay.
   * - ``apb_rst_n``
     - 4 apb_clk cycles (80 ns)
     - Same reasons, for the APB side.

There is no minimum for the tx domains, whose reset is made inside the block.
Resets may be asserted and released in any order and at any time relative to
each other and to the clocks.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone
   Clears the descriptor queues, the packet-buffer read state, the transmitters,
   the register file and the interrupt status. The tx domains are reset with
   the core domain, so every GMII output goes to idle (``tx_en`` and ``tx_er``
   low, ``txd`` zero) at once. A frame on the wire is cut short without
   ``tx_er``. All ``fe_desc_ready`` bits go low at once and stay low until the
   queues are ready. ``pb_rd_req_valid`` goes low at once. For 32 core cycles
   after the internal core reset ends the block issues no read and drops every
   read response, so that responses to reads issued before the reset (a
   packet-buffer latency of up to 24 cycles) are never taken as new data. The
   statistics memories are then cleared, which takes 256 core cycles. An APB
   access to the core domain while it is in reset ends with ``apb_pslverr`` and
   has no effect. An access whose setup phase starts at one of the first three
   apb_clk edges after ``core_rst_n`` rises may also end that way. A counter
   read during the clearing waits until it is done.
   Counters and registers read their reset values afterwards. The APB side is
   not reset. ``fe_hold_req``, ``fe_verify_rx`` and ``fe_respond_rx`` may be
   ignored in the first three core_clk cycles after ``core_rst_n`` rises.

``apb_rst_n`` alone
   Returns the APB slave to idle. ``apb_pready``, ``apb_pslverr`` and ``irq`` go
   low. ``irq`` shows the interrupt status again from the third apb_clk edge
   after ``apb_rst_n`` rises. An access in progress is abandoned: a write
   that had already been passed to the core domain takes effect, and a read's
   data is lost. The core side finishes any access that it had started and then
   waits for the APB side to be idle, so no access is repeated or made up. An
   access that starts while the APB side is still in reset is held with
   ``apb_pready`` low until the reset ends and is then performed. Core-domain
   state, counters and traffic are not affected.

tx domain of port N alone
   There is no tx reset pin. The block resets a port's tx domain itself when its
   lane stops (see Lane restart) and releases it synchronously to the restarted
   ``tx_clkN``. Only that port's GMII outputs and the frame in progress are
   affected.

Packet-buffer read interface
----------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``pb_rd_req_valid``
     - out
     - A read request is presented.
   * - ``pb_rd_req_ready``
     - in
     - The packet buffer takes the request in this cycle.
   * - ``pb_rd_req_addr[15:0]``
     - out
     - Address of a 64-bit word of the packet buffer.
   * - ``pb_rd_req_tag[2:0]``
     - out
     - ``[2:1]`` port, ``[0]`` stream: 1 express, 0 preemptable.
   * - ``pb_rd_rsp_valid``
     - in
     - A response is presented. Responses have no ready.
   * - ``pb_rd_rsp_tag[2:0]``
     - in
     - The tag of the request that it answers.
   * - ``pb_rd_rsp_data[63:0]``
     - in
     - Eight bytes. Byte k of the word is ``data[8k+7:8k]`` and is sent k-th.
   * - ``pb_rd_rsp_miss``
     - in
     - The word has not been written yet. The response carries no data.

A request transfers in a cycle in which ``pb_rd_req_valid`` and
``pb_rd_req_ready`` are both high. Once ``pb_rd_req_valid`` is high it stays
high, with address and tag unchanged, until the request transfers or a core
reset drops it. The packet buffer answers every transferred request exactly
once, in request order, a fixed latency L of 1 to 24 cycles later. L counts
core_clk edges from the one at which a request transfers to the one at which
the block samples its response. Responses of different ports and streams
may follow each other in any cycle.

Two preemptable requests of one port never transfer in consecutive cycles, so
their responses are at least two cycles apart. Express requests of one port
may transfer in every cycle. A port has at most eight requests of each stream
outstanding.

Miss and retry
~~~~~~~~~~~~~~

A frame is read cut-through, so a word may be requested before the ingress
port has written it. The packet buffer then answers with ``pb_rd_rsp_miss``.
The port discards every later response of the same port and stream that is
still due, and requests again in order from the missed word. Each miss is
counted. A frame therefore never has two words out of order, whatever the
timing of misses and of ``pb_rd_req_ready``.

Descriptor interface
--------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``fe_desc_valid``
     - in
     - A descriptor is presented.
   * - ``fe_desc_data[63:0]``
     - in
     - The descriptor (table below).
   * - ``fe_desc_ready[31:0]``
     - out
     - Bit 8p+q: port p takes a descriptor of priority q.
   * - ``fe_hold_req[3:0]``
     - in
     - Bit p: the scheduler's hold request for port p (level).
   * - ``fe_verify_rx[3:0]``
     - in
     - Bit p: a verify mPacket was received on port p (one-cycle pulse).
   * - ``fe_respond_rx[3:0]``
     - in
     - Bit p: a respond mPacket was received on port p (one-cycle pulse).

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[15:0]``
     - address
     - Packet-buffer word address of the frame's first byte. A frame's word
       addresses wrap from 0xFFFF to 0.
   * - ``[26:16]``
     - length
     - Frame length in bytes without FCS, 60 to 1518.
   * - ``[29:27]``
     - priority
     - 0 to 7.
   * - ``[31:30]``
     - port
     - Egress port.
   * - ``[63:32]``
     - reserved
     - Ignored.

A descriptor transfers in a cycle in which ``fe_desc_valid`` is high and the
ready bit of its port and priority is high. A full class of one port never
blocks another class or another port. A port shows a priority ready while the
class that the priority maps to has at least 9 free entries, so the
descriptors in flight always fit. Frames of one port and class are sent in
descriptor order. The transmitter appends the FCS.

Each port maps the priority to one of ``TRAFFIC_CLASSES`` classes (8 in this
build) by its ``CLASS_MAP`` register, and each class to express or
preemptable by ``EXPRESS_MAP``. Among the classes that have a frame waiting and
whose stream is free, the highest class number goes first. Express and
preemptable frames are fetched independently. After a write of
``EXPRESS_MAP`` a class is taken for its new stream only once none of its
frames is left on the other stream (queued for fetch, buffered, on the wire or
suspended), so its frames keep descriptor order. Until then lower classes of
the new stream may go ahead of it, and a hold that keeps its earlier frames
waiting also keeps back its frames made express.

``fe_hold_req``, ``fe_verify_rx`` and ``fe_respond_rx`` are sampled on
core_clk. While preemption is active, a hold request stops preemptable
transmission at the next point where the running mPacket may end and keeps it
stopped until the request falls (Preemption). Express frames are sent during a
hold.

GMII
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``gmiiN_txd[7:0]``
     - out
     - Transmit data, on ``tx_clkN``.
   * - ``gmiiN_tx_en``
     - out
     - Transmit enable.
   * - ``gmiiN_tx_er``
     - out
     - Transmit error. High with ``tx_en`` for one byte when a frame is aborted.

The outputs change 0.4 to 4.0 ns after the rising edge of ``tx_clkN`` at its
pin. Outside a packet ``tx_en`` and ``tx_er`` are low and ``txd`` is 0x00.
One byte is sent each tx_clk cycle while a packet runs, so ``tx_en`` never
falls inside a packet. Between two packets ``tx_en`` is low for at least 12
cycles.

Packet formats
~~~~~~~~~~~~~~

Every packet starts with preamble bytes 0x55 and ends with a 4-byte check
word, least significant byte first. The FCS is the Ethernet CRC-32 (reflected
polynomial 0xEDB88320, preset to all ones, sent inverted) over the frame's
bytes. The mCRC of a non-final mPacket is the FCS value of every byte of the
frame sent so far, in all its mPackets, XOR 0x0000FFFF, so its first two bytes
on the wire are the inverse of the FCS's.

.. list-table::
   :header-rows: 1

   * - Packet
     - Start
     - Body
     - End
   * - express frame, or any frame while preemption is not active
     - 7 x 0x55, SFD 0xD5
     - frame bytes
     - FCS
   * - first mPacket of a preemptable frame
     - 7 x 0x55, SMD-S
     - frame bytes
     - mCRC if more follows, else FCS
   * - continuation mPacket
     - 6 x 0x55, SMD-C, fragment count
     - frame bytes
     - mCRC if more follows, else FCS
   * - verify
     - 7 x 0x55, SMD-V 0x07
     - 60 x 0x00
     - mCRC
   * - respond
     - 7 x 0x55, SMD-R 0x19
     - 60 x 0x00
     - mCRC

.. list-table:: SMD and fragment count codes
   :header-rows: 1

   * - Count
     - SMD-S
     - SMD-C
     - Fragment count
   * - 0
     - 0xE6
     - 0x61
     - 0xE6
   * - 1
     - 0x4C
     - 0x52
     - 0x4C
   * - 2
     - 0x7F
     - 0x9E
     - 0x7F
   * - 3
     - 0xB3
     - 0x2A
     - 0xB3

The frame count of SMD-S and SMD-C advances by one, modulo 4, with each
preemptable frame that starts with SMD-S, and is 0 for the first one after a
core reset or a lane restart. Each continuation of a frame carries its frame's
count. The fragment count is 0 in the first continuation of a frame and
advances by one, modulo 4, with each further continuation.

An aborted frame ends with one byte in which ``tx_en`` and ``tx_er`` are both
high and ``txd`` is 0x00, in place of its next byte. No check word follows.
The rest of the frame is discarded.

Preemption
~~~~~~~~~~

Preemption is active on a port while ``PORT_CTRL.PREEMPT`` is set and
verification has succeeded or is disabled (``PORT_CTRL.VERIFY`` clear). While
it is not active every frame is sent whole with SFD, express frames wait for
the frame on the wire to end, and a frame that runs dry is aborted.

The minimum fragment is MF = 64 x (1 + ``PORT_CTRL.ADD_FRAG_SIZE``) bytes of
frame data in one mPacket, the check word not counted. A preemptable frame is
splittable when its length is at least MF + 64 bytes. A running mPacket of a
splittable frame may end at a split point: a frame byte offset that is a
multiple of 4, at which the mPacket has carried at least MF bytes and at
least 64 bytes of the frame are still to be sent.

The running mPacket ends at the first split point at which any of these
holds, and otherwise at the end of the frame:

- an express frame is waiting (its first word has arrived), or verify or
  respond is due,
- the port's hold request is high,
- the next four bytes are not buffered (underrun), or this is the last split
  point and the whole rest of the frame is not buffered.

Each end at a split point is counted by its cause. A frame that runs dry
anywhere else is aborted: an express frame, a frame that is not splittable,
an mPacket that has not yet carried MF bytes, and an mPacket past its last
split point.

A suspended frame resumes with a continuation when no express frame is
waiting, the hold request is low, and either the whole rest of the frame is
buffered or at least MF bytes are buffered and at least MF + 64 bytes are
still to be sent. A resumed mPacket therefore always reaches its minimum
fragment.

A frame is sent in the mode in which it started: a frame that started with
SFD is never split, even if preemption becomes active while it runs. A frame
is waiting once its first four bytes are buffered. Between packets
the next packet is chosen in this order: respond, verify, an express frame, the
continuation of a suspended frame, a new preemptable frame. When several
causes hold at one split point the mPacket is counted once, under express,
verify or respond ahead of hold, and hold ahead of underrun. A hold request is
ignored while preemption is not active. While preemption is active it also
keeps a new preemptable frame from starting.

A splittable frame whose data arrives no faster than line rate, and whose
first mPacket starts less than 64 bytes behind its ingress, never has its
whole rest buffered at the last split point, so its first mPacket ends there
and the rest follows as a continuation once it has arrived. Cut-through
preemptable frames therefore cost one gap and one continuation header each
while preemption is active.

Gaps and line rate
~~~~~~~~~~~~~~~~~~

Each port sends at line rate when frames are waiting. The next packet's
preamble follows the minimum gap of 12 byte times directly, and the check
word follows the last data byte directly, for every frame length. The 12 gap
bytes pass through the tx FIFO like data bytes, so a gap is never shortened,
whatever the tx_clk offset. The tx side waits before a packet until three of
its bytes are in the FIFO and lengthens only gaps. When tx_clk is slower than
core_clk the transmitter stalls instead. Line rate is the share of tx_clk
cycles, while a frame of the port waits, that carry a packet byte or one of
the first 12 bytes of a gap.

With an idle port and no contention on the read bus, the first preamble byte
of an accepted descriptor appears at the port's GMII register within 18
core_clk cycles, plus the packet buffer's latency L.

Verify and respond
~~~~~~~~~~~~~~~~~~

With ``PORT_CTRL.PREEMPT`` and ``PORT_CTRL.VERIFY`` set, the port sends a
verify mPacket and waits ``VERIFY_TIME`` x 128 core cycles for a pulse on its
``fe_respond_rx`` bit. The wait starts when the verify mPacket's mCRC is
wholly in the tx FIFO. It tries three times in all. A respond pulse within
the wait sets the state to SUCCEEDED and preemption becomes active. After the
third wait without one the state is FAILED and preemption stays off until
``PORT_CTRL`` is written or the lane restarts. A pulse on ``fe_verify_rx``
while ``PREEMPT`` is in effect makes the port send one respond mPacket.
Verify and respond mPackets are sent between packets, ahead of waiting
frames, and may end a running preemptable mPacket at a split point. A
respond that is due while another is still waiting is sent once. A pending
respond is cleared when its mPacket starts, so a verify pulse during it makes
another. A respond pulse at any time in VERIFYING sets SUCCEEDED and cancels a verify still due; in
other states it is only counted. Verify pulses while
``PREEMPT`` is not in effect are counted and answer nothing. A written
``PORT_CTRL`` takes effect at a packet boundary (APB registers).

.. list-table:: Verify states (``PORT_STATUS.VERIFY_STATE``)
   :header-rows: 1

   * - Code
     - State
   * - 0
     - DISABLED: verify is off, preemption follows ``PORT_CTRL.PREEMPT``
   * - 1
     - INITIAL: waiting to send the first verify
   * - 2
     - VERIFYING
   * - 3
     - SUCCEEDED
   * - 4
     - FAILED

Lane restart
~~~~~~~~~~~~

A port takes its lane as stopped when ``tx_clk_validN`` falls, or when a bit
of its tx domain that toggles every four tx_clk cycles has not changed for 16
core cycles. It then resets its tx domain asynchronously, discards every frame
that the queues have already handed to its stream path and that has not been
sent (the frame in progress, a suspended preemptable frame and up to two
frames a stream fetched ahead), counts each discarded frame once, and drops the read responses still
due. Frames still in the queues are kept. The frame count returns to 0. The GMII outputs are idle from then
on. Other ports and the core domain are not affected, and descriptors of the
stopped port are still accepted while its queues have room.

A frame counts as sent once its check word is in the tx FIFO, so a lane stop
within the FIFO's 16 bytes of a frame's end cuts that frame on the wire and
counts it as sent. The lane is taken as stopped after a core reset until its
clock is seen to run, so IRQ_STATUS shows a restart at the first start too.
A core reset counts no lane stop and sets no stop bit.

The port restarts when ``tx_clk_validN`` is high and the toggling bit has been
seen to change again. It releases the tx reset synchronously to the running
tx clock, starts verification again if it is enabled, and sends its next
frame within 2 us of ``tx_clk_validN`` rising, or of ``tx_clkN`` running again
when clock-valid stayed high. A packet cut by the stop is followed by at least
the minimum gap of 12 idle cycles. The toggling bit is not
reset by the lane's own tx reset.

APB registers
-------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 control.
   * - ``apb_paddr[11:0]``
     - in
     - Byte address. Bits ``[1:0]`` are ignored.
   * - ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - in, out
     - Write and read data.
   * - ``apb_pready``
     - out
     - Ends the access phase. Every access takes at least two wait states.
   * - ``apb_pslverr``
     - out
     - With ``apb_pready``: the access had no effect.
   * - ``irq``
     - out
     - High while any enabled interrupt status bit is set. On apb_clk.

An access to an unmapped address, or to the core domain while it is in reset,
ends with ``apb_pslverr``, has no effect and reads 0. A write to a read-only
register ends without ``apb_pslverr`` and has no effect. Reserved bits read 0
and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4547_0118
     - Block identifier. Bits ``[3:0]`` give ``TRAFFIC_CLASSES`` (8 here) and
       bits ``[7:4]`` the metal revision.
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - Bit 4p+k for port p: k = 0 lane stopped, 1 lane restarted, 2 verify
       succeeded, 3 verify failed.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - Enables for IRQ_STATUS.
   * - 0x100 + 0x40p
     - PORT_CTRL
     - RW
     - 0
     - ``[0]`` PREEMPT, ``[1]`` VERIFY, ``[3:2]`` ADD_FRAG_SIZE,
       ``[31:16]`` VERIFY_TIME (0 is taken as 1).
   * - 0x104 + 0x40p
     - CLASS_MAP
     - RW
     - 0x00FA_C681
     - ``[3q+2:3q]``: class of priority q. The reset value maps priority 0 to
       class 1, priority 1 to class 0 and every other priority q to class q.
   * - 0x108 + 0x40p
     - EXPRESS_MAP
     - RW
     - 0
     - ``[c]``: class c is express, for c below ``TRAFFIC_CLASSES``. Higher
       bits are reserved.
   * - 0x10C + 0x40p
     - PORT_STATUS
     - RO
     - 
     - ``[2:0]`` VERIFY_STATE, ``[3]`` preemption active, ``[4]`` lane
       running, ``[5]`` hold request, ``[6]`` tx_clk_valid.
   * - 0x110 + 0x40p
     - QUEUE_LEVEL0
     - RO
     - 0
     - ``[8c+7:8c]``: entries waiting in class c, c = 0 to 3.
   * - 0x114 + 0x40p
     - QUEUE_LEVEL1
     - RO
     - 0
     - The same for classes 4 to 7.
   * - 0x800 + 0x80p + 4k
     - COUNTER
     - RW
     - 0
     - Counter k of port p (table below). A write sets the counter.

The reset value of ``CLASS_MAP`` is the recommended priority to traffic class
mapping of IEEE 802.1Q for eight classes, in which background traffic
(priority 1) ranks below best effort (priority 0). A port that is never
configured therefore sends a waiting priority 0 frame ahead of a priority 1
frame. A class map value at or above ``TRAFFIC_CLASSES`` selects the highest
class. A write of ``PORT_CTRL`` takes effect at the next packet boundary at
which no preemptable frame of that port is suspended and the lane runs. A write of ``PORT_CTRL`` that
sets PREEMPT and VERIFY starts verification again.

The register map gives release 1.2. Release 1.1 differs in two values alone,
and software tells the two apart by the metal revision in ``ID``.

.. list-table:: Values of release 1.1
   :header-rows: 1

   * - Register
     - Release 1.1
     - Meaning
   * - ID
     - 0x4547_0108
     - Metal revision 0.
   * - CLASS_MAP reset
     - 0x00FA_C688
     - Priority q to class q, so an unconfigured port sends a waiting
       priority 1 frame ahead of a priority 0 frame.

.. list-table:: Counters (32 bits, wrapping)
   :header-rows: 1

   * - k
     - Counts
   * - 0 to 7
     - frames of class k sent whole
   * - 8 to 15
     - frame bytes (FCS excluded) of class k - 8 sent whole
   * - 16
     - descriptors accepted
   * - 17
     - express frames sent
   * - 18
     - preemptable frames sent
   * - 19
     - continuation mPackets sent
   * - 20
     - mPackets ended for an express frame, verify or respond
   * - 21
     - mPackets ended on underrun
   * - 22
     - mPackets ended on hold
   * - 23
     - frames aborted with ``tx_er``
   * - 24
     - frames discarded on a lane stop
   * - 25
     - lane stops
   * - 26
     - read misses
   * - 27
     - verify mPackets sent, counted when the mCRC is in the tx FIFO
   * - 28
     - respond mPackets started
   * - 29
     - verify pulses received
   * - 30
     - respond pulses received
   * - 31
     - verification failures

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB read of a counter that an event updates at the same time
     - The order is free. The read returns the count either before or after
       that event, never a partial value, and the event is never lost.
   * - Two updates of one counter in successive cycles
     - Both are counted.
   * - APB write of a counter that an event updates at the same time
     - The order is free: the counter ends at the written value or at the
       written value plus the event.
   * - APB write of ``CLASS_MAP`` while descriptors of that priority arrive
     - The port drops every ``fe_desc_ready`` bit for 8 core cycles. A
       descriptor that transferred before the write is queued by the old map,
       one that transfers after the readies rise again by the new map. None is
       lost.
   * - APB write of ``IRQ_STATUS`` clearing a bit that an event sets in the
       same cycle
     - The bit stays set.
   * - Express and preemptable reads of one port
     - The port presents one read at a time, and the express read goes
       first. The preemptable read goes first instead while its stream has
       fewer than 16 words buffered or on order and is not retrying after a
       miss, and either the express stream is retrying or reading the rest of
       an aborted frame, or no express frame is on the wire, the preemptable
       stream is not reading the rest of an aborted frame, and its frame is
       on the wire or older than the express frame.
   * - Descriptor write and scheduler read of one class
     - Both happen. A descriptor written into an empty class can be scheduled
       one cycle after it is written.
   * - Descriptor for a class that is full
     - Cannot happen while the forwarding engine keeps to the ready bits.
       Such a descriptor is dropped.
   * - ``core_rst_n`` against an APB access
     - The access ends with ``apb_pslverr``. Core registers are at their reset
       values afterwards.
   * - ``apb_rst_n`` against an APB access
     - See What each reset does.
   * - ``core_rst_n`` against a descriptor, read or frame
     - The descriptor is not taken, the read is not presented again, the frame
       on the wire is cut short.
   * - Lane stop against a frame
     - See Lane restart. Other ports are not affected.
