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
suspended frame on each port. The seed is given as ``+seed=N`` (1 when it is
absent) and drives the bench's own generator. The cycle count is core cycles
from time 0 to the end of the final register checks.

Schedule
--------

Each port keeps five frames waiting. A frame that a stop may have dropped
unseen counts toward the five, and at least two other frames always wait,
so that every restart is timed. Once a port's last restart is timed its
traffic ends and it drains while the other ports finish their stops.

A temporary print of each stop's phases (not committed) gave these means
over seeds 1 to 8 of the earlier schedule:

.. list-table::
   :header-rows: 1

   * - Phase
     - Core cycles
   * - restart to the first mPacket, then 0 to 30 cycles into it
     - 208 to 229
   * - the same, then hold until the split and 0 to 40 cycles
     - 282 to 300
   * - restart to a stop in verification
     - 51 to 63
   * - clock stopped
     - 31 to 33
   * - clock-valid to the first SFD or SMD-S
     - 104
   * - bring-up before the first stop
     - 510 to 535
   * - final drain and wait
     - 2,692 to 7,024
   * - counter, interrupt and status reads at the end
     - about 3,350

So 120 stops take about 39,000 cycles a port and fit. A restart always
begins with a verify mPacket, and the frame that follows it goes out as an
ordinary frame because the respond comes after it has started, so an
mPacket can be reached only after that frame. The drain was the part that
varied. Frames marked as possibly dropped did not count as waiting, so the
generator replaced each of them, and most of them were later sent from low
classes. The backlog grew to about 28 frames on one port (seed 3), and its
drain alone took 7,000 cycles.

A shorter backlog showed a fault in the bench's own model of a lane stop.
It took as handed over unseen only the frame that was first in priority
order at the stop. The port had handed over a frame that was first when it
was handed over and that a frame accepted later outranked, so the next frame
of that class was reported as read out of order (seeds 23, 25 and 38 with
the earlier schedule, seeds 3 and 5 with the shorter backlog). The bench now records, every
cycle, the first frame of each stream in priority order. At a stop it takes
as possibly dropped every frame that was first since the last frame of the
stream started, and every frame accepted up to two cycles after the stop
(at most two a stream) that becomes first before the port sees the stop.
The discard counter is still checked against each frame resolved, so a frame
the port loses without counting it still fails the run.

Results on release 1.1's RTL
----------------------------

``make restart-seeds`` (``flow/checks.mk``) builds the bench as
``make restart-bad`` does and runs it at each seed in ``RESTART_SEEDS``, then
1 to 16 by default:

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Cycles
     - Worst clock-valid to preamble, ports 0 to 3 (ns)
   * - 1
     - pass
     - 45,165
     - 796.1, 797.7, 797.3, 793.1
   * - 2
     - pass
     - 44,890
     - 797.6, 798.3, 798.4, 798.4
   * - 3
     - pass
     - 44,670
     - 797.8, 798.5, 796.8, 798.2
   * - 4
     - pass
     - 44,450
     - 798.4, 798.8, 798.9, 798.0
   * - 5
     - pass
     - 45,040
     - 794.9, 800.0, 796.8, 797.3
   * - 6
     - pass
     - 44,605
     - 796.2, 796.3, 796.0, 798.8
   * - 7
     - pass
     - 45,915
     - 798.8, 794.7, 798.7, 798.5
   * - 8
     - pass
     - 44,745
     - 797.3, 798.3, 795.8, 798.2
   * - 9
     - pass
     - 45,290
     - 797.7, 798.2, 796.1, 796.4
   * - 10
     - pass
     - 44,415
     - 795.6, 798.6, 798.3, 795.8
   * - 11
     - pass
     - 45,895
     - 797.5, 799.9, 798.2, 794.1
   * - 12
     - pass
     - 45,120
     - 796.7, 800.0, 798.6, 797.9
   * - 13
     - pass
     - 44,790
     - 798.7, 794.5, 797.8, 798.5
   * - 14
     - pass
     - 44,850
     - 797.5, 798.6, 798.6, 798.0
   * - 15
     - pass
     - 45,740
     - 794.4, 796.6, 797.7, 798.3
   * - 16
     - pass
     - 45,240
     - 798.1, 797.6, 798.7, 798.4

Seeds 1 to 48 all pass, at 43,620 to 48,655 cycles (median 45,120). The
highest is seed 42, whose last port ended its stops at cycle 42,632. The
worst time over all 48 seeds is 800.0 ns. Seed 1 at the RTL, before and
after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cycles, seed 1
     - 48,785
     - 45,165
   * - cycles, worst of seeds 1 to 8
     - 50,385 (seed 3, failed)
     - 45,915 (seed 7)
   * - failed seeds
     - 3 and 19 over the bound, 23, 25 and 38 on the model (of 1 to 8, 19, 23, 25, 38 run)
     - none of 1 to 48
   * - stops per port in each state
     - 40
     - 40

The bench group passed after the change at both levels
(``signoff run signoff/egr_port.toml --only bench``, 17 of 17 items, and
``signoff/egr_top.toml``, 21 of 21). The whole sign-off runs port-12 and
top-14 then passed it in bench and in gatesim on the synthesized and routed
netlists (24 of 24 gatesim items at each level), at seed 1.

The worst time, about 798 ns, is the verify mPacket that a restarted port
sends first, with its gap, plus the restart itself.

``make restart-bad`` builds the bench on two copies of the RTL, one of them
with ``mm_transmit`` keeping its suspended frame through a lane flush. The
unchanged copy must pass, and the edited one failed as required::

   BENCH FAIL t=9693.087ns cycle=1212 port 2: continuation of 166 bytes with no suspended frame

Its next restart on that port also missed the 2 us bound (2,989.0 ns).

Seeds 1 to 48 on the RTL of commit e93be91
------------------------------------------

The head's RTL is release 1.2's function, folded into ``rtl/`` at commit
e93be91, and the bench is release 1.2's. It differs from release 1.1's RTL
only in the reset value of ``CLASS_MAP`` in ``desc_intake`` and
``port_regs`` and in ``ID``. ``make restart-seeds`` now runs seeds 1 to 48
by default, each under a time-out of ``RESTART_SECONDS`` (300 s), up to
``RESTART_JOBS`` at once, and ``scripts/restart_seeds.py`` writes a table of
the logs. A seed fails without a ``BENCH PASS`` line among the last 20 of its
log, on a crash or a time-out, or when its cycle count or a port's worst time
is missing. The run::

   make restart-seeds RESTART_THREADS=4 CHECK_OUT=<folder>

built the bench with 4 jobs and ran four seeds at a time, in 3 minutes
27 seconds. It printed:

.. code-block:: text

   48 of 48 seeds pass on the RTL of commit e93be91.
   Cycles run from 43,715 (seed 26) to 46,770 (seed 11), median 45,350, against 50,000 allowed, 3,230 inside the bound at the highest.
   The worst clock-valid to preamble time is 800.0 ns, at 12 seeds (first seed 3, port 0), against 2,000 ns allowed.

Every port made its 40 stops in each state at every seed, as the bench
requires for a pass. Against the earlier run on release 1.1's RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's RTL (94263e8)
     - RTL of e93be91
   * - seeds passed of 1 to 48
     - 48
     - 48
   * - lowest cycles
     - 43,620
     - 43,715 (seed 26)
   * - highest cycles
     - 48,655 (seed 42)
     - 46,770 (seed 11)
   * - median cycles
     - 45,120
     - 45,350
   * - margin to 50,000 cycles at the highest
     - 1,345
     - 3,230
   * - cycles, seed 1
     - 45,165
     - 45,100
   * - worst clock-valid to preamble
     - 800.0 ns
     - 800.0 ns (2,000 ns allowed)

The new reset map gives priorities 0 and 1 each other's class, so the same
draws queue some frames in other classes and each seed's schedule changes.
The cause of each seed's change in cycles was not traced. Seed 42, the
highest before, now takes 44,870 cycles.

``make restart-seeds-bad`` runs the table on two bad inputs, from the same
build: seed 1 stopped by a time-out of 2 s, and seed 1's passing log with its
cycle count taken out. Both were rejected::

   seeds_timeout: rejected as expected (seed 1 FAIL (time-out, no BENCH PASS line, no cycle count, no worst time for every port): no cycle count; worst ns by port: none)
   seeds_no_cycles: rejected as expected (seed 2 FAIL (no cycle count): no cycle count; worst ns by port: 798.8 798.8 795.0 798.2)

The table by seed, as the target wrote it:

.. include:: restart-e93be91.inc

Seeds 1 to 48 on release 1.5's RTL
------------------------------------

Release 1.5's RTL (commit 16f5f11) leaves the transmitter owing a whole
minimum gap after every lane flush, so each restart's first packet comes 12
byte times later, and the bench checks the gap after every stop. ``make
restart-seeds restart-seeds-bad RESTART_JOBS=4`` on the release's bench
printed:

.. code-block:: text

   48 of 48 seeds pass on the RTL of commit 16f5f11.
   Cycles run from 46,050 (seed 44) to 47,995 (seed 41), median 46,905, against 50,000 allowed, 2,005 inside the bound at the highest.
   The worst clock-valid to preamble time is 896.0 ns, at 12 seeds (first seed 2, port 2), against 2,000 ns allowed.

The worst time grows by the owed gap, 96 ns, from release 1.4's 800.0 ns,
and the highest seed comes 2,005 cycles inside the bound, where release 1.4's
RTL left 3,230. Both bad inputs were rejected as before. The table by seed:

.. include:: restart-16f5f11.inc

Open and weak points:

- ``signoff`` runs seed 1 alone. Other seeds are run by
  ``make restart-seeds`` outside sign-off.
- The margin was thin at some seeds on release 1.1's RTL (1,345 cycles at
  seed 42) and is 3,230 cycles at seed 11 on the RTL of e93be91. A stop can
  take up to about 900 cycles to reach its state when no preemptable frame
  waits or express frames cut the mPacket. Forcing a preemptable frame to
  wait shortened the worst seed to 46,050 cycles but brought back the
  out-of-order report at 3 of 48 seeds, so it was not kept, and the model of
  frames handed over unseen may still miss a case.
- That model is loose. Any frame that was first of its stream since the
  stream's last start may vanish at a stop. Only the discard counter, not
  each frame, holds the port to two frames a stream.
- Every port runs with verification enabled, so no restart is timed with
  it off. Clock-valid falling while the clock keeps running is covered by
  ``+test=lane_restart`` alone.
- Verilator 5.046 dropped one call of the bench's negedge process when a
  bench process woke exactly on a core_clk edge, which showed as a corrupted
  frame. The run's stops now come at odd picosecond offsets. The cause in
  the simulator is not known, and the older runs' lane stops could meet the
  same edge.
