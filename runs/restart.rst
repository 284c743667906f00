Restart acceptance run
======================

The requirements' restart acceptance is the bench run ``+test=restart``
(``tb/egr_tb_restart.svh``), in the run list of both levels, so that
``signoff`` runs it in bench on the RTL and in gatesim on the synthesized
and routed netlists. It brings the block up with preemption and
verification on every port, keeps five frames waiting on each, and works
through 40 stops of each tx clock in each of three states, all four ports in
parallel:

.. list-table::
   :header-rows: 1

   * - State
     - How it is reached
     - Checked at the stop
   * - mid-mPacket
     - respond answered, then a random point in a first mPacket or a
       continuation
     - preemption active, no hold, an SMD-S or SMD-C packet on GMII
   * - mid-hold
     - hold raised during an mPacket and kept once the frame is split, then
       0 to 40 cycles
     - hold requested and a preemptable frame suspended
   * - mid-verify
     - respond withheld, inside a verify mPacket or in the wait for the
       respond
     - verify state VERIFYING or a verify mPacket on GMII

A stop whose state is not confirmed at the stop is counted as other and its
state is queued again. Stops come at odd picosecond phases of core_clk and
random phases of tx_clk, with clock-valid dropped with the clock (0 to 6 ns
either side) or kept high (a quarter of the stops). The clock restarts at a
random phase and clock-valid rises with it or up to 12 cycles later. The time
to the next frame runs from the later of the two to the first SFD or SMD-S
on GMII.

The run fails on any corrupt, duplicate, out-of-order or unexpected packet,
on any counter outside its expected range at the end (lane discards and
lane stops included), and when a port has fewer than 40 stops in a state, a
restart with no frame waiting, a worst time over 2,000 ns, or the whole run
over 50,000 core cycles. Two further bounds are the bench's own, not the
specification's: at least 80 frames checked whole and 40 stops with a
suspended frame on each port.

On the RTL (``signoff run signoff/egr_top.toml --only bench``, 21 of 21
items, and the partition's configuration alike):

.. code-block:: text

   restart port 0: stops 40 mid-mPacket, 40 mid-hold, 40 mid-verify, 0 other (25 with clock-valid kept high); 123 frames checked in 285 packets; 40 suspended frames, 361 lane discards counted (361 to 361 expected); worst clock-valid to preamble 798.4 ns over 120 restarts
   restart port 1: stops 40 mid-mPacket, 40 mid-hold, 40 mid-verify, 0 other (32 with clock-valid kept high); 138 frames checked in 299 packets; 40 suspended frames, 367 lane discards counted (365 to 367 expected); worst clock-valid to preamble 798.7 ns over 120 restarts
   restart port 2: stops 40 mid-mPacket, 40 mid-hold, 40 mid-verify, 0 other (32 with clock-valid kept high); 134 frames checked in 297 packets; 40 suspended frames, 362 lane discards counted (361 to 362 expected); worst clock-valid to preamble 796.9 ns over 120 restarts
   restart port 3: stops 40 mid-mPacket, 40 mid-hold, 40 mid-verify, 0 other (26 with clock-valid kept high); 121 frames checked in 282 packets; 40 suspended frames, 366 lane discards counted (364 to 366 expected); worst clock-valid to preamble 798.3 ns over 120 restarts
   restart run: 48785 cycles, 50000 allowed

The worst time, about 798 ns, is the verify mPacket that a restarted port
sends first, with its gap, plus the restart itself.

``make restart-bad`` builds the bench on two copies of the RTL, one of them
with ``mm_transmit`` keeping its suspended frame through a lane flush. The
unchanged copy must pass, and the edited one failed as required::

   BENCH FAIL t=13348.229ns cycle=1669 port 3: continuation of 173 bytes with no suspended frame

Its first restart after a hold split also missed the 2 us bound (2,996.1 ns).

Open and weak points:

- Only seed 1 is run by ``signoff``, at 48,785 cycles. Of six seeds tried
  by hand, seed 3 took 50,385 cycles and failed the 50,000-cycle bound; the
  others took 47,775 to 49,390.
- Every port runs with verification enabled, so no restart is timed with
  it off. Clock-valid falling while the clock keeps running is covered by
  ``+test=lane_restart`` alone.
- Verilator 5.046 dropped one call of the bench's negedge process when a
  bench process woke exactly on a core_clk edge, which showed as a corrupted
  frame. The run's stops now come at odd picosecond offsets. The cause in
  the simulator is not known, and the older runs' lane stops could meet the
  same edge.
