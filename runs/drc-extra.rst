drc-extra: the kit's extra rules on the whole block, in windows
===============================================================

The whole block's flat run with the kit's extra rules (configuration
``egr_top_flat_extra``, which runs ``sg13g2_maximal.drc`` flat on one
thread) did not end on release 1.3's filled layouts. At four jobs the
kernel's memory limit stopped three of its six parts after 80 minutes, and
the three latch-up parts that ended found 0 markers. At two jobs one
klayout process grew to 23.5 GB and was stopped after 147 minutes. The deck
derives 477 layers before its first rule and holds them all to its end, so
a flat run needs memory in proportion to the area it reads.

``make extra-rules-windows`` stands in for that run. It reads the top's
final stream of any tree (``TREE=``), runs outside ``make signoff`` and CI,
and writes its tables to ``$(DECKS_OUT)/extra_windows``.

Method
------

``scripts/extra_rules_windows.py`` cuts the die into 13 by 2 windows with
cores of 329.5 by 536.8 um. Each window is grown by a halo of 160 um,
clipped from the top's stream with the top's name, and checked by the kit's
deck with sign-off's own command line (``run_mode=flat``, ``threads=1``,
``no_recommended=false``). Three windows run at a time, each under a limit
of 1,800 s and 3.5 GB.

The halo is set by the rule that reaches farthest. Pad.a1 sizes Passiv down
and up by 75 um, which reaches 150 um. The others reach less: LBE.e 50 um,
Pad.aR, Padc.d, LBE.f and Slt.c 30 um, Pad.dR 25 um, the latch-up rule LU.a
20 um (ties grown inside NWell in steps of 0.1 um), Pad.d1R 11.2 um, Pad.bR
8.4 um, Pad.d 7.5 um, LU.c to LU.d1 6.09 um, and every other rule at most
5 um.

A marker counts only in the window whose core holds the centre of its
bounding box, so no marker counts twice, and what the clip cuts in a halo is
dropped. A marker larger than half the halo that crosses a core counts in
that core too. A window fails the check if it times out, passes its memory
limit, exits with an error, writes no report or one that can't be read,
does not print its count of markers, prints a count that differs from its
report, or lacks any of the deck's 272 rules in its report. Of these rules,
239 are judged and the 33 seal ring rules are not (see below). The check also
fails on a stream that holds one of the device texts (``SVaricap``,
``npn*``, ``rfpmos*`` and others) by which the deck selects a whole well or
ring, however far it reaches.

The ten memories are the kit's, and the check keeps them as black boxes.
Each keeps its own layout in a band of 5 um along its
outline, with its pins, edge metal, wells and ties, and loses the rest. A
marker whose centre lies inside a memory's outline is not counted, except
for the 38 rules that read only Via4 and the layers above it (Metal5,
TopMetal1 and TopMetal2 with their fill and slits, and MIM), which judge the
straps and fill over the memories too. Window r0c5 of a 40 by 10 grid,
which holds part of the first statistics memory, shows the cost of the
memories' insides:

.. list-table:: One window of 0.114 mm2 (427 x 267 um), measured alone
   :header-rows: 1

   * - Memory contents
     - Time (s)
     - Peak (MB)
     - Markers in its core
   * - none
     - 72
     - 627
     - 7 M2.d, the top's stubs on the memory's pins, whose metal was gone
   * - band of 40 um
     - 365
     - 1,261
     - 0
   * - whole memories
     - 498
     - 1,531
     - 0

Window size
-----------

One window each, three at a time, on the top's stream of run top-19. A
window's time and memory follow the area it reads, halo included, and a
halo of 160 um costs least on windows as tall as the die allows.

.. list-table::
   :header-rows: 1

   * - Grid
     - Window
     - Area read (um)
     - Time (s)
     - Peak (MB)
   * - 5 x 1
     - r0c2
     - 1,177 x 1,074
     - stopped at 766
     - over 4,000
   * - 6 x 1
     - r0c2
     - 1,034 x 1,074
     - stopped at 927
     - over 3,800
   * - 8 x 1
     - r0c3
     - 855 x 1,074
     - stopped at 1,027
     - over 3,800
   * - 10 x 2
     - r0c4
     - 748 x 697
     - 985
     - 2,815
   * - 12 x 3
     - r1c5
     - 677 x 678
     - 851
     - 2,560
   * - 14 x 2
     - r0c6
     - 626 x 697
     - 849
     - 2,540

A grid of 13 by 2 reads at most 650 by 697 um a window, as much as the
12 by 3 grid, and keeps each window near 15 minutes and 3 GB. Its 26
windows read 11.3 mm2, 2.5 times the die.

Run on top-19
-------------

The top's final stream of run top-19 (SHA-256 9f1f4222eacf81a0, the
``egr_top.gds`` of release 1.4's hand-off) was checked at commit e2d355c:

.. code-block:: text

   make extra-rules-windows TREE=<tree of top-19>
   extra_windows: 26 of 26 windows, longest 871.3 s, peak 2583 MB, markers dropped: 101499 outside their window's core, 23960 inside a memory
   extra_windows: PASS, 26 windows, no marker

The run took 1 h 38 min. Its windows took 331 to 871 s, 17,398 s in all,
and at most 2,583 MB, both the largest in window r0c6, which holds the
centre of the south strip and the channel between ports 1 and 2. The
corner windows r0c0, r0c12, r1c0 and r1c12 read the least and took 331 to
425 s.

The deck wrote 125,459 markers in the 26 windows, and the check kept none.
Every marker it dropped lies where a window or a memory's band was cut:

.. list-table:: Markers of windows of run top-19
   :header-rows: 1

   * - Place
     - Markers
     - Cause
   * - a halo, within 10 um of the clip line
     - 75,875
     - wires, wells, gates and fill cut by the clip (NW.c, Gat.c, Act.c, NW.e, pSD.c and 28 other rules)
   * - a halo, inside a memory's outline
     - 25,624
     - the band's inner cut and the clip across a memory
   * - a core, inside a memory's outline
     - 23,960
     - all 4.5 to 5.5 um inside the outline, at the band's inner cut (pSD.c, M1.d, M2.c, CntB.c, NW.c and 21 other rules)
   * - a core, elsewhere
     - 0
     -

No marker lies within 4.5 um of a memory's outline in a core, so the
memories' edges and the shapes of both levels against them meet every
judged rule. The block meets the kit's extra rules in windows, with what is
listed below left out.

Run on top-20
-------------

The release's top, top-20 (the top of top-19 built again from its clock
tree stage), was checked in the same 26 windows at commit 0b40902, six at a
time, on the stream of the release clone (SHA-256 f5d28582221aa556, the
``egr_top.gds`` of release 1.4's hand-off):

.. code-block:: text

   make extra-rules-windows TREE=<release tree> EXTRA_WINDOWS_JOBS=6
   extra_windows: 26 of 26 windows, longest 824.6 s, peak 2583 MB, markers dropped: 101467 outside their window's core, 23960 inside a memory
   extra_windows: PASS, 26 windows, no marker

The run took 49 min 29 s. Its windows took 308 to 825 s, 16,560 s in all,
and at most 2,583 MB. The deck wrote 125,427 markers, and every one lies in
a halo or inside a memory's outline, as on top-19. A first run at six jobs,
started while ``make signoff`` ran its flat DRC and density configurations
beside it, failed: the kernel's memory limit stopped window r1c2 (1.9 GB),
and the check failed on it (``FAIL extra_windows r1c2: klayout exited with
137``, no report). The run above was started again alone.

Bad case
--------

``make extra-rules-windows-bad`` (9 min 40 s) runs windows r1c19 and r1c20
of a 40 by 10 grid, at the centre of the south strip, four times:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the real stream
     - no marker in either core (``PARTIAL``, two windows of 400)
   * - a Metal2 island of 0.2 x 0.2 um at (2143.5, 159.7) um, 1.7 um inside r1c20's core and in r1c19's halo
     - ``extra_windows: FAIL, 1 marker (M2.d 1)``. Both windows found it (M2.d 16 and 20 against 15 and 19 without it), and it counts once, in r1c20
   * - r1c20's report truncated to 2,000 bytes
     - ``FAIL extra_windows r1c20: report can't be read``
   * - r1c19's report removed
     - ``FAIL extra_windows r1c19: no report``
   * - a limit of 10 s
     - ``FAIL extra_windows r1c20: timed out after 10 s``

M2.d (Metal2 area at least 0.144 um2) is one of the rules that only the
extra deck runs.

What was not checked
--------------------

- The memories' insides beyond their band of 5 um, and inside a memory's
  outline every rule that reads Metal4 or a layer below it. The flat
  configuration reads the eight memories of the partitions whole.
- LU.a, LU.c to LU.d1 and Slt.c.M1 to Slt.c.M4 reach farther than the band,
  so they see a memory cut short within 20, 6.09 and 30 um of its outline.
  A latch-up rule can only find more there, since ties and wells are
  missing, while Slt.c can miss a region over 30 um wide that crosses a
  memory's outline. The pad and LBE rules that measure Activ up to 30 um
  away would miss a memory's inner Activ too, but the block has no pad and
  no LBE.
- The 33 rules Seal.a to Seal.f, not judged. The deck finds the seal ring as
  a closed ring of EdgeSeal around the die, which no window holds. The block
  has no seal ring, which is the chip's.
- Density. The deck holds no density rule. The kit's density rules run in
  ``egr_port_density`` and ``egr_top_density``.
- A derivation that takes a whole polygon (its holes, its bounding box, its
  area, or whether it touches a shape anywhere) sees a polygon only as far
  as its window reaches. Without device texts these act on actives, ties and
  contacts a few micrometres across, except the bounding boxes of pSD in the
  recognition of ties without a contact. A window can only shrink those
  boxes, so LU.a can only find more.
