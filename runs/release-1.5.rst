Release 1.5
===========

Release 1.5 of Limestone-EGR is commit c1c69a3, release 1.4 with five
defects of its RTL mended and both levels laid out again (runs port-19 and
top-22). At the release commit ``make signoff SIGNOFF_ARGS=--release`` gave
SIGNOFF PASS at both levels with the release bars, and every own check and
bad case passed:

.. code-block:: text

   SIGNOFF PASS egr_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS egr_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS clock_check slow func
   top's own sinks 3.369 (1533), partitions' sinks 3.348 (9036), top less partitions +0.021: PASS
   PASS xprop: control outputs known in 267 core cycles after the reset sequence

Mends
-----

.. list-table::
   :header-rows: 1

   * - Defect of release 1.4
     - Mend
     - Test that fails on release 1.4's RTL
   * - A hold request stopped new preemptable frames while preemption was
       not active, so a hold on a port with PREEMPT clear or verification
       FAILED stopped all of its traffic.
     - ``mm_transmit`` takes the hold only while preemption is active
       (``hold_active``), for new frames, resumes and splits.
     - ``hold`` run: three 100-byte frames under a hold with PREEMPT clear
       on port 0, and on port 1 after its verification failed, must be sent
       within 400 cycles. Release 1.4 sends none (frame 160 on port 0).
   * - After a write of ``EXPRESS_MAP`` a later frame of a class could go
       out on its new stream ahead of an earlier one still on the other
       stream.
     - ``tx_scheduler`` counts each class's frames on the stream path and
       the stream they were read for, and reads the class for the other
       stream only once the count is zero. A frame leaves the path when its
       check word or abort word is sent.
     - ``classes`` run: five writes of ``EXPRESS_MAP`` while frames of the
       class are read, sent or suspended on the other stream, both ways, on
       ports with and without preemption. Release 1.4 fails with "frame 356
       sent ahead of frame 354 of the same class" (port 0, cycle 46,197).
   * - After a short lane stop near a packet's end the next packet followed
       the cut packet by 11 idle cycles.
     - A lane flush leaves ``mm_transmit`` at the first of its three gap
       words, with a packet kind that raises no event, so 12 idle bytes pass
       through the tx FIFO before the next packet.
     - ``lane_restart`` run: 24 stops a port with clock-valid low for 3 to
       12 core cycles, from 12 bytes before a packet's end to 11 cycles into
       its gap, and every gap after a stop checked. Release 1.4 fails with
       gaps of 10 and 11 cycles on three ports.
   * - A core reset falling near an apb_clk edge could leave the APB
       bridge's ``req`` high with ``top_regs`` waiting for it to fall, so
       every later access hung.
     - The bridge's sequencer decides on ``core_ready``, the released core
       reset through the ``sync_2ff`` ``u_core_ready_sync``.
     - ``make apb-reset-case`` (in CI): ``apb_bridge`` and ``top_regs`` with
       the core reset falling at 20 edges of a read, each flip-flop that the
       fall reaches forced to either value, then a second read with a
       watchdog of 2,000 apb_clk cycles. 84 scenarios pass on the mend; 368
       of 708 fail on release 1.4's bridge (``make apb-reset-case-bad``).
   * - A respond pulse in the cycle before a verify wait's last cycle left
       the port sending verify mPackets without end, and at the third wait
       failed verification after a success.
     - ``mm_verify``'s ``wait_over`` holds only in VERIFYING.
     - ``verify`` run: respond pulses at each cycle from three before to
       two after the end of the first and of the third wait, checking the
       state, the interrupt bits, that no verify follows and that frames
       are sent. Release 1.4 sends verify mPackets every 84 byte times on
       port 3 and ends port 0 in FAILED.

Each test was run on release 1.4's RTL of the mended unit alone, where only
its own run failed, and on the release's RTL, where all twelve runs pass at
both levels. The bench's model follows the mends: a hold stops frames only
while preemption is active, a frame not yet read takes its class's stream
from the latest ``EXPRESS_MAP`` write, and a packet cut by a lane stop is
matched only against frames whose first word was read. The last rule came
from the restart run's seed 1, where the flush's gap moved a stop to one
byte into a preemptable packet on port 3 (cycle 21,093) and the model took
that byte for frame 1000, which had never been read.

The gated units' equivalence proofs take release 1.3's sources with the same
mends applied (``tests/formal/release-1.5-mends.patch``, written by ``make
release-mends``, applied with no fuzz), and the reference model sends a
whole gap after every restart and keeps a class's order across an
``EXPRESS_MAP`` write.

Layout
------

Both levels were built again from synthesis on the release's RTL with
``FLOW_CORES=8``, the partition first and the top on the partition's routed
views.

- port-18, the first partition, gave SIGNOFF PASS on every check but
  ``clocks`` in a ``--record`` run: setup +0.246 ns, hold +0.081 ns, 7.979
  mW. In shift at slow, the 36 tx registers of the partition's 2,290 hang on
  the short tree behind the tx clock mux and arrived 1.2193 ns before the
  mean of the partition's registers, over sign-off's port skew of 1.2 ns.
  Release 1.4's port-17, with the same clock stage, passed that check.
  top-21 was built on port-18 to the end (setup +0.236 ns and hold +0.095 ns
  in a run without the record) and then left, since its partition changed.
- The partition's clock stage now puts sg13g2_buf_4 stages on the tx clock
  mux's scan input, as many as bring the tx registers within 0.6 ns of the
  core registers' mean in shift on placement estimates (``FLW-1005``: tx
  1.003 ns, core 2.279 ns, five stages in port-19). The functional tx tree
  is not touched.
- port-19 is the partition built again from that stage: SIGNOFF PASS
  egr_port, 29 passed, with the record taken (setup +0.255 ns, hold +0.130
  ns, 7.974 mW). top-22 is the top built on port-19's views: SIGNOFF PASS
  egr_top, 30 passed, with the record taken (setup +0.201 ns, hold +0.082
  ns, 44.200 mW for the block).

Figures
-------

.. list-table:: Release 1.4 (port-17, top-20) against release 1.5 (port-19, top-22), sign-off's figures
   :header-rows: 1

   * - Figure
     - egr_port, port-17
     - egr_port, port-19
     - egr_top, top-20
     - egr_top, top-22
   * - setup, worst
     - +0.196 ns
     - +0.255 ns
     - +0.189 ns
     - +0.201 ns
   * - hold, worst
     - +0.089 ns
     - +0.130 ns
     - +0.098 ns
     - +0.082 ns
   * - setup with every fill shape grounded (``make fill-timing``)
     - +0.127 ns
     - +0.126 ns
     - +0.102 ns
     - +0.142 ns
   * - power
     - 7.698 mW
     - 7.974 mW
     - 43.177 mW (block)
     - 44.200 mW (block)
   * - static IR drop, worst
     - 0.027%
     - 0.025%
     - 0.044%
     - 0.044%
   * - placed cells
     - 17,020
     - 17,286
     - 13,088
     - 13,288
   * - synthesized cells
     - 10,670
     - 10,924
     - 5,002
     - 5,004
   * - flip-flops
     - 2,255
     - 2,290
     - 1,664
     - 1,666
   * - cell area
     - 297,977 um2
     - 302,800 um2
     - 236,493 um2
     - 239,018 um2
   * - wire length
     - 788,997 um
     - 796,534 um
     - 1,538,420 um
     - 1,511,270 um

The partition gains 254 synthesized cells, 0.28 mW and 35 flip-flops: the
scheduler's path count and stream of each class (32) and the class of its
capture register (3). The top gains the two flip-flops of
``u_core_ready_sync``. The partition's worst setup path now
runs from the ``rd_req_ready`` input to ``u_fetch/rd_req_addr[2]``, and the
top's stays on the ``pb_rd_req_ready`` input to ``u_pb_arbiter/held[0]``.
The top's worst hold path runs from ``u_stats_engine0/s3_amount[4]`` into
the statistics memory at fast, in both modes.

Clean rebuild
-------------

The release was built on a machine whose build folder started empty, with
``FLOW_CORES=8`` and an empty HOME. Every flow stage is redone when its
inputs' content changes and kept otherwise.

1. At commit 8c447ca, ``make signoff SIGNOFF_ARGS=--release`` built both
   levels from synthesis. The partition's clock stage again found the tx
   registers at 1.003 ns and the core registers at 2.279 ns in shift and put
   five stages on the mux's scan input, as in port-19. Sign-off gave SIGNOFF
   PASS egr_port (30 passed) and SIGNOFF PASS egr_top (31 passed) with the
   release bars, the record check passing 19 of 19 figures at each level, so
   the layouts are port-19 and top-22 again. The whole block's flat DRC
   passed in 2,269 s, the top's density configuration passed and the
   partition's kept only its pending TopMetal2 row. Scan shift simulation
   passed on every chain. The project's clock check then failed at every
   corner and mode on one row:

   .. code-block:: text

      FAIL u_stats_engine1/u_reply_gate/u_cell drives 8 pins that are neither registers nor clock tree cells

   The eight pins are ``sg13g2_antennanp`` diodes that the router's antenna
   repair put on the leaf net ``clknet_3_3_0_u_stats_engine1/reply_clk``.
   The check's fast shift run gave no verdict, because a second run of the
   check, started by hand to read the finding, wrote the same log at the
   same time. With the clock check failed, make left flat timing, the reset
   report and the four-state simulation of that target unrun. The floorplan
   check, the place checks, the stream check, the views' read-back, the
   worst paths, the gate timing, the timing with fill grounded and the
   interface tables passed, with every bad case rejected.
2. Commit c1c69a3 changes the clock check alone: an antenna diode on a gated
   net is reported and timed as capacitance in the net's arrivals, and any
   other pin that is neither a register clock nor a tree cell still fails,
   with a new bad case (an and2 input on a gated net of ``u_port1``). ``make
   clock-check clock-check-bad`` on the same sign-off folders passed the six
   corner and mode runs and rejected the five bad cases.
3. At commit c1c69a3 ``make signoff SIGNOFF_ARGS=--release``, on the same
   build folder, kept every flow stage and view, signed off both levels
   again with the release bars (the lines above, every recorded figure
   equal), ran the whole block's flat DRC (2,491 s) and the density
   configurations beside them (the top's passed, the partition's kept only
   its pending row), and ran every own check with its bad cases. It exited
   0, and all 38 bad cases were rejected as expected. Scan shift passed on
   every chain (2 chains of 1,145 flip-flops in the partition, 8 of 1,353
   and 1,354 at the top). The clock check passed its six corner and mode
   runs and reported the eight diodes. Flat timing passed every mode and
   corner: func setup +0.219 ns at slow at the top's endpoints, against
   +0.201 ns through the views, and +0.281 ns in the partitions, with hold
   +0.082 ns at fast. The reset report passed at each level and flat in both
   modes at slow and fast, and the four-state simulation found every control
   output known 267 core cycles after the reset sequence. The floorplan
   check passed at both levels and stages: the partition at 60.7% and 65.4%,
   the top's own regions at 35.5% and 37.9%, and 208 spares in each
   partition and 156 at the top. The views' read-back gave 24 of 24 slacks
   equal to sign-off's, the gate timing timed every gate's enable (69 in
   each partition and 21 at the top), and the timing with fill grounded
   passed its 12 cases.

CI (``.ci/run``) passed its 14 steps on clean clones of commit 8c447ca (23
minutes 39 seconds) and of commit c1c69a3 (35 minutes 34 seconds), each
with ``CI_CORES=2`` at low priority beside the release's runs. The restart
seeds were run on the release's RTL and bench at commit 072c7b6
(:doc:`restart`): 48 of 48 pass.

Worst paths
-----------

.. include:: port-19-paths.inc

.. include:: top-22-paths.inc

Hand-off views
--------------

``build/handoff``, written by ``make views`` inside ``make signoff`` at
commit c1c69a3:

.. code-block:: text

   commit c1c69a3a7da51c5fc4a2746b1283757b33ba3b2d
   4e4f4aedb0aac530c8ed47baa1b311d33e898302a32c0c6a2f7e872c037d3d6e  egr_port/egr_port.gds
   e497a61599e12873c2f1aca6b780d0e23d9eb969c60efe20094f1b55d19e27d3  egr_port/egr_port.v
   12257fef28eab234954f3961334e48d9e3f8ce089e4fc23c66a4db7559d4c6d1  egr_port/egr_port.def
   ede8009432a48e190492f70e47c03a9e003687dc26a6cb4e0fc0f995905caf4a  egr_port/egr_port.lef
   f0f5a405fe1c62b59425315ef0a554e276ebfcd90f97ec3f626603335e40fafa  egr_port/egr_port.pins.csv
   8d3d122d3465036c0ecb7f75591eb7d763d485a75b529877bba17704d0787f00  egr_port/egr_port_slow.lib
   e7edf99ab50efff6b198e1458149a66924539afbf437788a2cbe3301e5b15e59  egr_port/egr_port.slow.spef
   81a3dc13e5ee0a47fd77c39cc12500b7c53998b66fcd2d506638f09da00d9d58  egr_port/egr_port_typ.lib
   3b30fc776ef53195cc751d6b58ecd0ea1c39cd462a3fce97b8383582475df434  egr_port/egr_port.typ.spef
   898ad5ef842c5e639a327e79c4e68a8ba442f10664b6ca11973292e3510b6983  egr_port/egr_port_fast.lib
   79332cdbcfcc53ba699bf87aa293abf636a159f2e39bb7e09d15e3acc3600e51  egr_port/egr_port.fast.spef
   747049f64589f13fcccf999b51b43fe51f6d678b73738ef8e1ceacd3dad269ef  egr_port/egr_port.func.slow.sdc
   cb53e8b573c6847fae9d62d7de0a425cefbf67a3e85ea763c79687a48b40fb3c  egr_port/egr_port.func.typ.sdc
   b9a14e388fcd94ec97691eee4b9581970729a731e0fdcbf1b2f91daa7b8dd0a9  egr_port/egr_port.func.fast.sdc
   87400403b5e009997b9a452a68d29feb55d8905ebecb6c3224f0acc18c93921e  egr_port/egr_port.shift.slow.sdc
   9df7e19837f38f84ee2376d628e3b8c23c4e86c483f74dddc0af06a470058109  egr_port/egr_port.shift.typ.sdc
   09de804ae83da2863c1671312668307a667308dd15da0e13df03325f183523da  egr_port/egr_port.shift.fast.sdc
   6edf0ad61f61bcb5287bbc4a0b9fff2b0bdc07367b161a2a1e2ae30471d19d84  egr_top/egr_top.gds
   c1af2fda3fe27488914aab8ca376677a16fda8cf2049648bbf6a60b78937de8b  egr_top/egr_top.v
   ebe7e4aeeedb0604f7cf56ed7218f28a32ba8bfe24c25d8569182c3b17aa75ee  egr_top/egr_top.def
   3c37ba7e214fd5fac00abd0dfaad508b0751bd0c54623e4437d8816750d220ed  egr_top/egr_top.lef
   81723a689353bdb99a7c1438ff437803314f285b74402c445bdac553d3c6a5b0  egr_top/egr_top.pins.csv
   ae49ab68c8758403a59db947da11f7c4a679935e5a83af1ba4a6a5c285fbd011  egr_top/egr_top_slow.lib
   26a229cbc57b667d0b724b713ecd17b6f5ee0c33911279d1f9f189bdfe3ba249  egr_top/egr_top.slow.spef
   cb7f5b55bffaf6a90f74a3bf21d294ddcfc461286b76e7793281e9300a10d761  egr_top/egr_top_typ.lib
   1dd6149a9f69bfcc0ff6d28211fee490b31f057a445cc86a41d949198451f63e  egr_top/egr_top.typ.spef
   a3ba9ea4c1cefc223baa937fa5d26c96e0fe742340bc12cda36267995d89c1b6  egr_top/egr_top_fast.lib
   afa5f4edb194184e08938fc3b6ae16174e73df8582ead6ed3c73c9b1c42d0b50  egr_top/egr_top.fast.spef
   e93871fd824e87bdc5c740847cc33d62bb4a5ce679a5d749191a86d127b0a523  egr_top/egr_top.func.slow.sdc
   f64dad23e019c808e03af4b4b21a55bceccd28fb9c01c05fbb8906f8b3fdc4bd  egr_top/egr_top.func.typ.sdc
   ba2a1a73909661aa4ae0d8818f39bcc3ede865896cccb8f8ecbaec5c337d8baa  egr_top/egr_top.func.fast.sdc
   9dbda0aaebe257bd322e90e7074fb91c80c3d27aca1b196a30f4d34055417471  egr_top/egr_top.shift.slow.sdc
   c3f84e8cf0917640c371a7436df2a26570ea313f194e01cfa0c5f4bdfb0cc956  egr_top/egr_top.shift.typ.sdc
   26bb551227970c33346e5a520814d7c4af1c3c8fc29f00c6585475091c29e915  egr_top/egr_top.shift.fast.sdc

Open items
----------

- The ``lane_restart`` run passes at seed 1, which sign-off runs, and fails
  at seeds 3, 6, 7, 8 and 10 of 1 to 10 on the release's RTL and bench. It
  is not part of sign-off. All five were traced
  (``+test=lane_restart +seed=N +verbose +trace_port=P``). Each failure
  comes from the model of the locked bench. None shows the design breaking
  the interface manual.

  Seeds 6, 8 and 10 stop a lane's clock with clock-valid high (the run's
  stop mode 1). The port sees that only after 16 core cycles without a
  toggle (interface manual, Lane restart) and fetches as usual until then.
  In each seed a descriptor accepted three cycles after the bench's stop
  mark was taken onto the stream path in that time and discarded at the
  stop, which the manual allows. The model in ``tb/egr_tb_pb.svh`` lets
  frames accepted up to two cycles after its stop mark be handed over
  unseen, so it expected the discarded frame first.

  .. list-table::
     :header-rows: 1

     * - Seed
       - Port
       - Stop mark
       - Discarded frame, accepted at
       - First failure
     * - 6
       - 3
       - 18,807
       - 327 (class 5, preemptable), 18,810
       - read of frame 328's first word out of order
     * - 8
       - 1
       - 7,649
       - 132 (class 6, express), 7,652
       - read of frame 133 out of order, then one express frame fewer and
         one discard more than the model
     * - 10
       - 1
       - 11,635
       - 202 (class 2, preemptable), 11,638
       - frame 185 of class 0 fetched while frame 202 waited

  Seeds 3 and 7 fail on port 1's counter 31 (verify failures), which reads
  1 where the model expects 0, and on IRQ_STATUS bit 7. The run sets its
  plan to answer port 1's first verify mPacket only after it has configured
  ports 2 and 3. In these two seeds port 1's first verify mPacket ends three
  cycles before that (cycles 509 and 524), so no verify of the first attempt
  is answered, and the port sends three and fails verification. The model
  gives the third wait a further 1,700 cycles for a busy line. The lane's
  first stop (cycles 1,212 and 1,167) comes before that deadline, so the
  model never counts the failure.

  Release 1.4's RTL and bench (commit 0b40902) fail seeds 3 and 7 on
  counter 31, fail seeds 6 and 10 on a class 0 frame fetched while a higher
  class waited, and pass seed 8. Their traces on release 1.4 were not read.
- Sign-off's mutant draw leaves survivors within both bars: at the top 13,
  15, 29, 91 and 98, and in the partition 4, 16, 18 and 105. 91 is proved
  harmless by ``make mutant-proofs``. The other eight are answered in
  :doc:`mutants-1.5`. Five are answered by proofs on the units, which rest on
  stated assumptions. 13, 98 and 16 are answered by cases that fail on
  them. Mutant 16 moves the first
  byte after a short tx clock stop by one tx edge, which breaks the
  specification's Transmit FIFO latency but nothing in the interface manual.
- The bench's packet-buffer model takes the lane as settled when
  clock-valid rises, so short stops with reads in flight are not covered;
  the gap after a core reset is not checked; no case writes ``EXPRESS_MAP``
  while the class's frame sits in the scheduler's capture register; the
  verify sweep runs at one fixed phase of the tx clocks; and an APB access
  completed just before a core reset may still end with ``apb_pslverr``, a
  window the resets run does not time.
- The router put eight antenna diodes on one leaf net of the tree behind
  ``u_stats_engine1/u_reply_gate``. Sign-off's electrical checks pass, and
  the clock check now reports them and times the net with them.
- The kit's extra rules pass on the partition alone (0 markers, 2,478 s,
  ``make extra-rules``). On the whole block they run in 26 windows of the
  top's stream (``make extra-rules-windows``, :doc:`drc-extra`), since the
  flat run does not end on this machine. On top-22 they kept no marker
  (26 of 26 windows at ten jobs in 54 minutes, longest window 1,358 s, peak
  2,566 MB). The windows leave out the memories' insides beyond a band of
  5 um, the seal ring rules and density.
- Sign-off's extraction does not see the fill. Taken as grounded metal, the
  fill leaves +0.126 ns of setup in the partition, +0.142 ns at the top and
  +0.153 ns flat (``make fill-timing``), and no floating-fill extraction was
  run.
- The partition's gated nets reach -0.145 ns from its ungated mean at slow,
  against 0.15 ns, and the tx scan stages are counted from placement
  estimates at each run.
- The partition's TopMetal2 density stays pending by design, met on the
  whole block.
