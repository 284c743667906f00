drc-1.1: flat DRC of the whole block, density and the kit's extra rules
=======================================================================

The layouts of release 1.1 (runs port-12 and top-14, commit 600eba7) were
read again by sign-off's drc alone, with four configurations of their own,
each run with ``--only drc`` into its own output folder from a clone of that
commit holding its build. None of them changes a file of the release.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Make target
     - What it adds to the release's drc
   * - ``signoff/egr_top_flat.toml``
     - ``drc-flat``
     - the four partitions checked inside the top's stream
   * - ``signoff/egr_port_density.toml``
     - ``density``
     - the kit's density rules on the partition
   * - ``signoff/egr_top_density.toml``
     - ``density``
     - the kit's density rules on the whole block
   * - ``signoff/egr_port_extra.toml``
     - ``extra-rules``
     - the kit's extra rules on the partition

Flat DRC
--------

Sign-off's top drc takes a partition's stream as judged when an earlier run
passed drc and lvs on that same GDS file, so top-14's drc kept the four
partitions as black boxes and checked only the shapes around them. A
configuration with no ``[[macro]]`` for the partition does not run
(``the layout holds macros with no [[macro]] entry: egr_port``).
``egr_top_flat.toml`` therefore gives the partition's macro the top's own
stream as its GDS. No run of the partition has judged that file, so drc
inserts the four partitions, the memories inside them included, and checks
the whole block flat. Only the top's two statistics memories stay black
boxes, as the kit's. The kit's extra rules are left out, as in the release's
configuration. ``-D tree=build/eco`` points the same file at the ECO's
layouts.

.. code-block:: text

   signoff run signoff/egr_top_flat.toml --only drc -j 8
   PASS  drc          3 of 3 items passed, 1601 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PARTIAL egr_top_flat (not signed off): 1 passed

The deck ran 590 rules on a checked stream of 110.8 MB (95.9 MB in top-14's
run, with the partitions left out) and wrote no marker in any of its three
reports. The TopMetal2 fill that run top-13 found against the top's straps
(11,164 TM2Fil.c markers) is gone since port-12, and no other fault shows
where a partition meets the top.

Density
-------

The density rules count each layer over the level's boundary and over
windows of 800 x 800 um stepped by 400 um. They are the chip's rules, so a
level alone is not held to them. Both levels meet every maximum, the
GatPoly and TopMetal1 minimums, the Activ windows (25% to 65%) and the
Metal1 and Metal5 windows. The partition holds no TopMetal2 at all, and the
top's supply straps over it bring the block to 52.52%. Neither level holds
Activ or GatPoly fill.

.. code-block:: text

   signoff run signoff/egr_top_density.toml --only drc -j 4
   FAIL  drc          3 of 12 items passed, 1299 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2141.76, 536.76) in egr_top
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (2141.76, 536.76) in egr_top
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (2141.76, 536.76) in egr_top
           fail rule/M2Fil.h: 17 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2400.00, 673.52) in egr_top, (1600.00, 673.52) in egr_top, (800.00, 673.52) in egr_top and 14 more
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (2141.76, 536.76) in egr_top
           fail rule/M3Fil.h: 4 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 400.00) in egr_top, (2000.00, 400.00) in egr_top, (2400.00, 400.00) in egr_top and 1 more
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' at (2141.76, 536.76) in egr_top
           fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 400.00) in egr_top, (2400.00, 400.00) in egr_top
           fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (2141.76, 536.76) in egr_top
           note: black boxes, not checked inside: egr_port (passed in build/signoff/egr_port/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF FAIL egr_top_density (not signed off): 0 passed; failed: drc

The density deck reads the whole stream, partitions included, even where the
rest of drc takes them as judged. Global densities are from the deck's
density table (``drc/density.log``), window figures from its markers
(``drc/density.lyrdb``), which list only the windows under the limit.

.. list-table:: Global density (%)
   :header-rows: 1

   * - Layer
     - Limits
     - egr_port (855,958 um2)
     - egr_top, whole block (4,598,444 um2)
   * - Activ
     - 35 to 55
     - 34.29 (AFil.g)
     - 32.01 (AFil.g)
   * - GatPoly
     - at least 15
     - 18.69
     - 18.33
   * - Metal1
     - 35 to 60
     - 30.53 (M1.j)
     - 29.10 (M1.j)
   * - Metal2
     - 35 to 60
     - 23.47 (M2.j)
     - 24.05 (M2.j)
   * - Metal3
     - 35 to 60
     - 27.56 (M3.j)
     - 28.12 (M3.j)
   * - Metal4
     - 35 to 60
     - 28.80 (M4.j)
     - 29.59 (M4.j)
   * - Metal5
     - 35 to 60
     - 32.34 (M5.j)
     - 31.87 (M5.j)
   * - TopMetal1
     - 25 to 70
     - 31.05
     - 29.59
   * - TopMetal2
     - 25 to 70
     - 0.00 (TM2.c)
     - 52.52

.. list-table:: Windows under 25% (800 x 800 um)
   :header-rows: 1

   * - Rule
     - egr_port
     - egr_top, whole block
   * - M2Fil.h
     - 2, lowest 20.97%
     - 17, lowest 18.25% (x 1,600 to 2,400 um, y 0 to 800 um)
   * - M3Fil.h
     - none
     - 4, lowest 23.62%
   * - M4Fil.h
     - none
     - 2, lowest 23.04%

The block falls short of the global minimum by 137,397 um2 of Activ and by
271,368, 503,479, 316,414, 248,800 and 144,130 um2 of Metal1 to Metal5. The
block is 1,073.52 um high, so a window of the chip can lie wholly inside it.
The partition's density run gave ``drc_violations`` 9
(AFil.g, M1.j to M5.j, two M2Fil.h windows and TM2.c) and the top's 29, and
the rest of drc found nothing at either level.

Extra rules
-----------

.. code-block:: text

   signoff run signoff/egr_port_extra.toml --only drc -j 4
   PASS  drc          3 of 3 items passed, 907 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL egr_port_extra (not signed off): 1 passed

The deck ran 862 rules, 272 more than the release's 590, in six decks of
the extra rules on one thread each (120 to 672 s), and wrote no marker.

Times
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Cores
     - drc (s)
     - Wall clock
     - Longest deck
   * - flat DRC, whole block
     - 8
     - 1,601
     - 26 min 42 s
     - front end, 1,417 s (main 1,312 s, wells 603 s)
   * - density, egr_port
     - 4
     - 318
     - 5 min 19 s
     - density, 184 s
   * - density, egr_top
     - 4
     - 1,299
     - 21 min 41 s
     - density, 1,055 s
   * - extra rules, egr_port
     - 4
     - 907
     - 15 min 8 s
     - extra rules, 672 s

top-14's own drc, with the partitions as black boxes, took 480 s. The flat
run shared the machine with the partition's density run for 5 minutes and
with the top's for its last 5 minutes, and the top's density run with the
extra rules for 12 minutes, at no more than 8 threads in all.

Meaning and what was not checked
--------------------------------

Release 1.1's block is clean flat against the kit's main rules, and its
partition is clean against the extra rules. The whole block's extra rules
were not run (with them the top's drc had not ended after 2 h 47 min), nor
the top's two statistics memories inside, which are the kit's. The chip's
own areas and fill must make up the global shortfalls, but the Metal2 to
Metal4 windows lie inside the block, where only the block's own fill can
mend them. The integration notes give both. Activ and GatPoly are base
layers and cannot change in a metal-only release, so the block's front-end
density waits for a full-mask release. The flat DRC of the ECO's layouts is
run by ``make drc-flat TREE=build/eco`` and is not part of this record.
