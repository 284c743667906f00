Release 1.0
===========

Release 1.0 of Limestone-EGR is commit 442f0ba, with the layouts of runs
port-10 and top-11. At that commit ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS egr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS egr_top: 31 passed; not applicable: frozen, rebuilt, faults

and the whole runs without ``--release`` gave ``SIGNOFF PASS egr_port: 29
passed`` (commit cbca883) and ``SIGNOFF PASS egr_top: 30 passed`` (commit
b2ee267). The release bars leave the kit's extra DRC rules out for a block
of over 10,000 cells, and ``signoff/pending`` is empty. The project's own
checks pass on the same layouts: the scan shift simulation, the clock check,
flat timing, the reset report (runs/resets.rst), the four-state simulation,
the floorplan check and the hand-off read-back, with every bad case
rejected.

Clean rebuild
-------------

``make signoff`` (``FLOW_CORES=8``) on a clean clone of commit f205ca5, which
differs from 442f0ba only in runs/index.rst and doc/integration.rst, with an
empty build folder and HOME, ran in 84 minutes and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS egr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS egr_top: 31 passed; not applicable: frozen, rebuilt, faults
   scan shift: PASS egr_top: 8 chains of 1336/1336/1336/1336/1335/1335/1335/1335 flops, flush and reset
   PASS flat_timing slow func (and slow shift, fast func, fast shift)
   PASS xprop: control outputs known in 267 core cycles after the reset sequence
   PASS views_timing egr_top func slow setup: 0.0116 ns, sign-off 0.0116 ns, difference 0.0000 ns

with the clock check, the reset report, the floorplan check and every bad
case as before. Its ECO rounds read the same figures as port-10 and top-11,
and its hand-off netlists, DEF, LEF, pin order and constraints have the same
checksums as the release's below. Its GDS differs in time stamps, its SPEF
in the date line, and its Liberty in the order of its groups.

Hand-off views
--------------

``build/handoff``, built from the final databases at this commit (the only
uncommitted change then was the integration notes), with its manifest:

.. code-block:: text

   commit 442f0ba705fa1d390c35b0bb8d2bbb5098df9389
   changed  M doc/integration.rst
   b159da0d9a2408787732c40ec988f4cdd546af26b60ca036fecf6c0da8017278  egr_port/egr_port.def
   93178687e727cf492ae4323fabfb53c1a79cc943b6de8e9fd2155c21e9139e1f  egr_port/egr_port.fast.spef
   ac72e0b465e7e6cf93e3da5dcf1aa9c990a3167678f46d220b6fadf8e3c59fbb  egr_port/egr_port.func.fast.sdc
   e76e147cb22252a32e926b2848c4563ea303c7ab4d086e879094b956374c5e08  egr_port/egr_port.func.slow.sdc
   131d3648a25e2dde31a7b619140477a72a54318a9301ff044e3f030f2351b447  egr_port/egr_port.func.typ.sdc
   44d1c54c35abf29021ef96dbe325a2daa20a24e9bba2e1c969a156f35cb7308e  egr_port/egr_port.gds
   ede8009432a48e190492f70e47c03a9e003687dc26a6cb4e0fc0f995905caf4a  egr_port/egr_port.lef
   f0f5a405fe1c62b59425315ef0a554e276ebfcd90f97ec3f626603335e40fafa  egr_port/egr_port.pins.csv
   100a5890b79f5ca11a5c6c788ef3b92b53de8fd65314c12338c9c70978ddef1d  egr_port/egr_port.shift.fast.sdc
   0aa23734bad7413cb17b88c8ab4411a593f43e570e4de6d39f247789d7740361  egr_port/egr_port.shift.slow.sdc
   666805624f64baa68e8f523a1dc2b82b980bb2a4305757dc017353ecf1602f00  egr_port/egr_port.shift.typ.sdc
   3cce91014e993a361d1518b7096fc3d13d076387ce44fff5557144dbe0f9e35e  egr_port/egr_port.slow.spef
   5aa887385e12085d29812b298c2d176ae430cf2a09bf66f9f3c6686e2850a866  egr_port/egr_port.typ.spef
   51cdb111184b620156f1b9ba5d5ecd54ce7fa6bc4aa192689e0786e3449245eb  egr_port/egr_port.v
   90c71656e66065be9c008e7e4ca494d19d2112d9fa94148c03b47ccb37668aed  egr_port/egr_port_fast.lib
   a5b744a3b11cc7ea52e50d517c379556b3477bc152892d0719e2e940dcb6afc2  egr_port/egr_port_slow.lib
   46bdc6d461f7c66e2b50ea704d1335ed7e6866c61e086ce56644023cb4a3a78e  egr_port/egr_port_typ.lib
   015a355c62c46179d3792818e135ae77a0abd35aea6e27869c928a1a4559fc85  egr_top/egr_top.def
   1038578fecad8b6f4ec2ede1c523dda4cc6bf474b9786a915337afa037e8171c  egr_top/egr_top.fast.spef
   6fce8f2dfc33cab941b36382eb1793b286e39ddd2d20962647d9bc911d0174c6  egr_top/egr_top.func.fast.sdc
   b7a00fafc19dc393dee752d9d6b0273bdb8eb0e248a3533719f903863a690cca  egr_top/egr_top.func.slow.sdc
   c4623f3494ea76554bea4280967b42357922c88df9a3a51e49cf6f4727989fe0  egr_top/egr_top.func.typ.sdc
   e435ebb58fa2ec4a94b6d3dfb0112166fc64907d7100c8b85fc4f39793d7aedd  egr_top/egr_top.gds
   3c37ba7e214fd5fac00abd0dfaad508b0751bd0c54623e4437d8816750d220ed  egr_top/egr_top.lef
   81723a689353bdb99a7c1438ff437803314f285b74402c445bdac553d3c6a5b0  egr_top/egr_top.pins.csv
   11368765577a0d78fad1607ea3a20f54874b1d496b27e2bdf335081de2b5878b  egr_top/egr_top.shift.fast.sdc
   858a5d0a0f61a1b49d0467e6b89fbbbcb1292e8da2ea96d14c8727dec87f2ca0  egr_top/egr_top.shift.slow.sdc
   53b312c138b4f2ba59247bb42f978e247960c8a79eb37e5f5069002335589e40  egr_top/egr_top.shift.typ.sdc
   6e348ba9cbbe6c2cb985a1245e6354da276068326fde6fc6dd7a10beb3ad8166  egr_top/egr_top.slow.spef
   75d3ca5377266340e4442d2e5f818fb43e42d99a81464b34c08ddb6dede4d553  egr_top/egr_top.typ.spef
   dd5045c8bdcf3eff12edec263bcde5967e88b27ca8ee9ec9ccff20394d44ad35  egr_top/egr_top.v
   39db2dba0c372edc805d73d210f7091afb414bc392fcace4d80567761a6a1793  egr_top/egr_top_fast.lib
   05226a854490e40e874c5f698331a02e8cb0cf8de2b1307358efcccf8201a70c  egr_top/egr_top_slow.lib
   aabded9139c9670b53647a2e5249fdd9e06e96b701739c89a3c1b4daea442181  egr_top/egr_top_typ.lib

Read back with ``make views-check``, the hand-off constraints in a plain
``sta`` session give sign-off's worst setup and hold slack at every mode and
corner of both levels with no difference, and the top's DEF on the
partition's LEF is legal with all 242 partition pins in agreement with the
pin order and the Liberty. ``make views-check-bad`` rejects its five bad
inputs.

Open items
----------

- The kit's extra DRC rules were not run.
- The flow's wire estimates miss the 50 ps aim at the 20 worst endpoints at
  global route (runs/parasitics.rst).
- The restart acceptance run meets its 50,000-cycle bound at seed 1, which
  sign-off runs; one of six other seeds took 50,385 cycles.
