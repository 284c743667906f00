top-15: the top's metal-only change of release 1.2
==================================================

The change of release 1.2 made on top-14's final database, the top of
release 1.1, by ``make egr_top-metal-eco egr_top-eco-views`` (8 threads),
on the views and stream of port-13: ``ID`` reads 0x4547_0118. Bit 4 of
``ack_rdata`` loads 1 when an access to ``ID`` finishes (specification,
Metal-only change of release 1.2). ``signoff run signoff/egr_top_eco.toml
-j 8 --record``, after port-13's run had passed, gave ``SIGNOFF PASS
egr_top_eco: 31 passed`` (rebuilt, faults and record not applicable), with
frozen and levels passing on port-13's run.

Spare cells
-----------

The regs cluster gave ``spare_regs_inv_0`` (``hit_id`` from ``_0517_``),
``spare_regs_nor2_0`` (load enable and not WAIT_REPLY, from ``_0375_`` and
``state[3]``) and ``spare_regs_ao21_0`` (the new D), each taken whole. It
keeps 17 of its 20 cells free (2 flip-flops, 4 NAND2, 3 NOR2, 3 inverters, 2
MUX2, 1 A21O, 2 buffers), and the access, dispatch, stats0, stats1 and
arbiter clusters keep all 20.

The first edit built the term from ``hit_id`` and ``state[1]`` (ISSUE), as
the RTL reads. Sign-off's equiv failed on it: ``fail registers: 1 of 1664
registers' next states differ from the synthesised netlist:
u_top_regs.ack_rdata[4]``. The one-hot state register gives the case
statement's branches by single bits, and in states that it never reaches
(``state[1]`` and ``state[3]`` both set, say) that term differs from the new
RTL's logic. The new RTL's synthesis builds bit 4 the way it builds bit 3,
from the load enable and ``state[3]``, and a simulation of the old and new
synthesised ``top_regs`` at 200,000 random register states found the
difference to be exactly (load enable and not ``state[3]`` and ``hit_id``).
The second edit makes that term, and equiv passes.

The first layout of the second edit left ``spare_regs_lo_4`` under Metal2's
minimum area at 2041.92, 126.42 um, because the trimming had removed a patch
that held the area of a kept via stack. Trimming now keeps a patch while a
kept wire touches it, and sign-off's routing check passes.

Figures
-------

7 nets were routed again (350 new shapes on Metal1 to Metal4 and Via1 to
Via3), and three tie nets lost inputs. Sign-off's frozen figures are 0 cells
added, removed, resized or moved and 11 nets rerouted, with Metal5 to
TopMetal2 and their vias unchanged. 5 fill shapes on Metal4 stood within
1.0 um of a new wire and were taken out, and 3 were placed again.
``make eco-stream-check`` finds the partition cell in the top's stream equal
to port-13's stream on every layer, and release 1.1's top against port-13's
stream fails it.

``make eco-slack-compare`` finds no negative slack and no endpoint that
appeared or went at the top. The worst func setup is +0.143 ns before and
+0.142 ns after, and the worst shift hold +0.028 ns at both, on the flow's
extraction with the committed constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-14
     - top-15
   * - setup, slow (sign-off)
     - +0.138 ns
     - +0.137 ns
   * - hold, fast (sign-off)
     - +0.031 ns
     - +0.031 ns
   * - power of the whole block (workload)
     - 101.69 mW
     - 99.81 mW
   * - IR drop VDD / VSS
     - 0.073% / 0.063%
     - 0.073% / 0.064%
   * - DRC markers
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - placed cells, cell area
     - 12,241, 218,652 um2
     - 12,241, 218,652 um2
   * - wire length
     - 1,496,370 um
     - 1,496,921 um
   * - bench cycles, coverage, mutants
     - 33,390, 100% / 99.79%, 100%
     - 33,245, 100% / 99.79%, 100%

The power differs because the patched bench's workload queues its frames
under the new class map. The synthesis of the new RTL has one cell more
than 1.1's (6,537 against 6,536), which changes no cell of the layout.

Not checked by this run: the partitions inside the top's stream, which
sign-off's drc takes as judged by port-13's run. The whole block's flat DRC
of the changed streams (``make drc-flat TREE=build/eco``, 6 threads, 1,690 s)
found 0 markers in 590 rules, with only the top's two 256x32 memories left as
black boxes. The kit's extra rules and density were not run on this release.

.. include:: top-15-paths.inc
