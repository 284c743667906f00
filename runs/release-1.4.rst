Release 1.4
===========

Release 1.4 of Limestone-EGR is commit 0b40902, a full re-layout of release
1.3's function with the idle register banks of both levels behind clock
gates (runs port-17 and top-20). It lowers sign-off's power on the locked
workload by 37% in the partition and 34% over the whole block. At the
release commit ``make signoff SIGNOFF_ARGS=--release``, run in a clone built
from a clean checkout, gave SIGNOFF PASS at both levels with the release
bars, and every own check and bad case passed:

.. code-block:: text

   SIGNOFF PASS egr_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS egr_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS clock_check slow func
   top's own sinks 3.390 (1533), partitions' sinks 3.368 (8896), top less partitions +0.022: PASS

The first layout of the release, top-19 at commit 191a031, passed sign-off
with the release bars but failed the project's clock check on two rows at
the top's gate lines (Clock trees). top-20 is the same top built again from
its clock tree stage with the gate lines aimed at an offset of their own.

What changed
------------

- 38 of the partition's register banks (773 of its 2,255 flip-flops) and 21
  of the top's (926 of 1,664) are clocked through ``clock_gate``, the
  wrapper of sg13g2_slgcp_1 with its test pin on ``scan_en``
  (specification, Clock gating and Clock gates of the top). Each gate's
  enable is the bank's whole enable, with every synchronous clear and load
  of the reset state. The partition's gates on banks with an asynchronous
  reset also open while ``rst_n`` is low, so that simulation applies a
  reset that is low from time zero. ``u_top_regs/rdata_q`` now loads only
  with a port's read reply, and ``touched`` of the statistics engines only
  at a counter's first write. No gate sits on a tx_clk bank, a synchronizer
  or a reset path.
- Every changed unit is proved equal to its release 1.3 source, register by
  register with each gate taken as its enable (``make gate-proofs-port`` and
  ``make gate-proofs-top``), and the outputs of ``top_regs`` on a miter with
  ``rdata_q`` unmatched. Release 1.3's sources of the 13 units are committed
  under tests/formal/release-1.3, written by ``make release-sources``, so
  that the proofs run without the history. Each proof set has bad cases that
  fail, ``rdata_q`` loaded a cycle early among them. Both run in CI, as does
  the netlist check that every sg13g2_slgcp_1 is the cell of a
  ``clock_gate`` and none is on a tx clock (``make gate-netlist-check``).
- Each top gate hangs on a delay line of its own from a branch buffer at its
  column's trunk leaf, its gated net gets its own tree, and ``balance_clocks``
  sets the line from the mean arrival of the flip-flops behind the gate. In
  the partition each gated net more than half a stage before the ungated
  registers gets sg13g2_buf_4 stages between its gate and its tree
  (``balance_gated_nets``, 15 stages in port-17).
- The ECO stage takes out chains of more than four single-fanout rebuffer
  cells before it repairs (a chain of 38 on a ``pb_fetch`` credit path bound
  the trial partition at +0.10 ns), and the top's rounds aim at 0.15 ns of
  setup and 0.10 ns of hold.
- The top's gate lines aim 0.075 ns later than the placement estimate,
  where the taps aim 0.15 ns later. In top-19, built with the taps' offset,
  the gated nets came out +0.075 ns after the top's ungated registers on
  average at slow, while their lines had met their estimated targets within
  +0.002 ns on average.
- The partition's synthesis reads and is stamped on its own sources from its
  design file, so an edit of the top's units leaves it built.
- New own checks, each with bad cases: the timing with every fill shape
  grounded (``make fill-timing``), the gated nets and the taps' offset in
  the clock check, each gate's enable timing (``make gate-timing``), the
  enable duty on the workload (``make gate-duty``) and the metal-only trim
  step's test (``make metal-trim-test``). ``make signoff`` runs the first
  three.

Power
-----

.. list-table:: sign-off's power on the bench's workload (typical corner)
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.3 (port-15, top-17)
     - Gating trial (port-16, top-18)
     - Release 1.4 (port-17, top-20)
   * - egr_port
     - at most 9.8 mW
     - 12.275 mW
     - 7.681 mW
     - 7.698 mW
   * - egr_port, clock group
     -
     - 4.102 mW
     -
     - 3.123 mW
   * - egr_port, sequential group
     -
     - 6.56 mW
     -
     - 3.082 mW
   * - whole block
     - at most 52.0 mW
     - 65.339 mW
     - 43.179 mW
     - 43.177 mW
   * - egr_top's own cells
     -
     - 16.24 mW
     - 12.45 mW
     - 12.383 mW

The gates take the partition from 12.275 to 7.698 mW, 4.58 mW, where the
gating table of release 1.3 estimated 3.96 mW before the cost of the gated
trees. The sequential group halves and the clock group falls by a quarter. The top's
own cells fall from 16.24 to 12.38 mW (12.42 mW in top-19, whose lines aimed
later). Its 21 gate lines, about 160
sg13g2_buf_4 stages and their branch buffers, drew 1.18 mW in top-18, against
the 4.68 mW that the gating table gives for the top's gated banks. With the
partitions at 7.698 mW the block's goal of 52.0 mW leaves each partition
9.8 mW and the top 21.2 mW, so both goals hold with about 2 mW a partition
to spare. The tables below are generated by ``make power-record`` from the
release's sign-off folders.

.. include:: release-1.4-power.inc

Gating trial
------------

The first layout of the gated RTL (port-16 and top-18, the partition's RTL
before the fragment buffer's pointer gates) gave 7.681 mW for the partition
and 43.179 mW for the block, with +0.101 ns of setup in the partition and
+0.063 and +0.034 ns of setup and hold at the top. Three faults came out of
it, and the release's flow mends each:

- A chain of 38 rebuffer cells on the partition's ``pb_fetch`` credit path
  (4.4 ns) bound its setup. The ECO stage now removes such chains.
- The trunk leaf of column 1 drove 10 pins (the kit's limit is 8), since
  every gate line hung on it. Gate lines now start from branch buffers, seven
  to a buffer.
- The top's ECO rounds at 0.05 ns left +0.063 ns of setup on a
  ``pb_rd_req_ready`` path and +0.034 ns of shift hold at ``apb_pwdata``.
  The top's rounds now aim at 0.15 and 0.10 ns.

Before that, a top run to the clock tree stage on release 1.3's partition
(the clock-tree trial) placed every gate line within 0.08 ns of its target
on placement estimates, and ``signoff run --early`` passed its three checks.

First release layout
--------------------

top-19, built at commit 191a031 on port-17 with the gate lines aimed at the
taps' offset of 0.15 ns, passed sign-off with the release bars (setup +0.241
ns, hold +0.086 ns, 43.210 mW), but ``make signoff`` failed the project's
clock check at slow in func on two rows:

.. code-block:: text

   core_clk  top  u_pb_arbiter/g_response[3].u_gate/u_cell  66  3.561 ... 3.388  +0.173  FAIL
   top's own sinks 3.434 (1533), partitions' sinks 3.379 (8896), top less partitions +0.055: FAIL

Its 21 gated nets read +0.013 to +0.173 ns from the top's ungated mean,
+0.075 ns on average, while the lines had ended within -0.053 to +0.064 ns
of their targets on placement estimates. The taps' own trees read faster
routed than estimated, and a gate with its line and the tree below it
slower, so the taps' offset overstated the lines' by about 0.075 ns. The
lines of top-20 aim at an offset of 0.075 ns, and the top was built again
from its clock tree stage on the same placement and partition. Its gated
nets read -0.068 to +0.100 ns and the top's mean +0.022 ns (Clock trees).
The lines cost 0.05 ns of setup at the top (+0.241 to +0.189 ns, the same
``pb_rd_req_ready`` path) and gained 0.012 ns of hold.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - egr_port, port-15
     - egr_port, port-17
     - egr_top, top-17
     - egr_top, top-20
   * - setup, worst (sign-off)
     - +0.215 ns
     - +0.196 ns
     - +0.191 ns
     - +0.189 ns
   * - hold, worst (sign-off)
     - +0.119 ns
     - +0.089 ns
     - +0.110 ns
     - +0.098 ns
   * - setup with every fill shape grounded (``make fill-timing``)
     - +0.031 ns
     - +0.127 ns
     - +0.134 ns
     - +0.102 ns
   * - power
     - 12.275 mW
     - 7.698 mW
     - 65.339 mW (block)
     - 43.177 mW (block)
   * - static IR drop, worst
     - 0.034%
     - 0.027%
     - 0.052%
     - 0.044%
   * - placed cells (sign-off)
     - 17,896
     - 17,020
     - 13,732
     - 13,088
   * - synthesized cells
     - 11,818
     - 10,670
     - 6,537
     - 5,002
   * - cell area
     - 301,541 um2
     - 297,977 um2
     - 235,850 um2
     - 236,493 um2
   * - wire length
     - 807,076 um
     - 788,997 um
     - 1,517,202 um
     - 1,538,420 um
   * - density
     - only TopMetal2 (pending, judged on the block)
     - only TopMetal2 (pending, judged on the block)
     - every rule passes
     - every rule passes

The partition's worst setup path now starts at the ``rd_req_ready`` input
and ends at ``u_fetch/g_stream[1].credit[4]``, and the top's at the
``pb_rd_req_ready`` input and ``u_pb_arbiter/held[0]``. Synthesis gives 1,148
fewer cells in the partition and 1,535 fewer at the top, where the gated
banks lose their enable multiplexers. At the fast corner the partition's
worst hold paths end at the queue memory's inputs in func and at
``scan_out[1]`` in shift, and the top's at ``u_pb_arbiter/port_rsp_express[3]``
in func and at ``u_desc_dispatch/fe_desc_ready[23]``, from port 2's scan
output, in shift.

Clean rebuild
-------------

The release was built in a clone of the repository outside the working
tree, with ``FLOW_CORES=8``. Every flow stage is redone when its inputs'
content changes and kept otherwise.

1. A clean clone of commit 9ae3f64, which sets the gate lines' offset, ran
   ``make flow``: both levels from synthesis to GDS. Its partition's and
   top's final databases equal, byte for byte, those of the clone of
   top-19, where the same commit rebuilt only the top from its clock tree
   stage, so the partition is port-17 and the flow repeats exactly at that
   thread count.
2. At that commit the partition was signed off without the record (SIGNOFF
   PASS egr_port, 30 passed, every figure equal to port-17's record) and the
   top with ``--record`` (SIGNOFF PASS egr_top, 30 passed, the record not
   compared). Commit ae37085 takes the top's figures into
   ``runs/signoff.csv``.
3. At commit ae37085 ``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF
   PASS at both levels, passed the flat DRC, the density configurations, the
   clock check at every corner and mode and flat timing, and failed two own
   checks. The views' place check read the top's hold at 0.290 ns against
   sign-off's 0.338 ns: the DEF escapes the '/' that the tree builder copies
   from a gated net's name into its buffers' names, and 310 loaded nets of
   the gated trees were left without parasitics, unseen since the check did
   not count them. The fill timing's bad case no longer failed, since its
   damaged fill at the kit's spacing leaves port-17 +0.065 ns. Commit
   0b40902 mends both checks, makes the place check fail on any loaded net
   without parasitics, with a bad case, and draws the damaged fill at 0.21
   um (run record fill-timing). It changes no flow input.
4. At commit 0b40902 ``make signoff SIGNOFF_ARGS=--release`` kept every flow
   stage and view, wrote the hand-off manifest again, signed off both
   levels with the release bars, ran the whole block's flat DRC and the
   density configurations beside them, and ran every own check with its bad
   cases. Nothing failed:

   .. code-block:: text

      SIGNOFF PASS egr_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS egr_top: 31 passed; not applicable: frozen, rebuilt, faults
      PASS clock_check slow func
      top's own sinks 3.390 (1533), partitions' sinks 3.368 (8896), top less partitions +0.022: PASS
      PASS views_place: 4 partitions on the LEF, 242 pins agree with the pin order and the Liberty
      path_fill_check: rejected as expected (FAIL fill_timing egr_port slow func: setup -0.162 ns with grounded fill at u_queues/class_count[21]$_DFFE_PN0P_/D)

In that run the whole block's flat DRC with the partitions checked inside
the top's stream passed in 2,194 s, the top's density configuration passed
every rule in 2,852 s and the partition's left only its pending TopMetal2
row open. Scan shift simulation passed on every chain (2 chains of 1,128
and 1,127 flip-flops in the partition, 8 of 1,335 and 1,336 at the top).
The clock check passed its six corner and mode runs, flat timing passed
every mode and corner (func setup +0.210 ns at the top's endpoints at slow
against +0.189 ns through the views, and +0.372 ns in the partitions, hold
+0.098 ns at fast), and the reset report passed at each level and flat in
both modes at slow and fast. The four-state simulation found every control
output known 267 core cycles after the reset sequence. The floorplan check
passed at both levels and stages (the partition at 60.2% and 64.8%, the
top's own regions at 35.3% and 37.7%, 208 spares in each partition and 156
at the top with every input on its own tie cell), the views' read-back gave
24 of 24 slacks equal to sign-off's and the LEF-based top its setup and
hold, the gate timing timed every gate's enable (69 in each partition and
21 at the top), the timing with fill grounded passed its 12 cases and 37
bad cases were rejected as expected.

Restart seeds 1 to 48 pass on the gated RTL (``make restart-seeds``, run at
commit 191a031 on the same RTL), at 43,715 to 46,770 cycles with the worst
next frame 800.0 ns after its clock returns, as on release 1.3's RTL. CI
(``.ci/run``) passed its 13 steps on a clean clone of commit ae37085 in 35
minutes with ``CI_CORES=1`` at low priority beside the release's runs.

Clock trees
-----------

.. list-table:: The project's clock check on sign-off's extraction (port-17 in each place)
   :header-rows: 1

   * - Figure
     - Limit
     - top-19, slow
     - top-20, slow
     - top-20, fast
   * - core_clk, both levels
     - 5.1 ns, skew 0.8 ns
     - 3.160 to 3.578 ns, 0.418 ns
     - 3.146 to 3.515 ns, 0.369 ns
     - 1.254 to 1.422 ns, 0.167 ns
   * - each tx_clk, from its pin
     - 2.7 ns, skew 0.5 ns
     - 0.489 to 0.496 ns, 0.008 ns
     - 0.489 to 0.496 ns, 0.008 ns
     - 0.197 to 0.205 ns, 0.008 ns
   * - the partition's gated nets against its ungated mean (func)
     - 0.15 ns
     - -0.082 to +0.127 ns
     - -0.082 to +0.127 ns
     - -0.050 to +0.037 ns
   * - the top's gated nets against its ungated mean (func)
     - 0.15 ns
     - +0.013 to +0.173 ns, one over
     - -0.068 to +0.100 ns
     - -0.033 to +0.024 ns
   * - the top's own registers against the partitions', mean at slow
     - 0.05 ns
     - +0.055 ns, over
     - +0.022 ns
     -

8,294 of the block's 10,405 core_clk flip-flops sit behind gates (1,842 of
2,219 in each partition, 926 of 1,529 at the top). The partition's 276
gated nets, 69 in each partition, all lie within the limit once the 15
stages of ``balance_gated_nets`` are in. In top-20 the top's 21 gated nets
lie within 0.10 ns of its ungated mean at slow, the widest
``u_pb_arbiter/g_response[0]`` at +0.100 ns and ``g_held[1]`` at -0.068 ns,
and the top's mean lies 0.022 ns after the partitions'. The spread of about
0.17 ns comes from the lines' stages of 0.14 to 0.18 ns, since a line ends
within half a stage of its target, and from the routed trees, which differ
from their estimates by 0.02 to 0.14 ns from gate to gate (top-19). The
clock check passes every corner and mode of both levels.

Clock gates
-----------

.. include:: release-1.4-gate-timing.inc

Worst paths
-----------

.. include:: port-17-paths.inc

.. include:: top-20-paths.inc

Hand-off views
--------------

``build/handoff`` of the release clone, written by ``make views`` inside
``make signoff``:

.. code-block:: text

   commit 0b40902b9cc9231c2118e00d76d5d86805cfa4bb
   f103fd2d88a3e63a8d5f74893709ddb749c33648999c308b76c014a714a2588e  egr_port/egr_port.gds
   51b86a5ac9a3ee3cfe8c860e44013dc78491841e8c6bcde65ba7df58f3d13d8d  egr_port/egr_port.v
   5aee43bc88d5345067509c1b55d7b2811146e49a0f8e49014e3b8cfb60261e77  egr_port/egr_port.def
   4d6b6bf10017405cfe0909e2d8737ac51c4447a0b7f52585e548bbd72c7ee004  egr_port/egr_port.lef
   f0f5a405fe1c62b59425315ef0a554e276ebfcd90f97ec3f626603335e40fafa  egr_port/egr_port.pins.csv
   dee6b4f374d08be773581b7e42c58b6e08297a36c3403a21fd2732909db24c48  egr_port/egr_port_slow.lib
   dddb585c01fc3ad73f0e4513d562eda7ac598271033db557e2aa405ebdc5060d  egr_port/egr_port.slow.spef
   5829ed170a20dabec6977bdddf078a84180847f0a210fc8b48dedb0beba96adc  egr_port/egr_port_typ.lib
   cc0296aeb19bd389bfc799cabadee5a6dd06c1b89ae25253a5d6a02dbb2dbe6e  egr_port/egr_port.typ.spef
   05d7d367500278bfe4e556ff3038a3c47328404eae60c2702bd19408265c494b  egr_port/egr_port_fast.lib
   796e38ac36eed75307d915d8edce8b256f39d87d85a6e9b038384176770433ff  egr_port/egr_port.fast.spef
   4d01321144adcdeda9413ae5fdbe083d48d6d52cfefee4fb275cdb6c44859b07  egr_port/egr_port.func.slow.sdc
   1195c00a4f4ec5b480b10bc84e52c4d5b5038dffd393f7b9ee7d38eb292f0567  egr_port/egr_port.func.typ.sdc
   7b98935808c17c7c27d6bdca17364aa61aa03b975a13bb7c45f7c120b58a5dd5  egr_port/egr_port.func.fast.sdc
   730dae437ab2d0aa1ea52b55d845cfb0d8c8122de4cf9e0076b9fe4ac4a0ecc2  egr_port/egr_port.shift.slow.sdc
   7c9e7aedca4e3385d78259bf8cedcdede00ae0c70bf3837ed340ca088ed058e0  egr_port/egr_port.shift.typ.sdc
   aa0a364bac430ef6718e5c509e572cd254676ee0889330f5996da9c416e98b79  egr_port/egr_port.shift.fast.sdc
   f5d28582221aa55600b6356106f69a5767a87ff1ba48cfb91dc6b84ddcefa7f8  egr_top/egr_top.gds
   abc0adc96cd387fb22d3e6500a2fb3720af6ac6210df00661075849cd90c4724  egr_top/egr_top.v
   fad0de8b9fcdb3ae09e1dd80664e543a0e45cc2981c31f7f8f401594a7d893bd  egr_top/egr_top.def
   3c37ba7e214fd5fac00abd0dfaad508b0751bd0c54623e4437d8816750d220ed  egr_top/egr_top.lef
   81723a689353bdb99a7c1438ff437803314f285b74402c445bdac553d3c6a5b0  egr_top/egr_top.pins.csv
   0f39023418039370f7274c6707ce37cfebcf7c05d77ca2dfe96fe0433dca1b3c  egr_top/egr_top_slow.lib
   70354c58b7c78cf8653fce5aaaa68157c7b0f4121aaf93b517a0c73deaa1067b  egr_top/egr_top.slow.spef
   de2a599a49840d4411b76b47ad9747e3de975b0290066a3cceb2da94946b91eb  egr_top/egr_top_typ.lib
   be25a7474d3c4d97e76448e770b7da8d1fb4e1eddae506cff9554dcd020b1602  egr_top/egr_top.typ.spef
   05d641f6a21066fb11f42b146dd2ee86be07d9d70f42fce95f17527128af5135  egr_top/egr_top_fast.lib
   6d62cfdb9a838e9f859882e4eb00efbc49cabd4e23994294e0a45099055708c3  egr_top/egr_top.fast.spef
   a40177793f08f2e876dddcb6a72b9463faec88a590af21e02ea54de0f687bc69  egr_top/egr_top.func.slow.sdc
   d430e00fc0938e78bc4c1830b38135b0c2ce2959decd14d0a10d2fa3ea3fec7e  egr_top/egr_top.func.typ.sdc
   eb6c3c4624194664a1e0e91a6cb637884c2a14209c54b98aa5c0d24022f2d8dd  egr_top/egr_top.func.fast.sdc
   bf727f719763f63a754ed313c458787489e00d15ea669faa923fee0649720ca4  egr_top/egr_top.shift.slow.sdc
   9f834c0e0f5157dd76cebd02d4d27a9ca0a5c8904c8fd50e22ca7e7452e9d5a1  egr_top/egr_top.shift.typ.sdc
   f7aeda52a11dfee18df5d4fc14d8da87c3b413dc887eb06a4b99fb969e476f97  egr_top/egr_top.shift.fast.sdc

Open items
----------

- The whole block's flat DRC with the kit's extra rules (configuration
  ``egr_top_flat_extra``) does not end on this machine: on release 1.3's
  filled layouts one process grew to 23.5 GB and was stopped after 147
  minutes (design review G5). The kit's deck was run instead in 26 windows
  of top-20's stream with a halo of 160 um (``make extra-rules-windows``,
  run record drc-extra): it passed with no marker kept in 49 minutes at six
  jobs. Not checked there: the memories' insides beyond a band of 5 um
  along their outlines, the 33 seal ring rules (the block has no seal ring)
  and density, which its own configurations check. The configuration's patience stays unset, since no
  flat run ended. The partition's extra rules pass alone (0 markers,
  1,120 s).
- Sign-off's mutant runs read the RTL without assertions. The top's draw at
  the release commit leaves two survivors on the new map gate of
  ``desc_intake`` (13 and 98), which its assertions catch only in the
  project's own RTL runs of those mutants. Both bars hold.
- The partition's gates on banks with an asynchronous reset open while
  ``rst_n`` is low, for simulation's sake, so the core reset reaches 38 gate
  enables as data.
- Sign-off's extraction does not see the fill. Taken as grounded metal, the
  fill leaves +0.127 ns of setup in the partition and +0.102 ns at the top
  and flat (``make fill-timing``), and no floating-fill extraction was run.
- The taps' offset of 0.15 ns and the gate lines' of 0.075 ns between
  routed and estimated arrivals are fixed figures, each measured on one
  layout (top-16 and top-19). The clock check judges their result after
  routing. A line ends within half a stage of its target, so the top's
  gated nets spread over about 0.17 ns of the 0.30 ns that the limit allows.
- The partition's TopMetal2 density stays pending by design, met on the
  whole block.
- Release 1.3 was rebuilt by ``make signoff`` at dd9620e in a clone outside
  the workspace: the flow rebuilt both levels (the partition's views equal
  release 1.3's byte for byte), every own check passed and its 30 bad cases
  were rejected, but both level runs failed their lock check, because a link
  beside that clone reached this project's locked limits, and the flat DRC
  was stopped by the memory limit beside other runs. Moved out of reach of
  the lock, its level runs gave SIGNOFF PASS egr_port (29 passed) and
  SIGNOFF PASS egr_top (30 passed) with the lock not applicable, and its
  flat DRC, run again alone in the same clone (``make drc-flat``), passed
  in 1,982 s.
