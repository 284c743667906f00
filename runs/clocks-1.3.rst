clocks-1.3: gated nets, taps' offset and gate timing of release 1.3
===================================================================

The layouts and extractions of release 1.3 (runs port-15 and top-17, commit
dd9620e) were read again by the extended clock check (``make clock-check``)
and by the gate timing report (``make gate-timing``), from a clone of that
commit holding its build. Nothing of the release was changed. Release 1.3
gates no bank at the top, and each partition has the 31 clock gates of the
RTL in express_fifo.sv, frag_buffer.sv and tx_async_fifo.sv, all on core_clk.

Release 1.3 fails the gated-net limit at slow in func. The gated net of
``u_express_fifo/g_entry[3]`` arrives 0.154 ns before the partition's
ungated mean in each of the four partitions, against the limit of 0.15 ns.
Every other gated net passes, and the taps' offset passes.

Gated nets
----------

Every gated net of release 1.3 arrives before the ungated sinks of its
partition, by 0.020 to 0.154 ns at slow in func. The offsets are the same in
all four partitions, so one range stands for all of them.

.. list-table:: Gated nets of each partition against its ungated core_clk sinks (ns from the core_clk pin, top-17)
   :header-rows: 1

   * - Corner and mode
     - Gated nets
     - Gated sinks
     - Gated means
     - Ungated mean
     - Offset
     - Verdict
   * - slow, func
     - 31
     - 1,070
     - 3.160 to 3.331
     - 3.314 to 3.351
     - -0.154 to -0.020
     - FAIL (``g_entry[3]`` of express_fifo.sv)
   * - fast, func
     - 31
     - 1,070
     - 1.279 to 1.346
     - 1.352 to 1.365
     - -0.073 to -0.019
     - PASS
   * - slow, shift (scan_clk)
     - 31
     - 1,070
     - 4.648 to 4.900
     - 4.768 to 4.886
     - -0.120 to +0.013
     - PASS
   * - fast, shift (scan_clk)
     - 31
     - 1,070
     - 1.873 to 1.966
     - 1.932 to 1.972
     - -0.059 to -0.005
     - PASS

The ungated mean differs between partitions because each partition's pin is
reached at a different point of the trunk. At the typical corner the offsets
are -0.094 to -0.013 ns. The limits of the specification's clock tree rows
still pass at every corner (core_clk 2.995 to 3.465 ns with 0.470 ns of skew
at slow).

Of the 2,219 core_clk flip-flops of each partition, 1,069 (48.2%) are behind
a clock gate, and 4,276 of the block's 10,405 (41.1%). The top's 1,529
core_clk flip-flops, its 135 apb_clk flip-flops and the 36 tx_clk flip-flops
of each port are ungated.

Taps' offset
------------

.. list-table:: Mean core_clk arrival in func (ns from the core_clk pin, top-17)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - top's own sinks (1,537)
     - 3.288
     - 1.303
   * - partitions' sinks in flat timing (8,896)
     - 3.281
     - 1.333
   * - top less partitions
     - +0.008 (limit 0.05, PASS)
     - -0.030 (not judged)
   * - partitions by their view (pin arrival plus 1.668 ns at slow)
     - 3.325
     - 1.370
   * - top less view
     - -0.036
     - -0.066

With the 0.15 ns offset that the trunk script adds to its targets, the top's
sinks are clocked within 8 ps of the partitions' at slow. The partition's
view places its registers 0.044 ns later than flat timing does, so the view
figure alone would have read the top as 0.036 ns early.

Gate timing
-----------

Every clock gate has a timed enable at both corners. The thinnest setup
slack is +2.390 ns at slow (``u_express_fifo/g_entry[7]``), and the thinnest
hold slack is +0.414 ns at fast (``u_tx_fifo/g_entry[5]``). The largest slew
at a gate's clock pin is 0.107 ns at slow (``u_frag_buffer/g_stage[0]``).

.. list-table:: The five thinnest enable slacks of egr_port (ns, port-15)
   :header-rows: 1

   * - Setup at slow
     - Gate
     - Hold at fast
     - Gate
   * - +2.390
     - ``u_express_fifo/g_entry[7]``
     - +0.414
     - ``u_tx_fifo/g_entry[5]``
   * - +2.425
     - ``u_express_fifo/g_entry[3]``
     - +0.420
     - ``u_tx_fifo/g_entry[6]``
   * - +2.547
     - ``u_express_fifo/g_entry[5]``
     - +0.421
     - ``u_tx_fifo/g_entry[7]``
   * - +2.565
     - ``u_express_fifo/g_entry[0]``
     - +0.425
     - ``u_tx_fifo/g_entry[4]``
   * - +2.623
     - ``u_express_fifo/g_entry[6]``
     - +0.433
     - ``u_tx_fifo/g_entry[13]``

.. include:: gate-timing-1.3.inc

Bad cases and run times
-----------------------

.. list-table::
   :header-rows: 1

   * - Bad case
     - Finding
   * - a delay cell (sg13g2_dlygate4sd2_1) at the output of u_port1's ``u_frag_buffer/g_queue[0]`` gate
     - that gated net at +0.178 ns, FAIL, while the skew row still passes at 0.526 ns
   * - a delay cell (sg13g2_dlygate4sd1_1) at the start of each of the top's four column lines
     - top less partitions +0.195 ns, FAIL, while the skew row still passes at 0.510 ns
   * - the enable pin of ``u_frag_buffer/g_queue[0]`` taken off its net
     - no timed enable at 1 of 31 clock gates, FAIL
   * - a session file of the gate timing with a line cut short
     - unreadable line, FAIL

Because release 1.3 already fails the gated-net limit, the first bad case is
judged by the row of the edited net, which the make target names. ``make
clock-check`` took 204 to 230 s for its six sessions, ``make
clock-check-bad`` 116 s, ``make gate-timing`` 29 s and ``make
gate-timing-bad`` 8 s, with three threads on a shared machine.
