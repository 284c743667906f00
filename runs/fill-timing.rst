fill-timing: release 1.3 with its fill taken as grounded metal
==============================================================

Sign-off's extraction does not see the block's fill, so no sign-off slack
holds its coupling (run fill). ``make fill-timing`` times each level with
every metal fill shape taken as grounded metal, as an upper bound on what
the fill costs. It was run on release 1.3's layouts, the final databases of
runs port-15 and top-17 at commit dd9620e with the partition's views of
port-15, read from a clone of that commit, by the check of commit aa84dd6:

.. code-block:: text

   make fill-timing FILL_TIMING_PORT=REL/build/egr_port FILL_TIMING_TOP=REL/build/egr_top
   fill_ground: 94428 fill shapes of egr_port on VSS
   fill_ground: 153734 fill shapes of egr_top on VSS
   PASS fill_timing egr_port slow func: setup +0.031 ns (without fill +0.215), hold +0.305 ns (without fill +0.288)
   PASS fill_timing flat slow func: setup +0.031 ns (without fill +0.199), hold +0.305 ns (without fill +0.288)
   fill_timing: 12 of 12 cases pass, table in build/fill_timing/table.rst
   fill-timing: 214 s, figures in build/fill_timing

It took 3 min 34 s, with the unfilled and grounded sessions of each case
side by side on 2 threads each. The release folder was only read.

How it is timed
---------------

The fill step keeps its metal fill as fill shapes of the block
(``dbFill``), which belong to no net. ``scripts/fill_ground.tcl`` writes a
copy of each level's database in which every fill shape is a box of a
special wire of VSS. Both the copy and the database as laid out are then
extracted by the flow's own extraction (``flow/lib/extract.tcl``), with the
platform's extraction rules, the technology LEF's via resistance and
capacitance scaled by 1.12 at slow and 0.88 at fast. The extraction of the
database as laid out equals the flow's hand-off extraction of port-15 and
top-17 byte for byte but for its date, and so does the extraction of a copy
with every fill shape deleted, so OpenROAD's extraction does not see the
fill either and the unfilled column is the layout without fill.

Each level is timed alone (the top with the partition's Liberty views) and
both levels flat, with the partition's extraction under each instance, by
``scripts/fill_timing.tcl`` through the same design scripts as the project's
flat timing, in func and shift at slow and fast. The check fails on any
negative slack, on a missing or unparsed figure, on a session that crashes
and on a different count of drivers without parasitics between the two
extractions.

.. list-table:: Wire capacitance, nominal (pF)
   :header-rows: 1

   * - Level
     - without fill
     - fill grounded
     - increase
   * - egr_port
     - 126.35
     - 134.08
     - 6.1%
   * - egr_top, own nets
     - 287.50
     - 302.12
     - 5.1%

Results
-------

.. include:: fill-timing-table.inc

Every case passes. The partition's worst setup path stays the one that
sign-off reports, from ``u_scheduler/start_preempt`` to
``u_queues/head[39]``, and loses 0.184 ns to +0.031 ns. ``report_checks``
on the grounded extraction gives, for a few of its stages:

.. code-block:: text

        Cap     Slew    Delay     Time   Description
                        2.028    2.028   clock network delay (propagated)
      0.068    0.350    0.345    5.845 v u_scheduler/_159_/Y (sg13g2_nand2_2)
      0.070    0.077    0.287    6.132 v u_queues/wire2368/X (sg13g2_buf_8)
      0.115    0.304    0.325    8.238 v u_queues/_0966_/Y (sg13g2_inv_2)
                                 9.309   data arrival time
                        1.805    9.805   clock network delay (propagated)
                                 0.031   slack (MET)

Without fill the same stages drive 0.066, 0.063 and 0.108 pF, the data
arrive at 9.095 ns and the clocks at 1.996 and 1.778 ns. The data so
arrive 0.214 ns later, 0.032 ns of it in the launch clock, and the capture
clock 0.027 ns later.

Flat timing gives the same +0.031 ns inside each partition. The top alone
loses 0.063 ns, and its worst setup moves to the statistics memory's data
input ``u_stats_ram0/u_macro/A_DIN[25]`` at +0.134 ns. Hold changes by at
most 0.022 ns (flat, slow, shift, +0.243 to +0.221 ns), and at fast it
improves. The unfilled figures agree with sign-off's where sign-off gives
them: +0.215 ns for the partition, and +0.199 ns flat, as the project's
flat timing on sign-off's extraction. The top alone reads +0.197 ns against
sign-off's +0.191 ns.

On release 1.2's partition the same fill, taken as grounded metal in
sign-off's extraction, gave -0.017 ns (run fill). Floating fill couples in
series with the wires beside it, so the layout itself loses less than these
figures.

Bad case
--------

``make fill-timing-bad`` finds the partition's worst setup path on the
grounded extraction, takes out every fill shape on Metal1 to Metal5 within
3 um of the bounding box of its wires, and fills that region again by the
fill step's own command at the kit's spacing of 0.42 um to other metal
(MxFil.c) in place of the block's 0.65 to 1.2 um. The check then fails on
that database, and it also fails on a partition tree without its database:

.. code-block:: text

   path_fill: 1 paths, worst 0.031 ns, 34 nets
   path_fill: 29174 fill shapes taken out of 480.8 x 514.8 um at (349.2, 165.0), 46898 drawn
   path_fill_check: rejected as expected (FAIL fill_timing egr_port slow func: setup -0.135 ns with grounded fill at u_queues/head[39]$_DFFE_PN0P_/D)
   no_database: rejected as expected (FAIL fill_timing egr_port: no database build/fill_timing/bad/empty/final.odb)

It took 1 min 8 s.

On release 1.4's partition (port-17) the same fill at the kit's spacing left
+0.065 ns, so the damaged database no longer failed and ``make signoff``
failed the bad case at commit ae37085. The bad case now draws the fill at
0.21 um from other metal, half the kit's spacing, and the check fails on it
(port-17, grounded worst path +0.127 ns before the change):

.. code-block:: text

   path_fill: 1 paths, worst 0.127 ns, 18 nets
   path_fill: 35600 fill shapes taken out of 607.9 x 615.8 um at (307.6, -2.2), 81036 drawn
   FAIL fill_timing egr_port slow func: setup -0.162 ns with grounded fill at u_queues/class_count[21]$_DFFE_PN0P_/D

Not run
-------

- A floating-fill extraction. Every grounded figure is an upper bound and
  rests on OpenROAD's extraction, not on sign-off's.
- The partition's views with its fill. The top alone reads port-15's views,
  which were written from the extraction without fill, so the partition's
  fill reaches the top's paths only in the flat case.
- The typical corner, and power with the fill grounded.
- ``make signoff`` does not run this check.
