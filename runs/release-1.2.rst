Release 1.2
===========

Release 1.2 of Limestone-EGR is commit 6b29028, a metal-only change
of release 1.1 (commit 600eba7) made on the layouts of runs port-12 and
top-14, which gives runs port-13 and top-15. At the release commit ``signoff
run --release`` gave:

.. code-block:: text

   SIGNOFF PASS egr_port_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS egr_top_eco: 32 passed; not applicable: rebuilt, faults

Release 1.1's sources, scripts and configurations are unchanged, and make
still rebuilds and signs it off (``make eco-base-check``, ``make
signoff-1.1``). Release 1.0 (commit 442f0ba) stays buildable from its own
commit.

What changed
------------

- ``CLASS_MAP`` and the map in use reset to 0x00FA_C681, so that priority 0
  maps to class 1 and priority 1 to class 0 (IEEE 802.1Q, Table 8-5, eight
  classes), and a port that software never configures sends background
  frames behind best-effort ones.
- ``ID`` reads 0x4547_0118, with the metal revision 1 in bits [7:4] (0 in
  release 1.1). The interface manual gives both releases' values.
- The change is made from spare cells placed in release 1.1 and new wires on
  Metal1 to Metal4 and Via1 to Via3 (specification, Metal-only change of
  release 1.2): in the partition four inverters and four NOR2 gates of the
  regs and intake clusters around the four changed flip-flops, at the top an
  inverter, a NOR2 and an A21O of the regs cluster for bit 4 of the read
  data. No cell is added, removed, moved or resized.
- The RTL and testbench changes are patches in ``eco/`` that make applies to
  a copy (``make eco-src``), and the patched bench checks ``ID``,
  ``CLASS_MAP`` after reset and the order of a priority-0 and a priority-1
  frame under the reset map, each seen failing on release 1.1's RTL
  (``make eco-bench-bad``).
- Each level has a change configuration (``signoff/egr_port_eco.toml``,
  ``signoff/egr_top_eco.toml``) with the same locked limits, a [frozen]
  table that starts from release 1.1's final database and holds ports, clock
  tree, placement, base layers, pins, pin order, outline and Metal5 to
  TopMetal2, with no exception, and goals of no cell added, removed, moved
  or resized.

Masks
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Changed
     - Unchanged (sign-off's frozen check)
   * - egr_port
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (new wires, cut-back
       tie nets, fill beside new wires on Metal2 to Metal4)
     - every base layer, Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2
   * - egr_top
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (new wires, cut-back
       tie nets, fill beside new wires on Metal4), and the partitions' cells
     - every base layer of the top's own cells, Metal5, Via4, TopVia1,
       TopMetal1, TopVia2, TopMetal2

.. list-table:: Release 1.1 and 1.2
   :header-rows: 1

   * - Figure
     - 1.1 (port-12, top-14)
     - 1.2 (port-13, top-15)
   * - setup, func, slow, egr_port / egr_top (ns)
     - +0.041 / +0.138
     - +0.039 / +0.137
   * - hold, worst, egr_port / egr_top (ns)
     - +0.141 / +0.031
     - +0.141 / +0.031
   * - power, egr_port / whole block (mW, each release's workload)
     - 20.22 / 101.69
     - 19.75 / 99.81
   * - static IR drop, egr_port VDD / VSS
     - 0.054% / 0.051%
     - 0.054% / 0.050%
   * - static IR drop, egr_top VDD / VSS
     - 0.073% / 0.063%
     - 0.073% / 0.064%
   * - flat timing, func setup slow / shift hold fast (ns)
     - +0.120 / +0.029
     - +0.120 / +0.029
   * - recovery / removal, worst (ns)
     - 1.503 / 0.224
     - 1.502 / 0.224
   * - core_clk insertion and skew, slow (ns)
     - 2.894 to 3.418, 0.524
     - 2.897 to 3.420, 0.523
   * - DRC markers, LVS, each level
     - 0, clean
     - 0, clean
   * - DRC of the whole block flat
     - 0 markers (run drc-1.1)
     - 0 markers
   * - cells, egr_port / egr_top
     - 17,256 / 12,241
     - 17,256 / 12,241
   * - spares used, egr_port / egr_top
     - 0 / 0
     - 8 / 3

Clean rebuild
-------------

``make signoff`` (``FLOW_CORES=8``) ran on a clean clone of commit 9023508,
with an empty build folder and HOME. Commits ada79aa (the four-state bad
case's expected output under the new map) and 4a15d91 (records only) were
pulled into the clone while release 1.1's top was still in its flow, before
any own check ran. The run took 130 minutes and rebuilt release 1.1, whose
netlists and DEF equalled the manifest of runs/release-1.1.rst:

.. code-block:: text

   PASS eco-base-check: egr_port/egr_port.v f4de1ba3d988e150f8f2a2fe715eca192303f3d561acf79cbfa2fe3db9acfecd
   PASS eco-base-check: egr_port/egr_port.def 08642ea3aa2a00e726b1240b93dee4ef8ce70442afe859fba311f9992f142d00
   PASS eco-base-check: egr_top/egr_top.v ab88f68b006aef3893687837b5af9d4f1f0a6a7bee0a897543e1dd960f1a4661
   PASS eco-base-check: egr_top/egr_top.def b22b71f28c4c8fccecc57eb3ddbc64f4bb841ba51e57166f6c93fccee86fc559
   SIGNOFF PASS egr_port_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS egr_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS  drc          3 of 3 items passed, 1492 s        (egr_top_flat, the whole block)

The change repeated port-13 and top-15: its hand-off netlists, DEF, LEF,
Liberty views, pin order and constraints have the checksums of the views
built beside those runs, and its streams and parasitics differ only in time
stamps and the date line. Every own check passed, and every bad case was
rejected, but one: ``eco-stream-check-bad`` could not read release 1.1's top
stream, which no stage of the run had written (``FAIL stream_compare:
cannot read build/egr_top/final.gds``), so the target failed. Commit 6b29028
makes ``make eco`` build release 1.1's streams, and a second ``make signoff``
in the same clone, at that commit, built those streams, repeated the
change's stages as unchanged, ran both change configurations and the flat
DRC again and passed whole in 45 minutes, with exit 0:

.. code-block:: text

   SIGNOFF PASS egr_port_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS egr_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS  drc          3 of 3 items passed, 1478 s        (egr_top_flat, the whole block)
   scan shift: PASS egr_port: 2 chains of 1128/1127 flops, flush and reset
   scan shift: PASS egr_top: 8 chains of 1336/1336/1336/1336/1335/1335/1335/1335 flops, flush and reset
   PASS clock_check slow func (and shift, typ and fast)
   PASS flat_timing slow func (and slow shift, fast func, fast shift)
   PASS reset_report flat slow func (and every level, mode and corner)
   PASS xprop: control outputs known in 267 core cycles after the reset sequence
   PASS stream_compare egr_port: the top's copy equals the partition's stream on every layer
   PASS slack_compare (every level, mode and side)
   PASS eco-gatesim: ID 45470118 and CLASS_MAP 00fac681 at every port, 426 core cycles

with all 31 bad cases rejected, among them release 1.1's top stream against
the changed partition (``release_top: rejected as expected (FAIL 131
instances in the partition's stream only, in egr_port)``). The release runs
above were made in that clone at 6b29028, once the second run had passed.

Hand-off views
--------------

``build/eco/handoff`` of the clean rebuild, built by ``make eco-views`` from
the change's final databases, with its manifest as the second run wrote it
(the first run, at commit 4a15d91, gave the same checksums):

.. code-block:: text

   commit 6b2902827b49f59587d640cb2118e8aa305e826a
   dca210e8f3ca61dbfd2c975b6447d44de8bec132d39f8f31eb7f8492a15f1108  egr_port/egr_port.gds
   d171481f2c2f916009269311cc15e9128c3f598b96ffbe8c297638277616b837  egr_port/egr_port.v
   735ccdaa390d5afbdb4d525c19d5a1743f461138ce0f408b87b874e01569a51f  egr_port/egr_port.def
   ede8009432a48e190492f70e47c03a9e003687dc26a6cb4e0fc0f995905caf4a  egr_port/egr_port.lef
   f0f5a405fe1c62b59425315ef0a554e276ebfcd90f97ec3f626603335e40fafa  egr_port/egr_port.pins.csv
   56dfac14cf18a15d8e47e2603a369e2d40be35c0834d515f969021fd531b7564  egr_port/egr_port_slow.lib
   14360dc551283eaec4c80ce5cc0532b45dd305b74fdd9110974e4b63a56f2c21  egr_port/egr_port.slow.spef
   56dd7e90aadcf511f28a63e19df550f3f58dcaca28dfb876d9cfbe06ceb3c0d5  egr_port/egr_port_typ.lib
   4eee120c1b0321793229e9f2b5ff837636a2cec547bdc2cab42767860e16b7f4  egr_port/egr_port.typ.spef
   d377f2d6f74c9a3a82d5a78c0b0fe4bec28b1203d11f17c49b0d535d2d440306  egr_port/egr_port_fast.lib
   dbe849bf3009e7ddcf0bb88963ccbacb1fa1956175af24b2c482c0e7bfee91cd  egr_port/egr_port.fast.spef
   2d190e540f41d83c096311f608298a20018df209a4dfd77b650b0ac8a86867a2  egr_port/egr_port.func.slow.sdc
   c237a7b605a48cb870910fde9f13229c9249334336f97656a15722640c001ea0  egr_port/egr_port.func.typ.sdc
   6ce89be856f5e28936985281d2214b10fb41d1d0f628ecf048d3976d577b9b71  egr_port/egr_port.func.fast.sdc
   7e432c108c959202b319492a54f6bc6b1bd3ffb7452cdd46a9dfe94bc47a3b09  egr_port/egr_port.shift.slow.sdc
   1b92678128e1cbf09865b8370e7f2a9873c33a3119e9c2b49e56215f3b22ffa2  egr_port/egr_port.shift.typ.sdc
   0e73726e080084ee39ea0128a41be4a848cd751ea836d310f57b28804e92fbd7  egr_port/egr_port.shift.fast.sdc
   72dae71b7ee185c67255bda4d109eb643b02966ddbce679f8e8a8abb2283b29d  egr_top/egr_top.gds
   9cdb7cc584a99fcda17d050ed7221eeec58b8e92b4c98f9ab102afbb1489dae5  egr_top/egr_top.v
   a22a81b5865966658af82ee04b76abb74aa254018b7257b7b9bdb020efb27844  egr_top/egr_top.def
   3c37ba7e214fd5fac00abd0dfaad508b0751bd0c54623e4437d8816750d220ed  egr_top/egr_top.lef
   81723a689353bdb99a7c1438ff437803314f285b74402c445bdac553d3c6a5b0  egr_top/egr_top.pins.csv
   08b59678fbfd85c114e8d6318dd31bf3439eefd2487fa195396bba74c3791651  egr_top/egr_top_slow.lib
   364d437d8f9e03003d9b2ea1e0d67454ac05647fa0ded4faec6a3ebb9253b09a  egr_top/egr_top.slow.spef
   f4893f8495ee4f63774e1b73b019eecbbe9af4c5db1c6368ed28ebe3d25f42be  egr_top/egr_top_typ.lib
   3ca9bc96f168d03d6fd83f6e8c5b362d2d4304e2d0c1fbbc73dbbe0c0c1e6bbc  egr_top/egr_top.typ.spef
   e97ad76ece25a03cf8ca582269ba70ed6c550689391273c5b557587ede9e4e10  egr_top/egr_top_fast.lib
   a719d8db75dd983019c66500cda2a2575addb8a501d631590677b353a710a6d2  egr_top/egr_top.fast.spef
   e22a547514270a8065d75306782db1ff4892cb6e50f09b6dd670f71ea3c58960  egr_top/egr_top.func.slow.sdc
   0f6f7c14d5ae7ecf1408dd1e5dc2ea07f0c2c77fff564d41131cbda1217fc2a7  egr_top/egr_top.func.typ.sdc
   8c3d24d23fdee6aa544d3ff0b47e6b9a6daf55ecbf11172c3636b353afbdb575  egr_top/egr_top.func.fast.sdc
   1e4817a1be6d7212d06ec7f61f977c36b87afa765b83acf3e2ae52863f2f2569  egr_top/egr_top.shift.slow.sdc
   abe2e886dc12468891fcf388eb3aaea73f0379754e8b8625aba1e427c3db8d21  egr_top/egr_top.shift.typ.sdc
   93fdbc282f11e643427fd26f795072fc364337ea7744bf393a6535ced9f223c2  egr_top/egr_top.shift.fast.sdc

Flat DRC, density and extra rules
---------------------------------

Sign-off's drc on the whole block, with the partitions checked inside the
top's stream (``signoff/egr_top_flat.toml``, ``make drc-flat``), found 0
markers in 590 rules on release 1.1 (run drc-1.1) and on release 1.2. Only
the top's two 256x32 memories are black boxes there. Density and the kit's
extra rules were run on release 1.1 only, since release 1.2 changes no
density figure beyond its few moved fill shapes: the extra rules found 0
markers on the partition, and density misses the kit's minimum over the
block on Activ (32.01%) and on Metal1 to Metal5 (24.05 to 31.87%), and on
Metal2 to Metal4 in some windows (runs/drc-1.1.rst). Those wait for a
full-mask release, and the integration notes say what the chip's fill must
add.

Open items
----------

- Density misses stand as pending rows of the density configurations.
- The kit's extra rules were not run on the whole block, nor on release 1.2.
- Tie-net trimming takes only spare inputs that end a branch of their tie
  net. A larger change may need a tie net routed again.
- Sign-off counts 21 nets rerouted in the partition, where the wire data of
  20 nets differ from release 1.1's (16 routed again, 4 tie nets cut back).
- The restart acceptance run was run at seed 1 only on release 1.2 (in
  sign-off's bench and gatesim).
- The forwarding engine's and the partition's statistics ready inputs pass
  logic before their first register, as in release 1.1.
- The spare flip-flops are not dont_touch, and timing reports list them as
  unclocked.
