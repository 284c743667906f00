Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below gives the failing case, its severity, the fix that the
plan took or the reason for none, and the test or run that covers it. A
second review of the plan added cases S1 to S6, the review of the plan
for release 1.2, a metal-only change of release 1.1, added E1 to E5, and the
review of the power release, which re-lays release 1.2's function, added P1
to P5, and the review of the gating release, which re-lays release 1.3's
function with its idle register banks gated, added G1 to G5 and applies P1,
P3 and P5 again. The status column says
whether the covering test or run has been made and what it showed. Bench
results are those of the bench on the RTL of this commit.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 25 20 13

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - At +100 ppm the tx side reads one byte more in 10,000, so a packet
       started with one byte in the FIFO runs dry inside a long frame. At
       -100 ppm a FIFO without a stall fills after about 85 long frames and
       overwrites a byte.
     - The tx side starts a packet only with three bytes visible and changes
       only gaps. A full FIFO stalls the gearbox and the transmitter. Latency
       taken again as 17 + L.
     - bench run ``test=clocks`` (tx clocks at +100 and -100 ppm, long frames);
       pipeline model (stall)
     - covered: ``test=clocks`` passes; the pipeline model's stall passes (``make model``)
   * - R2
     - high
     - A lone port reading one long preemptable frame gets 190 grants in a
       row, eight bytes a cycle, while the fragment buffer writes four, so
       about half the responses are lost.
     - At most one preemptable read every second cycle, credit in 32-bit
       words. Refill is four times line rate alone and twice under
       contention.
     - bench run ``test=refill`` (lone port, L = 1, back-to-back long frames)
     - covered: ``test=refill`` passes
   * - R3
     - medium
     - With one ready a port, a nearly full best-effort class holds back an
       express descriptor for an empty class for up to 12 us.
     - ``fe_desc_ready[31:0]``, one bit a port and priority.
     - bench run ``test=classes``
     - covered: ``test=classes`` passes
   * - R4
     - medium
     - Whole-word framing of back-to-back 61-byte frames takes 88 byte times
       instead of 85, so line rate falls to 96.6%.
     - Byte count on each word and a byte rotator in the transmitter.
     - bench run ``test=workload`` (every length residue modulo 4,
       ``line_busy_pct`` at least 99.0); reference model tests
     - covered: ``test=workload`` passes with ``line_busy_pct`` 99.99; reference model tests pass
   * - R5
     - high
     - A 1,000-byte splittable frame runs dry at byte 948. A rule that ends an
       mPacket only with 64 bytes left aborts it, though the minimum fragment
       is long out.
     - At the last split point the transmitter goes on only with the whole
       rest buffered and otherwise ends the mPacket there. Express,
       unsplittable and too-early cases abort with TX_ER and are counted.
     - bench run ``test=preempt`` (a miss at every word position near
       the end); pipeline model
     - covered: ``test=preempt`` passes at both levels, with a miss at every word position near the end
   * - R6
     - high
     - In shift mode the tx reset comes from a scan flip-flop, so shifting
       resets the tx domain and the chains through it lose their contents.
     - In shift every reset synchronizer is bypassed and every internal reset
       comes from the ``core_rst_n`` pin.
     - scan shift simulation of every chain at both levels; ``signoff``
       structure and crossings in shift mode
     - covered: the scan shift simulation passes every chain of the routed netlists with a flush pattern (runs port-10, top-11); ``signoff`` structure and crossings pass in shift at both levels (port-10, top-11)
   * - R7
     - medium
     - An activity bit that toggles every tx edge, sampled near a core edge,
       can read unchanged for eight samples, so a running lane is reset every
       few hundred microseconds at 100 ppm.
     - The bit toggles every four tx cycles, and the lane counts as stopped
       after 16 core cycles without a change.
     - bench run ``test=clocks`` (0 ppm, every phase, no false lane stop);
       ``test=lane_restart``
     - covered: ``test=clocks`` passes with no false lane stop; ``test=lane_restart`` passes at seed 1, which sign-off runs. It fails at seeds 3, 6, 7, 8 and 10 of 1 to 10 on checks of the bench's model, not on a false lane stop (README, Status, open and weak points)
   * - R8
     - medium
     - A Gray pointer bit launched late on a long path and the next bit
       launched a cycle later on a short path meet at the capture edge, so a
       pointer value is misread. The FIFO storage path had no bound.
     - Pointer bits bounded to 4.0 ns with ``-ignore_clock_latency``, the
       storage path a qualified crossing bounded to one tx period, no clock
       groups.
     - ``signoff`` crossings, constrained and exceptions; flat timing report
       of the bounds
     - covered: ``signoff`` crossings, constrained and exceptions pass on the routed partition (port-08) and constrained and exceptions on the routed top (top-08); the flat timing of both levels meets every bound in func at slow and fast (top-08)
   * - R9
     - medium
     - One hardened partition placed R0 four times has one pin field, and
       stats macros at both die ends lie under port 0's or port 3's pins
       wherever they are.
     - Partition pins on the east 350 um of its south edge, stats macros under
       the west 703 um of ports 0 and 3.
     - floorplan check in CI; global route of the top without overflow
     - covered: the floorplan check passes pin sides, macro and partition places, orientations and channels of both levels at placement and after routing (runs port-10 and top-11), and CI runs it on the placed partition; the top's global route had no overflow (top-11)
   * - R10
     - medium
     - At 52% for the whole block the partition starts at about 59% and the
       top's regions at about 30%, so 52% for each level contradicts the
       outline.
     - The die is set from 52% of the whole block, and each level's starting
       utilization is stated with its reason.
     - floorplan check in CI against the stated figures; die area at RTL
       freeze
     - covered: the outline is set at RTL freeze from 52% of the whole block at the start of placement (specification, Floorplan); the floorplan check passes the placed and routed levels of runs port-10 and top-11 (partition 59.8% at placement, the top's own regions 32.9%)
   * - R11
     - medium
     - With a scan flip-flop's 0.30 ns setup and the 512x32 macro's 6.63 ns
       access, a one-cycle read leaves about 0.3 ns after derate. Data inputs
       need 1.03 ns of hold, not 0.85 ns.
     - The fragment buffer is a two-cycle path with an assertion. Hold delay
       cells on every macro input.
     - assertion in ``frag_buffer`` in every bench run; setup and hold at
       slow and fast in ``signoff``; placed timing
     - covered: the assertion holds in every bench run; no setup or hold miss at the fragment buffer's memory at slow or fast in ``signoff`` on the routed partition (port-08)
   * - S1
     - high
     - A read enable held high for both cycles restarts the macro's read at
       the second edge, so its data is valid only 0.5 ns before capture
       while the two-cycle exception accepts the path.
     - The read enable is high at the first edge only, with the address held.
       The assertion checks the low enable at the second edge too.
     - assertion in ``frag_buffer``
     - covered: the assertion checks the low read enable at the second edge and caught that fault in the stream path's unit bench
   * - S2
     - high
     - A miss on word n with n + 1 in flight, and request stalls long enough
       for the ingress to write both, returns n + 1 before the retried n, and
       the FCS is computed over reordered data.
     - After a miss every younger response of that stream is discarded and
       the port requests again in order from the missed word.
     - bench run ``test=preempt`` (misses with
       ``pb_rd_req_ready`` low for 16 cycles)
     - covered: ``test=preempt`` passes, with misses while ``pb_rd_req_ready`` is low for 16 cycles
   * - S3
     - high
     - Preemptable reads paced at the port can wait in the arbiter and then
       transfer in consecutive cycles, so their responses overrun the
       fragment buffer's write staging.
     - The arbiter never lets two preemptable reads of one port transfer in
       consecutive cycles, and the staging holds every response that can be
       outstanding.
     - assertion in ``pb_arbiter``; bench run ``test=refill`` with ready
       stalls
     - covered: the arbiter's assertion holds and ``test=refill`` passes
   * - S4
     - high
     - A tx_clk that stops with clock-valid high trips the activity monitor,
       whose reset then holds the activity bit, so the port hangs, or restarts
       at once and trips again, discarding queued frames.
     - The activity bit is outside the lane's tx reset. The port restarts only
       when clock-valid is high and the bit is seen to change.
     - bench run ``test=lane_restart`` (stops with clock-valid kept high)
     - covered: ``test=lane_restart`` passes at seed 1, which sign-off runs, stops with clock-valid kept high included. At seeds 6, 8 and 10 a frame that the port fetched in the 16 cycles before it saw such a stop is discarded, as the interface manual allows, and the bench's model, which lets only two cycles of such frames go unseen, fails (README, Status, open and weak points). The restart acceptance run ``test=restart`` passes on the RTL and in gatesim on the routed netlists (runs port-12 and top-14), and on the RTL at seeds 1 to 48
   * - S5
     - medium
     - A continuation that resumes with four bytes buffered runs dry before
       the minimum fragment and is aborted, though the rest of the frame
       would have arrived.
     - A frame resumes only with the whole rest buffered, or with MF bytes
       buffered and at least MF + 64 bytes still to send.
     - bench run ``test=preempt``; reference model tests; pipeline
       model
     - covered: ``test=preempt`` passes; the reference model's and pipeline model's checks pass
   * - S6
     - medium
     - At -100 ppm with back-to-back long frames a FIFO that absorbs the
       offset by dropping gap bytes leaves gaps of 11 bytes, below the 96 bit
       times that a MAC must leave.
     - The 12 gap bytes pass through the FIFO as entries with TX_EN low and
       are never dropped. A full FIFO stalls the transmitter.
     - every bench run checks every GMII gap for at least 12 bytes;
       ``test=clocks``; pipeline model
     - covered: the gap check in every run found no short gap; ``test=clocks`` passes
   * - E1
     - high
     - The only stage that works on a routed database, the timing ECO
       round, removes fillers, repairs and resizes, adds antenna diodes and
       destroys every signal wire. Used for a metal-only change it fails the
       frozen base layers and re-extracts every path, as top-12's new route
       left an arbiter path at -0.065 ns, on margins of +0.041 ns (partition
       setup) and +0.031 ns (top hold).
     - A metal-only stage that routes only the nets whose pins change and
       holds every other wire, with no repair, filler removal or diode; fill
       redone only around the new wires; every endpoint's slack compared
       with port-12 and top-14.
     - [frozen] figures in ``signoff``; ``make eco-slack-compare`` at both
       corners; SIGNOFF PASS of the change configurations
     - covered: the metal-only stage (``flow/lib/metal_eco*``) routes 16 nets in the partition and 7 at the top with every other wire held; sign-off's frozen check passes at both levels with 0 cells added, removed, resized or moved and Metal5 to TopMetal2 unchanged; ``eco-slack-compare`` finds no negative slack and no lost endpoint against port-12 and top-14 at slow and fast; SIGNOFF PASS of both change configurations (port-13, top-15). ``eco-slack-compare`` belongs to release 1.2's commit 6b29028 and is retired at the head
   * - E2
     - high
     - A register bit that resets to 1 is most likely a reset flip-flop
       holding the inverse, since the kit's only flip-flop with a set is the
       scan cell with set and reset. A spare flip-flop swapped in as the RTL
       reads leaves ``CLASS_MAP`` at 0x00FA_C689, adds clock, reset and
       scan-enable loads beyond a fanout of 8, and changes the values that
       the scan simulation expects after reset.
     - Polarity read from the 1.1 netlist. Spare inverting gates around the
       existing flip-flop (at D and at the functional loads of Q, the next
       scan input left on Q), and no load added to a clock, reset or scan
       enable.
     - scan shift simulation of every chain on the changed layouts; equiv and
       rtl against the patched RTL; clock check; the patched testbench in
       gate simulation
     - covered: the stored polarity was read from 1.1's netlist (bits 0 store the value, bits 3 the inverse); the scan shift simulation passes on every chain of the changed netlists; equiv and rtl pass against the patched RTL at both levels; the clock check passes; sign-off's gatesim runs the patched bench on the changed netlists and passes (port-13, top-15)
   * - E3
     - high
     - The top's scripts and configuration read the partition from 1.1's
       paths, so the top's changed stream would hold four partitions with
       the old reset value, and the top's drc, which takes a signed-off
       partition's stream as judged, would not notice.
     - The change in a build tree of its own, with every top stage,
       configuration and own check pointed at the changed partition, and a
       comparison of the partition cell in the top's stream with the changed
       partition's stream.
     - ``make eco-stream-check``; ``make eco-gatesim``, which reads ``ID``
       and every port's ``CLASS_MAP`` on the changed netlists
     - covered: the change builds in build/eco, and the top's stage, configuration and own checks read the changed partition; ``eco-stream-check`` finds the top's partition cell equal to port-13's stream and fails release 1.1's top; ``eco-gatesim`` reads 0x4547_0118 and 0x00FA_C681 at all four ports, and fails on release 1.1's netlists (port-13, top-15). ``eco-stream-check`` and ``eco-gatesim`` belong to release 1.2's commit 6b29028 and are retired at the head, where the stream comparison is kept as ``make stream-check`` on the head's own streams
   * - E4
     - medium
     - The kit's density rules want front-end fill (Activ, GatPoly) and
       TopMetal2, which the partition leaves empty by design. Fixing such
       misses in this release changes base layers and fails [frozen].
     - Density is run on release 1.1 and recorded, the integration notes say
       what the chip's fill must add, and changes of base layers wait for a
       full-mask release.
     - density runs of release 1.1 at both levels (``make density``)
     - covered: density run on release 1.1 at both levels, misses recorded by layer in runs/drc-1.1.rst and as pending rows of the density configurations; the integration notes say what the chip's fill must make up
   * - E5
     - medium
     - Mending ``make egr_top-place`` through the top's flow or hand-off
       constraints rebuilds 1.1's top from synthesis, so the change would
       start from a database that was never released.
     - The fix only where 1.1's databases still equal the manifest,
       otherwise listed for the next full-layout release.
     - ``make eco-base-check``, which holds the rebuilt 1.1 netlists and DEF
       to the release manifest before the change
     - covered: the cause lay in the flow's placement checks, which no database stage reads, and was mended there (runs/top-place-checks.rst); ``eco-base-check`` then still found 1.1's rebuilt netlists and DEF equal to the manifest, and ``eco-base-check-bad`` fails on a changed checksum. Both targets belong to release 1.2's commit 6b29028 and are retired at the head
   * - P1
     - high
     - The top builds trees only on its listed core_clk taps, so a new
       gate's clock pin becomes a sink and the net behind it gets no tree.
       One sg13g2_slgcp_1 drives about 35 fF at 150 ps, so a 30-flip-flop
       bank sees about 0.42 ns of slew and a fanout over 8. Coarsely
       balanced gated branches arrive 0.3 ns late, and with 40% of a port's
       registers gated the mean arrival moves 0.12 ns, taking
       ``stat_ready`` from +0.039 to about -0.08 ns.
     - Every gated net gets its own tree, listed for the top's builder as
       the taps are, balanced within about 0.15 ns of the ungated sinks.
       Banks at partition ports and at the ``fe_`` and ``pb_`` pins are gated only
       as a balanced group or left ungated.
     - a trial to the clock tree at each level with the clock check and
       ``signoff run --early``; each gate's clock slew and arrival against
       its tap; the two thin paths
     - no gate added: the power record's budget showed the trees alone
       covering both goals, and the trees-only trial met them (runs/trees-trial.rst). The partition's 31 RTL gates in its FIFOs and fragment buffer are built by its tree builder as their own trees, 425 buf_8 in port-14; the clock check passes their sinks with the rest at every corner (core_clk 2.826 to 3.400 ns, skew 0.574 ns at slow) and sign-off's clocks check passes the partition's slew. Thin paths in port-14 and top-16: ``stat_ready`` +0.313 ns (was +0.039), the top's worst descriptor path +0.204 ns (was +0.137). ``signoff run --early`` and the per-gate slew and arrival were not run, since no gate is new Release 1.4 gates 38 banks of the partition and 21 of the top: every gated net gets its own tree at both levels, the top's gates hang on lines of their own (G1), and each of the partition's gated nets more than half a stage early gets delay stages below its gate (15 in port-17). The clock check judges each gated net against its level's ungated mean in func at every corner (runs/release-1.4.rst).
   * - P2
     - high
     - The top's trunk delays each tap by a fixed 6 to 12 buf_4 stages
       counted from the partition's old views. Resized partition trees
       change its pin-to-register latency, and two stages of mismatch
       (0.3 ns) exceed flat setup (+0.120 ns) and flat shift hold
       (+0.029 ns). The derates take about 0.1 ns of a cross-level path per
       ns of insertion.
     - Tap delays derived from the new partition views by script, core_clk
       insertion budgeted to about 4.5 ns, flat timing after every tree
       change.
     - flat timing and the clock check on each trial layout
     - covered, with one open point: ``balance_clocks`` sets every tap line and both scan_clk lines against the partition's mean register arrival from its slow view (1.683 ns), 42 core_clk and 25 scan_clk stages in top-16 (54 and 35 in top-15). On the trees-only trial the clock check passes at every corner, core_clk at most 3.400 ns at slow; flat timing fails at slow in func only on the partition's own -0.049 ns miss (three endpoints in each partition), with the top's own endpoints at +0.014 ns flat against +0.151 ns through the views and shift hold at +0.076 ns at fast. On the release layouts (port-15, top-17), built with the taps aimed 0.15 ns later as that trial measured, the clock check passes at every corner (core_clk 2.995 to 3.465 ns, skew 0.470 ns at slow) and flat timing passes every mode and corner (func setup +0.199 ns at slow, shift hold +0.110 ns at fast), with the top's own endpoints at +0.199 ns flat against +0.191 ns through the views (runs/release-1.3.rst). Open: the 0.15 ns offset is measured on one layout, not derived at each run
   * - P3
     - medium
     - A gate driven by a register's load enable alone stays closed on a
       synchronous clear, so a count loaded on ``write_accept`` but cleared
       on ``lane_flush`` keeps stale entries after a lane restart. The
       restart bench lets the first frame of a stream vanish at a stop, so
       it may not see this.
     - A gate's enable is the register's whole enable, every clear and load
       included.
     - an equivalence proof of each changed unit against release 1.2's RTL
       with gates taken as enables; restart seeds 1 to 48; gate simulation
     - not applicable as built: no gate or enable was added or changed, so no unit changed and no proof was run. Restart seeds 1 to 48 pass on the head's RTL (runs/restart.rst), and sign-off's gatesim passes the bench, the restart run included, on both levels' final netlists of port-14 and top-16 Release 1.4 gates banks whose enables hold such terms: each gate's enable is the bank's whole enable, ``make gate-proofs-port`` and ``make gate-proofs-top`` prove the 13 changed units register by register against release 1.3's RTL with each gate taken as its enable, with bad cases that drop a term, and sign-off's gatesim passes the bench, the restart run included, on both levels' final netlists. Restart seeds 1 to 48 on the gated RTL are in the release record.
   * - P4
     - medium
     - Fill is placed after the last repair. The partition's Metal2 must
       rise from 23.47% to 35%, and a 1.2% slowdown seen by extraction takes
       the +0.039 ns of the ``stat_ready`` path. The partition's TopMetal2 is
       empty by design, so its density alone cannot pass, and TopMetal2 fill
       in the partition gave 11,164 markers in run top-13.
     - Fill after the last repair (``flow/lib/fill.tcl``), one track and
       its spacing or more from every wire, 0.65 to 1.20 um by layer, and a
       keep-out band at the outline, 1 um inside the core on Metal1 to
       Metal5 and 5 um on the top metals. The partition's TopMetal2 left
       empty and its density judged on the whole block, its row kept.
       Timing and power read with and without fill on one routed database,
       and the re-layout to keep about 0.1 ns of setup margin before fill
       on the thin paths.
     - timing and power with and without fill on one routed database (run
       fill); ``make density``; ``make drc-flat``; both also run by
       ``make signoff``
     - partly covered: covered for release 1.2's databases in run fill, filled by this release's step. Every density rule of the whole block passes, the partition misses only TopMetal2, which its pending row leaves to the whole block, and the whole block's flat DRC finds 0 markers. On port-13's database sign-off's extraction, slacks and switching power are the same with and without fill (setup +0.039 ns), and the decaps add 0.013 mW of leakage. The density configurations and the flat DRC are run by ``make signoff`` on the release layouts, see the release record, and the first sign-off run of the partition's layout of port-15 gave +0.215 ns of setup. Open: fill taken as grounded metal, an upper bound, costs up to 0.158 ns on release 1.2's layout (0.052 ns on ``stat_ready``). Sign-off's extraction does not see fill at all, so no sign-off figure holds its coupling, and no floating-fill extraction was run. On the release layouts (port-15, top-17) ``make signoff`` ran both density configurations, the whole block passing every rule and the partition leaving only its pending TopMetal2 row open, and the flat DRC passed (runs/release-1.3.rst). On the same layouts ``make fill-timing`` takes every fill shape as grounded metal in OpenROAD's extraction and passes every case at both levels and flat, the partition's worst setup at +0.031 ns (from +0.215 ns) and the top's at +0.134 ns (run fill-timing).
   * - P5
     - medium
     - The SRAM wrappers already enable the memories only on an access, and
       the read response and dispatch copies already load only for their
       own port, so two of the four means save almost nothing. With every
       port at 16.0 mW the top's own 20.81 mW must still fall to about
       18 mW, and its 85 buf_4 delay stages were not counted.
     - Each means budgeted from a measured breakdown first, a trees-only
       trial measured before any RTL gating, the delay lines counted and
       shortened if the partition's latency falls.
     - the release 1.2 power record (runs/power-1.2.rst); sign-off's power
       on the trees-only trial
     - covered: the power record budgeted each means from sign-off's breakdown of port-13 and top-15 before any change, found 54 delay stages built (the script's table listed 85, 31 of them for channel taps that top-15 does not hold) and the memory enables and bus holds worth under 0.12 mW. The trees-only trial, measured first, gives 12.107 mW a partition and 64.199 mW for the block, the top's own cells 15.773 mW (20.804 in top-15), with the core_clk delay lines at 42 stages and 0.295 mW (0.376 mW) Release 1.4 budgets each gate from the gating table of run port-15 and top-17 and from the enable duty measured on the workload (``make gate-duty``, runs/gating-1.3.rst), and the release record counts the top's gate lines.
   * - G1
     - high
     - The top's trunk moves every pin of the clock mux's output net onto a
       tap, and the tree builder runs on the listed taps alone, so a new
       gate's clock pin becomes a tap sink and its bank sits behind the
       gate, 0.3 to 0.6 ns late (about 0.31 ns from CLK to GCLK at slow and
       two to four buf_8 levels below). With 750 to 986 of the top's 1,529
       core_clk flip-flops gated, the top's mean arrival moves 0.15 to 0.4 ns
       against flat setup of +0.199 ns and flat shift hold of +0.110 ns.
       Leaving the port banks ungated loses about 2.3 mW of the top's 4.72 mW
       estimate.
     - Each top gate hangs on a delay line of its own from its column's
       trunk leaf, set by ``balance_clocks`` from the mean arrival of the
       flip-flops behind it, with the gates' pins left out of the tap means.
       Port banks are gated only this way, balanced to the ungated sinks.
     - a top trial to the clock tree stage with a ``balance_clocks`` line for
       each gate, the clock check giving each gated net's mean against its
       tap, ``signoff run --early``, flat timing in both modes at slow and
       fast
     - covered: each of the top's 21 gates hangs on a delay line of its own from a branch buffer at its column's trunk leaf (``balance_clocks`` in flow/egr_top/trunk.tcl), and its gated net gets its own tree. On the clock-tree trial (runs release-1.4, Gating trial) every gated net of the top lay within 0.08 ns of its tap's target on placement estimates, and ``signoff run --early`` passed its three checks. On the routed trial top-18 the gated nets read -0.049 to +0.166 ns from the top's ungated mean at slow, and on top-19, whose lines aimed at the taps' routed offset of 0.15 ns, +0.013 to +0.173 ns, one over the limit, with the top's mean 0.055 ns after the partitions' against 0.05 ns. The lines of the release layout top-20 aim at an offset of their own, 0.075 ns, measured on top-19: its gated nets read -0.068 to +0.100 ns at slow and -0.033 to +0.024 ns at fast, the top's mean lies 0.022 ns after the partitions', and ``make signoff`` at the release commit passed the clock check at every corner and mode and flat timing in both modes at slow and fast (func setup +0.210 ns at the top's endpoints at slow, hold +0.098 ns at fast). Sign-off's clocks check passed the gated nets' slew at both levels. The lines cost 1.18 mW in top-18
   * - G2
     - high
     - The partition catches 27 of 30 and 17 of 20 mutants against bars of
       26 and 14, and the new enable expressions enter the draw. A mutant
       that drops the ``lane_flush`` term from a gate's enable leaves a count
       stale after a restart, which the restart bench may not see. It
       changes outputs, so no proof replaces it, the bench is locked, and
       ``--release`` allows no open row.
     - An RTL assertion beside each gated bank with a clear or reset-state
       term states what the term does; mutants run at both levels on the
       gated RTL before any layout.
     - ``signoff run --only mutants`` at both levels on the gated RTL, with
       no survivor on a new enable
     - partly covered: assertions stand beside every gated bank with a clear or reset-state term, and ``signoff run --only mutants`` ran at both levels on the gated RTL before any layout with both bars held (partition 27 of 30 and 19 of 20, top 27 of 30 and 18 of 20). Sign-off's mutant runs read the RTL without its assertions, so the assertions cannot catch a mutant there. At the top two survivors lie on a new enable, the map gate of ``desc_intake`` (the draw's 13 and 98 at the head), and the assertions ``map_switches`` and ``map_holds`` fire on both in RTL runs of those mutants outside sign-off. They stay survivors in sign-off's count, which the bars allow. The partition's survivors lie on release 1.3's logic
   * - G3
     - medium
     - ``u_top_regs/rdata_q`` is loaded every cycle in release 1.3. With an
       enable on the read's valid it holds between reads, so its next state
       differs and a register-matched equivalence check fails, although
       ``ack_rdata`` is equal because ``rdata_q`` is read only while
       ``rvalid_q`` is set.
     - The outputs are proved equal to release 1.3's by induction on a miter
       of both versions with the changed register unmatched, and the
       register-matched check is kept where a gate only replaces an
       existing enable.
     - the output proof on top_regs, with a bad case in which ``rdata_q``
       loads one cycle early
     - covered: ``make gate-proofs-top`` proves the outputs of ``top_regs`` equal to release 1.3's on a miter with ``rdata_q`` unmatched (abc pdr, about 5 s), and the register-matched proofs of the other gated units of both levels (``make gate-proofs-port``, ``make gate-proofs-top``). The bad case with ``rdata_q`` loaded one cycle early fails, as do the other damaged enables. Both run in CI
   * - G4
     - medium
     - Gating from a synthesis pass over the netlist's enables gives each
       enable one gate. It would gate the tx_clk read pointer of
       ``tx_async_fifo`` and hang the 66 flip-flops of ``rsp_match[p]`` in
       ``pb_arbiter`` on one gate, and no unit equivalence or bank budget
       would see either, since no RTL unit changes.
     - Every gate comes from ``clock_gate``, one or more for each budgeted
       bank.
     - a netlist check in CI, with its bad case, that every sg13g2_slgcp_1
       lies in a ``clock_gate`` instance and no gate is on tx_clk
     - covered: ``make gate-netlist-check`` passes on both levels' synthesized netlists (69 gates in the partition, 21 at the top, all ``u_cell`` of a ``clock_gate`` and none on a tx clock), and its bad cases (a bare gate, a gate moved onto tx_clk, a bare gate on tx_clk0 at the top) each fail with their own finding. Both run in CI
   * - G5
     - medium
     - The whole block's flat run with the kit's extra rules had no bound on
       its time: the partition's took 907 s, but the top's with the
       partitions as black boxes had not ended after 2 h 47 min (runs
       drc-1.1), and inside ``make signoff`` it would wait for hours or fail
       on its time-out.
     - The flat run with the extra rules is timed on release 1.3's filled
       layouts first, to its end, in its own configuration and folder
       outside ``make signoff``, or run in windows of the top with what was
       not checked said plainly.
     - that run, carried to its end with its markers listed
     - partly covered: the partition's extra rules pass alone on the filled layouts (0 markers, 1,203 s on release 1.3's, 1,120 s on release 1.4's), in the configuration ``egr_port_extra``. The whole block's flat run with them (``egr_top_flat_extra``, outside ``make signoff``) did not end on release 1.3's filled layouts: at four jobs the kernel's memory limit stopped three of its six parts after 80 minutes, while the three latch-up parts that ended found 0 markers, and at two jobs one process of 23.5 GB was stopped after 147 minutes. Its patience of 12 is therefore not yet set from a run that ended. In its place the extra rules ran in 26 windows of the top (``make extra-rules-windows``, run record drc-extra) and kept no marker on top-19's stream nor on the release's top-20 (49 minutes at six jobs), with the memories' insides beyond a band of 5 um, the 33 seal ring rules and density left out
