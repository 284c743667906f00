gating-1.3: enable duty and clock gates of release 1.3
======================================================

Release 1.4 puts clock gates on the idle register banks of both levels. The
release 1.3 power record (Register banks on ungated clocks) estimates each
bank's enable duty from the transition density of its Q pins, which counts
a bank that reloads the value it holds as idle. This record measures the
duty instead, on the same workload, and checks that every gate of the
synthesized netlists sits in the clock_gate wrapper and takes no tx clock.
Both run on release 1.3's RTL and netlists, which hold 31 gates in each
partition (express FIFO, fragment buffer and tx FIFO) and none at the top.

Enable duty
-----------

``make gate-duty`` took 95 s with three threads (Yosys 6 s, the Verilator
build 75 s, the run 6 s). Yosys reads the RTL and gives each register its
enable and synchronous reset as cells, and that netlist runs under the
locked top-level testbench with ``+test=workload``, 33,245 core_clk cycles
(266 us) with BENCH PASS and 99.99% line busy, as on the RTL. A counter module
beside the testbench counts, at each rising edge, the cycles in which each
gate's enable and each bank's enable or reset is asserted. The partition's
rows are those of u_port0. The run covers the whole bench run, bring-up and
drain included, as sign-off's power activity does.

The gates' duties agree with the gated clock rates of the power record to
its last digit: 0.0006 for the express FIFO entries (0.075 MHz of 125 MHz),
0.0181 for the fragment buffer's staging entries (2.260 MHz), 0.0901 for its
queue entries (11.265 MHz) and 0.0493 for the tx FIFO entries (6.167 MHz).
The gates' flip-flop counts (520, 325, 64 and 160) are the record's too.

The estimate holds for a bank that loads new data at each load, and falls
short where a bank reloads or where several enables share one bank:

.. list-table:: Measured duty against the power record's estimate
   :header-rows: 1

   * - Level
     - Bank
     - Flip-flops
     - Duty
     - Estimate
   * - egr_top
     - u_pb_arbiter/port_rsp_data
     - 256
     - 0.4030
     - 0.1009
   * - egr_top
     - u_pb_arbiter/held_addr
     - 64
     - 0.3616
     - 0.1029
   * - egr_port
     - u_transmit/tx_data
     - 32
     - 0.4081
     - 0.1944
   * - egr_port
     - u_queues/class_count
     - 48
     - 0.0020
     - 0.0005
   * - egr_top
     - u_desc_dispatch/desc_addr
     - 64
     - 0.0048
     - 0.0009
   * - egr_top
     - u_stats_engine0/touched
     - 64
     - 0.0098
     - 0.0000
   * - egr_port
     - u_transmit/crc_preempt
     - 32
     - 0.1812
     - 0.1810

The arbiter's two banks hold the four ports' registers under one name, with
an enable for each port, and the bank's duty is the share of cycles in which
any of the four loads. The transmitter's ``tx_data`` loads in 41% of cycles
but changes in 20%. The target requires each bank of the record's gating
tables to be found with an enable or behind a gate, and 22 of the 24 are.
The other two, the fetch unit's first queue entry of each stream, carry
other names here (see below). ``u_top_regs/rdata_q`` (128 flip-flops) has
no enable and loads every cycle, as the design review's G3 case states.

.. include:: gating-1.3-duty.inc

Clock gates of the netlists
---------------------------

``make gate-netlist-check`` reads each level's synthesized netlist with its
functional constraints in ``sta``, takes every sg13g2_slgcp_1, and fails on
a gate that is not the ``u_cell`` of a clock_gate instance, a clock_gate
instance without exactly one, a gate with no clock at its CLK pin, and a
gate clocked by a clock on a tx_clk port. It took 1 s for both levels:

.. code-block:: text

   PASS gate_netlist egr_port: 31 gates, all in clock_gate, none on tx_clk
   PASS gate_netlist egr_top: 0 gates, all in clock_gate, none on tx_clk

``make gate-netlist-check-bad`` (2 s) edits copies of the netlists and
requires each to fail with its own finding and no other:

.. code-block:: text

   FAIL gate_netlist egr_port: u_queues/bare_gate (sg13g2_slgcp_1) is not the u_cell of a clock_gate instance
   FAIL gate_netlist egr_port: u_tx_fifo/g_entry[0].u_gate/u_cell is clocked by tx_clk
   FAIL gate_netlist egr_top: bare_tx_gate (sg13g2_slgcp_1) is not the u_cell of a clock_gate instance
   FAIL gate_netlist egr_top: bare_tx_gate is clocked by tx_clk0

The first puts the 48 ``class_count`` flip-flops of the queues on a bare
gate, the second moves the first tx FIFO gate's clock onto tx_clk, and the
third puts port 0's tx clock behind a bare gate at the top. Both targets run
in CI after the partition's global placement and the top's synthesis.

Left open
---------

- The duty is measured on Yosys's word-level netlist of the RTL, not on the
  flow's netlist. Bank names are the names that Yosys keeps, which prefer a
  port, so a few differ from the flow's. The fetch unit's first queue entry
  is ``express_record_length`` and ``preempt_record_length`` here, and the
  flow packs both entries of each stream into one 22-bit register.
- Single-bit registers (137 at both levels together) are left out, and so
  are ports 1 to 3, whose traffic is the same kind as port 0's.
- A bank loaded every cycle shows a duty of 1 by construction. Its Q change
  shows how much a new enable could save.
- The top's netlist check sees no gate inside the partitions, which its
  netlist holds as blocks. The partition's own check covers them.
- The netlist check reads the synthesized netlists alone, whose hierarchy
  keeps every clock_gate instance. It needs that hierarchy, so the flat
  netlists of placement and routing are not checked.
- The savings of the record's gating tables were not recomputed from the
  measured duties.
