Release 1.1
===========

Release 1.1 of Limestone-EGR is commit 600eba7, with the layouts of runs
port-12 and top-14, on the RTL frozen at 94263e8. At that commit ``signoff
run --release`` gave:

.. code-block:: text

   SIGNOFF PASS egr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS egr_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0 (commit 442f0ba, runs port-10 and top-11) stays buildable from
its own commit.

What changed
------------

- The partition's supply grid is a mesh of Metal5 straps (1.6 um, each net
  every 37.8 um, along the rows' middles and over the memories) and
  TopMetal1 straps (specification, Supply grid). The straps take 13.2% of
  the Metal5 tracks, and the global route of port-11 has no overflow.
- Spare clusters at both levels: eight of 27 cells in each partition (216),
  six at the top (162), with flip-flops with set and reset, NAND2, NOR2,
  inverters, a mux, an AND-OR and buffers, inputs tied, outputs open, on no
  chain (specification, Spare cells). The floorplan check checks them.
- The partition's metal fill leaves TopMetal2 out. Its TopMetal2 fill stood
  within 3 um of the top's straps, which run top-13 showed when it checked
  the partition's stream flat (11,164 TM2Fil.c markers). Release 1.0's
  partition has the same 7,979 fill shapes.
- The top's ECO round runs a second time while the last one ends with a
  miss (top-12 ended one arbiter path at -0.065 ns).
- Run records give the worst setup and hold path of every mode and corner
  (``make worst-paths``), and the integration notes give each interface's
  path from its pins to the first register with its budget and slack from
  the hand-off views (``make interface-paths``).
- The cut resistance of the technology LEF is read by one procedure
  (``flow/lib/cut_resistance.tcl``) for the ECO round, the hand-off
  extraction and the correlation extraction.
- The restart acceptance run meets its 50,000-cycle bound at every seed
  run: 48 seeds at 43,620 to 48,655 cycles, 40 stops a clock in each state
  (runs/restart.rst).

.. list-table:: Release 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (port-10, top-11)
     - 1.1 (port-12, top-14)
   * - setup, func, slow, egr_port / egr_top (ns)
     - +0.046 / +0.012
     - +0.041 / +0.138
   * - hold, worst, egr_port / egr_top (ns)
     - +0.115 / +0.036
     - +0.141 / +0.031
   * - power, egr_port / whole block (mW)
     - 20.06 / 101.01
     - 20.22 / 101.69
   * - static IR drop, egr_port VDD / VSS
     - 0.051% / 0.072%
     - 0.054% / 0.051%
   * - static IR drop, egr_top VDD / VSS
     - 0.068% / 0.071%
     - 0.073% / 0.063%
   * - global route overflow, both levels
     - 0
     - 0
   * - placed cells, egr_port / egr_top (sign-off's count)
     - 17,057 / 11,978
     - 17,256 / 12,241, with 216 and 162 spares
   * - cells of the whole block (4 x partition + top)
     - 80,206
     - 81,265
   * - utilization after routing, egr_port / the top's own regions
     - 66.8% / 35.8%
     - 67.1% / 36.0%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Clean rebuild
-------------

``make signoff`` (``FLOW_CORES=8``) on a clean clone of commit db1ca37, with an
empty build folder and HOME, ran in 92 minutes and ended with exit 0. Commit
600eba7, which changes only README.md, doc/ and runs/ from it, was pulled
into the clone once both levels had been built and before the release runs.

.. code-block:: text

   SIGNOFF PASS egr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS egr_top: 31 passed; not applicable: frozen, rebuilt, faults
   scan shift: PASS egr_port: 2 chains of 1128/1127 flops, flush and reset
   scan shift: PASS egr_top: 8 chains of 1336/1336/1336/1336/1335/1335/1335/1335 flops, flush and reset
   PASS clock_check slow func (and shift, typ and fast)
   PASS flat_timing slow func (and slow shift, fast func, fast shift)
   PASS reset_report flat slow func (and every level, mode and corner)
   PASS xprop: control outputs known in 267 core cycles after the reset sequence
   detail: PASS floorplan.egr_port.spares 8 clusters, 216 cells of 15018 (1.44%)
   final: PASS floorplan.egr_top.spares 6 clusters, 162 cells of 10919 (1.48%)
   PASS views_place: 4 partitions on the LEF, 242 pins agree with the pin order and the Liberty

with every bad case rejected and the worst paths and interface tables
written. Sign-off's record check compared both levels with the rows of
port-12 and top-14 and passed. Its ECO rounds read the figures of port-12
and top-14 (the top's -0.113, -0.065 and then 0.000 ns), and its hand-off
netlists, DEF, LEF, pin order and constraints have the checksums of the
views built beside those runs. Its GDS differs in time stamps, its SPEF in
the date line, and its typical Liberty in the order of its groups, as in
release 1.0.

The own checks on it: core_clk 2.894 to 3.418 ns, skew 0.524 ns at slow
(1.254 to 1.448 ns, 0.194 ns at fast); tx_clk 0.608 to 0.618 ns, skew
0.010 ns; flat timing met at every mode and corner, worst func setup
+0.120 ns at slow and worst shift hold +0.029 ns at fast (an
``fe_desc_ready`` output); every one of the 3,600 reset pins of the flat
design covered, worst recovery 1.503 ns (the ``core_rst_n`` bound into port
1) and worst removal 0.224 ns (the lane activity synchronizer); 76 spare
flip-flop clocks reported as tied.

Hand-off views
--------------

``build/handoff`` of the clean rebuild, built from the final databases at
commit db1ca37, with its manifest:

.. code-block:: text

   commit db1ca378f70d6ef882228629216c2a5565d6210a
   554efae129cc13b5b0e4ced2eaa19e72c0c30d81f473d90e9bba48d9dcaac470  egr_port/egr_port.gds
   f4de1ba3d988e150f8f2a2fe715eca192303f3d561acf79cbfa2fe3db9acfecd  egr_port/egr_port.v
   08642ea3aa2a00e726b1240b93dee4ef8ce70442afe859fba311f9992f142d00  egr_port/egr_port.def
   ede8009432a48e190492f70e47c03a9e003687dc26a6cb4e0fc0f995905caf4a  egr_port/egr_port.lef
   f0f5a405fe1c62b59425315ef0a554e276ebfcd90f97ec3f626603335e40fafa  egr_port/egr_port.pins.csv
   d249d9e8de011f7c3c6522c9f182b56cf9a48418f9b7ccf5dd2be50fd2549fc1  egr_port/egr_port_slow.lib
   e25d959ee78ec6e515c905c1a51d58a463d6f7215a1c49af6131f5314907f772  egr_port/egr_port.slow.spef
   23c37b81e2236f28728defb50540513a72f01b46051e589a1d685fffcd61c4d6  egr_port/egr_port_typ.lib
   e4578a3cd493c3de458920581a2cf2c78191675550c9adbab87db63c221107e9  egr_port/egr_port.typ.spef
   b26e3c9ef1cb1b91751b5ebbf08a49faad79527b1234545b6c95f5e19c03abf5  egr_port/egr_port_fast.lib
   8a5fb9ba206488a9944e41e037bd1c670e620005a6486edab3befb3d72e947f2  egr_port/egr_port.fast.spef
   0d81c42fc2084a78481938be95ddd51d7261d06c279ff2afdcb9e5c551b6659c  egr_port/egr_port.func.slow.sdc
   564d5c853ce42de9f95a500ee652dda7db006f2b8f5c1a8051cb61de53104c24  egr_port/egr_port.func.typ.sdc
   84e004258596d72d3c76bfd760d9d38af8000bb2e6cc576ac9d2da533d512d81  egr_port/egr_port.func.fast.sdc
   5ce837b4804a6043c6db9f8231758fee29ad0f0e2e3a07f7d6183c35b1022dab  egr_port/egr_port.shift.slow.sdc
   98aa6ca46695d11c8f36bbb2e431bdbe3043c39f684c07f899a9e712a2aa10b2  egr_port/egr_port.shift.typ.sdc
   7a094f94f5c3e9d4db624257417aa597f287c6904283d3c47a2f2efe93a0e143  egr_port/egr_port.shift.fast.sdc
   420fc1fd64dc8956bfee3a804760d41f071a6ff62e7bd1ba7583df31d6c6579d  egr_top/egr_top.gds
   ab88f68b006aef3893687837b5af9d4f1f0a6a7bee0a897543e1dd960f1a4661  egr_top/egr_top.v
   b22b71f28c4c8fccecc57eb3ddbc64f4bb841ba51e57166f6c93fccee86fc559  egr_top/egr_top.def
   3c37ba7e214fd5fac00abd0dfaad508b0751bd0c54623e4437d8816750d220ed  egr_top/egr_top.lef
   81723a689353bdb99a7c1438ff437803314f285b74402c445bdac553d3c6a5b0  egr_top/egr_top.pins.csv
   add583e31cb5f767963bca4565128bb19df3b11d72e72ac578c7b255c1b7f1b5  egr_top/egr_top_slow.lib
   4574b93fbfe52258c4f412059fd57489d1b172ec3c80ef22e6fd6f1268610297  egr_top/egr_top.slow.spef
   ee88ea5de8298e4e6f791fbd2bf31e3fe76905ffdc7c218e68b44b1486111bb3  egr_top/egr_top_typ.lib
   63f39a7a5548189e17f8ef50f0ffa1a4b7ae3970a0c19e429cd28335487535c7  egr_top/egr_top.typ.spef
   dc624639427b65f5ad8968f24a121a5564f7944a28460a1e183407932973f640  egr_top/egr_top_fast.lib
   6489a60cbf3658fd8212a3defbd0e5b78d7c267ad6a592476f4a8e7b402d3053  egr_top/egr_top.fast.spef
   9ea5c8d9b2a93febb1f6a605ef6910627eee2ff773e2fa4cb93f1ac323da9f5a  egr_top/egr_top.func.slow.sdc
   4616615fce2c8c7470b14af3a8096880940d80eb5bd5c4d23ef4feb4e78fd00b  egr_top/egr_top.func.typ.sdc
   87abdc50d50155dae552ae6c40de90771d80dc27f44f57bdb9767cee81a8037c  egr_top/egr_top.func.fast.sdc
   1f65fd2ccc35587744ed290c71585a424da7a42778005e68a457a6d1e17eb274  egr_top/egr_top.shift.slow.sdc
   a815e1bda9230b386bf231b4c348198958dac807816e5cd76e7f117fdcda87eb  egr_top/egr_top.shift.typ.sdc
   5cdab8d369ff03c2614125033b42a181fed13ac5c43de7c5b78367085e721228  egr_top/egr_top.shift.fast.sdc

Read back with ``make views-check``, the hand-off constraints in a plain
``sta`` session give sign-off's worst setup and hold slack at every mode and
corner of both levels with no difference, and the top's DEF on the
partition's LEF is legal with all 242 partition pins in agreement with the
pin order and the Liberty. ``make views-check-bad`` rejects its five bad
inputs.

Open items
----------

- The kit's extra DRC rules were not run, and sign-off's drc did not check
  density.
- No flat DRC of the whole block was run. Sign-off's top-level drc takes a
  signed-off partition's stream as judged, and only run top-13's flat check
  showed the partition's TopMetal2 fill against the top's straps. Release
  1.0's stream has that fault.
- The forwarding engine's inputs pass logic before their first register and
  meet their 4.4 ns budget by 0.138 ns; the partition's statistics ready
  meets its 4.0 ns budget by 0.041 ns, its worst path.
- The top needs its second ECO round to close setup.
- The flow's wire estimates miss the 50 ps aim at the 20 worst endpoints at
  global route (runs/parasitics.rst).
- ``make egr_top-place`` stops in its flow checks (runs/top-12.rst).
- The restart run's highest of 48 seeds ends 1,345 cycles inside its bound,
  sign-off runs seed 1 only, and every port runs with verification on.
- The spare flip-flops are not dont_touch, and timing reports list them as
  unclocked.
