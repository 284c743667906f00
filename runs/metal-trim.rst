metal-trim: the trim step on one-sink tie nets
==============================================

Since release 1.3 every spare input has a tie cell and a tie net of its
own, so a metal-only change that takes an input frees a net that reaches
nothing else. The trim step of release 1.2 cut the taken input's branch
back to the wires that the pins staying on the net need, which on such a
net leaves the tie cell's own stub and the net with its driver alone. The
step now removes the net whole, net and wire. The tie cell stays in place,
with its output open and dont_touch, because a metal-only change keeps
every cell and so its base layers, and the floorplan check allows a freed
tie cell of a spare that the change names as used.

The first trial of the new step stopped on the database's refusal to
disconnect a dont_touch cell:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term L_LO of dont_touch instance spare_test_nand2_0_a_tie

The step now clears the tie cell's dont_touch for the removal and sets it
again after it. A tie net that still reaches another pin is refused, since
the flow has made no shared tie net since release 1.3.

``make metal-trim-test`` builds a block of seven cells from the kit's views
(two spare NAND2 gates, their four tie cells and an inverter), runs the
stage's edit (``flow/lib/metal_eco.tcl``), which takes
``spare_test_nand2_0/A`` onto the inverter's net, and then the trim step,
and compares the result with the block before. It takes about 2 s, and its
bad case about 2 s:

.. code-block:: text

   metal ECO: tie net spare_test_nand2_0_a of spare_test_nand2_0/A removed with its wire (13 wire operations), spare_test_nand2_0_a_tie stays with its output open
   PASS metal_trim: spare_test_nand2_0_a removed with its wire, spare_test_nand2_0_a_tie kept with its output open, spare_test_nand2_0/A on logic_net, 7 cells and every other net unchanged
   trim: rejected as expected (SystemExit: metal ECO: tie net spare_test_nand2_0_a still reaches spare_test_nand2_1/A, so it is no tie net of one sink)
   check: rejected as expected (FAIL metal_trim: tie net spare_test_nand2_0_a is still there, with pins spare_test_nand2_0_a_tie/L_LO)

The same edit of ``spare_regs_nand2_0/A``, onto a new net from
``spare_regs_inv_0``, was tried on a copy of the partition's final database
of port-15, with both steps and the same comparison, in about 5 s.

.. list-table::
   :header-rows: 1

   * - Block
     - Release 1.2's step
     - This step
   * - small block
     - stops: ``spare_test_nand2_0_a still reaches spare_test_nand2_0/A after trimming``
     - passes the comparison
   * - copy of port-15
     - keeps 1 of 3 paths of ``spare_regs_nand2_0_a``, and the comparison fails: the net is still there on the tie cell's pin
     - net and wire removed (15 wire operations), 61,115 cells and every other net unchanged

Not run: routing, merging and sign-off of a metal-only change with this
step, and the floorplan check on a changed database.
