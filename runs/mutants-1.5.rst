Surviving mutants of release 1.5
================================

Sign-off's mutant draw on release 1.5 left four survivors in the partition
(4, 16, 18 and 105) and five at the top (13, 15, 29, 91 and 98), within both
levels' bars. The top's survivors sit in port logic, so they are answered on
the same units. 91 is answered by ``make mutant-proofs`` since release 1.4.
The other eight now have a proof or a case of their own. Each target also has a bad case, and CI runs them all. The RTL,
the bench and the layouts are those of release 1.5.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
     - Answer
   * - port 4
     - reset pin of ``u_scheduler.start_express`` tied inactive
     - no output changes
     - miter of ``tx_scheduler`` and ``pb_fetch`` against the mutant (abc
       pdr), and the transmitter's record take proved apart
   * - port 16
     - reset pin of ``u_tx_fifo.u_write_sync.stage1`` tied inactive
     - the first byte leaves one tx edge early after a short clock stop
     - write-sync case of ``lane_control`` and the tx FIFO, five tx resets
   * - port 18
     - fragment memory's write port on the falling edge
     - no output changes in zero-delay simulation
     - fill and read-window proof of ``frag_buffer`` with ``pb_fetch``, and
       the falling-edge write beside the kit's memory model
   * - port 105
     - a preemptable-frame event and its take in one cycle lose a count
     - no output changes for frame events 64 cycles apart
     - statistics turns of the engine, and ``stat_events`` with
       ``lane_control`` against its mutant
   * - top 13
     - ``map_switch`` of ``desc_intake`` stuck at 0
     - a written CLASS_MAP never takes effect
     - map case of the port's front end, eight scenarios
   * - top 98
     - reset term of the map gate's enable inverted
     - descriptors granted before the readies fell are queued by the new map
     - the same map case
   * - top 15
     - bit 1 of the verify prescaler inverted
     - no output changes
     - miter of ``mm_verify`` and its mutant (smtbmc z3)
   * - top 29
     - the express slot clear of ``pb_fetch`` stuck at 1
     - no output changes for frames of 60 bytes or more
     - miter of ``pb_fetch`` and its mutant (k-induction), a cover of the
       early clear, and 60-byte frames in simulation

Mutants 13 and 98 change the class under which descriptors are queued.
Under mutant 13 the map in use stays at its reset value after every CLASS_MAP
write, so the readies follow the room of the wrong classes and each later
descriptor is queued by the reset map. Under mutant 98 the map gate opens in
every cycle out of reset, so the map in use takes a written value five cycles
before the design's switch. The readies still fall in the same cycles, but a
descriptor granted by the last high ready is queued by the new map where the
specification keeps the old one. A core reset shows neither, since the map
register has an asynchronous reset and its reset value is CLASS_MAP's. The
map case runs the port's reset synchronizer, pin registers, ``port_regs``,
``desc_intake`` and ``tc_queues`` under Icarus, which leaves the concurrent
assertions ``map_switches`` and ``map_holds`` out, as sign-off leaves them
out of its mutants. It checks every queued class, ``fe_desc_ready`` in every
cycle and the QUEUE_LEVEL reads, and each mutant fails 3 of its 8 scenarios.
A CLASS_MAP write that reaches ``port_regs`` one cycle after the port's core
reset is released is lost there, because its input register is still in
reset, so the case writes one cycle later. At the block a write cannot come
that early. The bridge passes an access on only once ``core_ready`` has
risen, at least four apb_clk edges (ten core cycles) after ``core_rst_n``
rises, while the port's own reset synchronizer releases two core_clk edges
after the pin. This is reasoned from the specification's Register access and
was not simulated. Why the bench lets mutant 13 pass was not traced.

Of the partition's survivors, mutant 16 is the only one that shows. Sign-off ties the reset pin off, so
the first synchronizer stage goes on sampling the write pointer while the tx
domain is in reset. The pointer is held at zero by the flush through every
ordinary reset, so power-up, a core reset in mid-packet, clock-valid low and
a long clock stop all behave as in the design. When the tx clock stops again,
with clock-valid high and for less than the monitor's 16 cycles, between the
two edges that release the tx reset, and the core side writes meanwhile, the
mutant's first byte leaves at the second tx edge after the release instead
of the third. The bytes are still correct. The case holds the first byte to
the specification's Transmit FIFO latency, which the interface manual does
not state.

The proofs carry assumptions, each stated in its miter with its source. The
ones that the partition's own logic would have to prove are these:

- Frame events of one port come at least 64 cycles apart and at least 64
  cycles after a lane restart (mutant 105). The specification gives 84 byte
  times between frame ends. No proof of the transmitter and gearbox backs
  it.
- A start comes only in the cycle after its stream was free with no miss of
  that stream, and responses come only for reads that have transferred
  (mutants 4 and 29), as the specification's Scheduler and the interface
  manual's Packet-buffer read interface give them.
- The fragment buffer's read data feeds only the queue registers (mutant 18),
  which a guard in ``make mutant-stats`` checks in the RTL.

The proofs of mutants 4 and 29 read each clock gate as the enable of its
registers, and that of mutant 4 samples the asynchronous reset once a cycle.
The proof of mutant 18 puts the mutant's memory beside the unit's instead of
comparing two whole fragment buffers. Scan mode was not considered for
mutants 4, 16 and 29. The proofs of mutant 29 and of mutant 18's write clock run on
Yices, whose widest sum there is 10 bits, because z3 took 417 s on the
first and had not finished the second's induction in 30 minutes. No timing
run was made of mutant 18. By the kit's slow Liberty, a half-cycle path to
the memory's port A would most likely still meet setup.

Results at commit 33c6ab5 (one core each, from an empty output folder,
``make ci-mutant-answers CI_OUT=build/ci_test``, 6 min 29 s in all with
``mutant-proofs`` and its bad case):

.. code-block:: text

   PASS mutant 4: with the start's reset tied off, the scheduler and fetch unit give the design's outputs out of reset (45 s)
   PASS mutant 16: 5 tx resets, each followed by a whole packet from the third tx edge on (78 ms)
   PASS mutant-resets-bad: each check rejected its bad input
   PASS mutant 15: mm_verify with prescale[1] inverted has the design's outputs in every cycle, so every verify wait has its length (5135 ms)
   PASS mutant 29: pb_fetch with the express slot clear stuck has the design's outputs for frames of 60 bytes or more, its early clear reached in step 13
   PASS mutant-fetch-bad: the four bad cases were rejected
   PASS mutant 18: the falling-edge write returns the same word at every capture (11337 ms)
   PASS mutant 105: no preemptable-frame event meets a pending one, and the records agree (6796 ms)
   PASS mutant-stats-bad: the four bad cases were rejected

and at commit 5807598 (``make mutant-map mutant-map-bad``, under a second):

.. code-block:: text

   PASS map-switch-case: 8 scenarios, 275 descriptors queued by the map in use, 523 cycles of readies checked (140 ms)
   PASS mutant-map-bad: the map case rejected mutants 13 and 98

The bad cases and what rejected them:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Rejected by
   * - the start held through the reset
     - ``start_reset`` fails at the first cycle after reset
   * - a transmitter that takes a record without a valid one
     - ``record_take`` fails
   * - mutant 16
     - write-sync case: first byte at tx edge 2 after the tx reset ended
   * - a prescaler with bit 0 inverted, whose units last 64 cycles
     - the prescaler miter, and a bounded search on the outputs alone
   * - frames of 56 bytes allowed
     - the slot miter's induction, and the simulation (outputs differ at 18
       of 24 latencies)
   * - a fragment read started at the edge that writes the word
     - ``frag_fill`` (``no_collision``) and ``frag_write_clock``
   * - a clear that withholds every turn of one port
     - ``stat_turns``
   * - frame events 4 cycles apart
     - ``preempt_count`` (``single_pending``)
   * - mutant 13
     - map case: priority 0 at cycle w+10 queued in class 1, class 7 expected
   * - mutant 98
     - map case: priority 4 at cycle w+2 queued in class 3, class 4 expected
