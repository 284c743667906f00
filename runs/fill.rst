fill: the block's fill on release 1.2's layouts
===============================================

The fill step of release 1.3 (``flow/lib/fill.tcl``, with the rules that
``flow/lib/fill_rules.py`` writes) was run on copies of release 1.2's final
databases, those of port-13 and top-15, by the commands of the final and
gds stages of ``flow/flow.mk`` on 4 threads, at commit edc7954 (the next
commit changes only labels and unused counters of ``fill.tcl``). It took 1 min 33 s for the
partition and 2 min 0 s for the top, fill, final report and stream
together. The streams were then read by sign-off's drc under the density
configurations and by the whole block's flat DRC, and the partition's
extraction, timing and power were compared on the same routed database with
and without the fill. The signed-off databases of release 1.2 were not
changed.

What is filled
--------------

The step runs after the last repair, in place of the stock metal fill, so
that no later step moves a wire next to the fill.

.. list-table::
   :header-rows: 1

   * - Layers
     - Fill
     - Held in the database as
   * - Activ, GatPoly
     - the kit's fill cells, the widest first (``sg13g2_fill_8`` down to
       ``sg13g2_fill_1``), then a ``sg13g2_decap_4`` on each four free
       sites of a ``fill_8`` or ``fill_4`` that no signal wire, via or
       patch on Metal1 comes within 0.3 um of
     - placed cells
   * - Metal1 to Metal5
     - squares and bars of 1 to 5 um, 0.65 um (Metal1), 0.7 um (Metal2),
       0.8 um (Metal3) and 1.2 um (Metal4, Metal5) from any other shape of
       the layer, and 0.42 to 1.2 um apart
     - fill shapes
   * - TopMetal1, and TopMetal2 at the top only
     - the platform's 5 by 10 um shapes, 4.9 um from any other shape and
       3 um apart
     - fill shapes

The technology LEF has no Activ layer, so the database cannot hold an
Activ shape. The kit's fill cells and decaps carry Activ and GatPoly of
their own (Activ over 24% of a ``fill_1``, 37% of a ``fill_8`` and 49% of
a ``decap_4``), and with them both levels pass, so no Activ:filler or
GatPoly:filler shape is drawn in the stream. Decaps placed after routing
can break M1.b where the router has laid Metal1 through the fill. The step
reads every signal wire's Metal1 from the database, router patches
included, and found one place of four sites taken at each level, out of
31,923 at the partition and 74,178 at the top, because the router keeps
signal Metal1 to the cells' pins.

Each metal fill shape keeps one free routing track and its spacing from
every wire: 0.42 + 0.21 um on the horizontal layers (Metal1, Metal3,
Metal5) and 0.48 + 0.21 um on the vertical ones, rounded up to 0.65 and
0.7 um, where the kit asks 0.42 um (MxFil.c). Metal3 to Metal5 carry the
long wires and have density to spare, so they keep fill farther away, which
lowered the estimated loss of the worst path with grounded fill from 0.25
to 0.16 ns (below).

Metal fill stays 1 um inside the core on Metal1 to Metal5 and 5 um inside
it on the top metals. The partition's core lies 4.8 um inside its outline
at the west and east edges and 3.78 um at the south and north edges, so
the band is 5.8 and 4.78 um wide on Metal1 to Metal5 and 9.8 and 8.78 um on
TopMetal1. The partition's abstract obstructs Metal1 to TopMetal1 only from
x = 4.8 to 1038.72 um, so the top may route in the side margins, and it
reaches the pins from outside the south and north edges. Such a wire can
lie at the layer's spacing from the obstruction. The band keeps the
partition's fill one track and its spacing from it on Metal1 to Metal5,
and farther than TM1Fil.c's 3 um from a TopMetal1 wire at its 1.64 um
spacing. The top's own fill keeps its distance from the partition's
obstruction. The top keeps the same band at its outline for the chip's
wires.

The partition leaves TopMetal2 empty, since it carries the top's supply
straps. At the top those straps are 10 um wide every 18.9 um, and the 8.9
um between them leaves no room for a TopMetal2 fill shape of at least 5 um
that stays 3 um from both (TM2Fil.c). Release 1.2 had one row of 328 such
shapes (16,400 um2) along the core's south edge, which now lies in the
band. The straps alone give the block 52.16%.

.. list-table:: Fill per level
   :header-rows: 1

   * - Item
     - egr_port, release 1.2
     - egr_port, filled
     - egr_top, release 1.2
     - egr_top, filled
   * - ``decap_4``
     - 0
     - 31,922
     - 0
     - 74,177
   * - ``fill_4``, ``fill_2``, ``fill_1``
     - 0, 67,984, 4,473
     - 1, 4,138, 4,473
     - 0, 151,899, 3,761
     - 1, 3,543, 3,761
   * - Metal1 to Metal5 fill (um2)
     - 7,940, 52,360, 58,740, 91,930, 176,590
     - 12,999, 167,076, 151,191, 168,730, 257,028
     - 61,220, 179,590, 124,240, 267,860, 206,440
     - 125,671, 454,313, 272,570, 459,773, 295,688
   * - TopMetal1, TopMetal2 fill (um2)
     - 167,400, not filled
     - 164,700, not filled
     - 173,700, 16,400
     - 164,100, 0
   * - fill shapes
     - 42,104
     - 93,462
     - 87,737
     - 157,171

Density
-------

Global density from the deck's density table, at the partition over its
855,958 um2 and for the whole block, the four partitions inside the top's
stream, over 4,598,444 um2. Release 1.2's partition was read with a copy
of the partition's configuration, its ``[files]`` pointing at the copied
stream and density on, and its whole block with such a copy of the top's
configuration. Release 1.2 reads within 0.02 points of release 1.1 (run
drc-1.1) on every layer.

.. list-table:: Global density (%)
   :header-rows: 1

   * - Layer
     - Limits
     - egr_port, release 1.2
     - egr_port, filled
     - whole block, release 1.2
     - whole block, filled
   * - Activ
     - 35 to 55
     - 34.29
     - 39.51
     - 32.01
     - 38.16
   * - GatPoly
     - at least 15
     - 18.69
     - 21.91
     - 18.33
     - 22.12
   * - Metal1
     - 35 to 60
     - 30.53
     - 40.78
     - 29.10
     - 42.31
   * - Metal2
     - 35 to 60
     - 23.47
     - 36.87
     - 24.05
     - 40.01
   * - Metal3
     - 35 to 60
     - 27.58
     - 38.38
     - 28.14
     - 39.41
   * - Metal4
     - 35 to 60
     - 28.81
     - 37.78
     - 29.59
     - 40.45
   * - Metal5
     - 35 to 60
     - 32.34
     - 41.74
     - 31.87
     - 40.80
   * - TopMetal1
     - 25 to 70
     - 31.05
     - 30.74
     - 29.59
     - 29.14
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00
     - 52.52
     - 52.16

No window of 800 um is under a minimum on either filled level. Release
1.2 had windows under 25% on Metal2 (2 at the partition, 17 in the whole
block, lowest 18.26%), Metal3 (4) and Metal4 (2), as release 1.1.

.. code-block:: text

   signoff run signoff/egr_port_density.toml --only drc -j 4
   OPEN  drc          3 of 4 items passed, 404 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (521.76, 410.13) in egr_port [open: ...]
   SIGNOFF PARTIAL egr_port_density (not signed off): 0 passed; open: drc

   signoff run signoff/egr_top_density.toml --only drc -j 4
   FAIL  drc          3 of 4 items passed, 1804 s
           fail pending/rule/*: nothing fails under the pending row egr_top_density:drc:rule/*: remove the row
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The partition's one marker is TopMetal2, which it leaves to the top. The
whole block's run fails only on its pending row, under which nothing fails
now. Both ran from a checkout whose ``build/`` held the filled layouts. No
run of the partition had judged its new stream there, so the top's drc
checked the four partitions inside the top's stream, and its main deck
(590 rules) found no marker in the whole block. The partition's main deck
found none either. A first fill with 0.7 and 0.65 um on Metal3 to Metal5
passed the same way (whole block Metal4 45.76%), and its grounded estimate
below led to the wider spacing.

DRC, LVS and routing
--------------------

.. code-block:: text

   signoff run signoff/egr_port.toml --only routing,lvs -j 4
   PASS  lvs          11 of 11 items passed, 173 s
   PASS  routing      6 of 6 items passed, 212 s

LVS compared 57,792 instances, decaps included. The routing check found 0
router violations, opens and shorts, fill traced with the wires.

The whole block's flat DRC read the filled streams from the same checkout,
with ``TREE`` naming the folder of its ``build/``, and the four partitions
inside the top's own stream:

.. code-block:: text

   make drc-flat TREE=build DRC_FLAT_CORES=4
   PASS  drc          3 of 3 items passed, 1358 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

It ran 590 rules on a checked stream of 115.3 MB and found no marker
(``drc_violations`` 0), in 22 min 40 s on 4 threads.

Extraction, timing and power with and without fill
---------------------------------------------------

The partition's database of port-13 was read three ways by copies of
``signoff/egr_port.toml`` whose ``[files]`` point at the test databases,
each with ``--only parasitics,slack,power`` (the estimate without power)
and an output folder of its own: without fill (port-13's database with its metal fill removed and its
fill cells kept), filled (the step's database), and as an estimate with
every fill shape of the filled database turned into a VSS supply wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - without fill
     - filled
     - fill as grounded metal (estimate)
   * - wire capacitance, slow (pF)
     - 148.93
     - 148.93
     - 157.43
   * - setup, func, slow (worst)
     - +0.039 ns
     - +0.039 ns
     - -0.017 ns
   * - ``stat_ready`` to ``u_stats/g_kind[7].pending``
     - +0.039 ns
     - +0.039 ns
     - -0.014 ns
   * - ``u_express_fifo/read_index[0]`` to ``u_transmit/tx_data[20]``
     - +0.142 ns
     - +0.142 ns
     - -0.017 ns
   * - hold, worst
     - +0.141 ns
     - +0.141 ns
     - +0.141 ns
   * - power, workload (mW)
     - 19.752
     - 19.765
     - not run
   * - leakage (mW)
     - 0.005
     - 0.018
     - not run

Sign-off's extraction does not see the fill. It extracts the database's
nets, and the fill shapes belong to none, so the filled run's parasitics
equal the unfilled ones net for net (the SPEF differs only in the names of
the fill cells), and so do every slack and the switching power. Sign-off's
power counts the decaps: 31,922 ``decap_4`` of 0.40 nW leakage each add
0.013 mW. The top, read the same way without and with its fill, gave the
same wire capacitance (313.33 pF at slow), setup +0.137 ns and hold +0.031
ns, as top-15, and 20.804 and 20.833 mW of its own power, the 74,177
decaps' leakage making the difference. The partitions count there only by
their Liberty views, since no partition run was in the test bed.

Grounded fill is an upper bound, since floating fill couples in series
with the wires beside it. The grounded estimate puts 5.7% more capacitance
on the wires and takes 0.052 ns from ``stat_ready``, within the 0.1 ns
that the re-layout keeps before fill on the thin paths. The express FIFO's
read index reaches the transmit data through chains of ``buf_1`` fanout
buffers at 0.6 to 0.87 ns of slew, and loses up to 0.158 ns there, from
+0.120 and +0.142 ns. Release 1.2's own fill, grounded the same way, took
0.026 ns from ``stat_ready`` and 0.081 ns from ``tx_data[20]``. With 0.7
and 0.65 um on Metal3 to Metal5 the filled estimate was -0.108 ns on
``tx_data[20]``.

Not run
-------

- The fill on release 1.3's own layouts, and ``make signoff`` with it.
- The kit's extra rules on the filled layouts.
- LVS, routing, antenna and IR drop of the filled top, and the partition's
  antenna and IR drop.
- A floating-fill extraction. The grounded figures are estimates, and the
  top was not read with grounded fill.
