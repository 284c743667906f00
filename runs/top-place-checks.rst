top-place-checks: the top's placement checks on release 1.1
============================================================

The flow checks of ``make egr_top-place`` (``flow/lib/checks.tcl`` with the
functional constraints at detailed placement), then its report and picture,
were run by hand on a copy of the placed top of release 1.1's clean rebuild
(Release 1.1, Clean rebuild), whose hand-off matches the release manifest,
with the partition views of the same rebuild and 4 threads. Before this
change the checks stopped as in run top-12:

.. code-block:: text

   Warning: There are 24 unclocked register/latch pins.
   Warning: There are 588 unconstrained endpoints.
   FAIL check_setup: 600 lines of unconstrained or unclocked logic
   [ERROR FLW-0930] 1 flow checks failed on 3_place.odb

Of the 24 unclocked pins, 12 are the spare flip-flops' tied clocks, which
the checks already count apart. The other 12 are the gate pins of the eight
scan lockup latches and the ``scan_clk`` pins of the four partitions, all on
the ``scan_clk`` net. The 588 endpoints are every input pin of the four
partitions (145 each) and the data pins of the eight lockup latches.

Cause
-----

The functional constraints hold ``scan_clk`` at 0 and define no clock on
it. The partition's Liberty views are written from the flow's constraints,
so every input pin has a setup and hold check against ``scan_clk`` as well
as against ``core_clk`` or ``tx_clk``. The timer disables the ``scan_clk``
checks by the constant and times the functional ones, but ``check_setup``
lists a pin as unconstrained when any setup check into it starts at a pin
without a clock, disabled or not:

.. code-block:: text

   scan_clk -> desc_addr[0] setup
     Disabled by constant
   core_clk -> desc_addr[0] setup
     ^ -> ^ 0.13:0.13:-0.05:-0.05

   Endpoint: u_port0 (rising edge-triggered flip-flop clocked by core_clk)
              7.75 ^ u_port0/core_clk (egr_port)
             -1.45    6.30   macro clock tree delay
              5.50   slack (MET)

``u_port0/desc_addr[0]`` is thus timed at +5.50 ns and still listed. A
lockup latch on a held gate is transparent, and its path from the
partition's ``scan_out`` to the next scan flip-flop is timed as a
``core_clk`` path (+5.80 ns at ``u_stats_engine0``).

The partition's own checks never see this, because inside it ``scan_clk``
reaches only the clock muxes, which ``test_mode`` turns to the functional
clocks. The flow's stages read the flow's constraints, where ``scan_clk``
is a clock, so no check there starts at a held pin. Leaving ``scan_clk``
free in the functional constraints is no cure, since the checks then list
608 lines, and the functional constraints are an input of release 1.1's
stages in any case.

Fix
---

The fix lies in the flow's checks alone. ``flow/lib/checks.tcl`` now finds
the inputs that the constraints hold by case analysis and that carry no
clock of the mode (``scan_clk``, ``scan_en`` and ``test_mode`` in func). An
unclocked pin on such an input's net counts apart, and so does an
unconstrained endpoint whose setup checks without a clock are all disabled
by such an input's constant, as long as its functional checks have a timed
path. Every other line stays a finding.

.. list-table::
   :header-rows: 1

   * - Placed top, functional constraints
     - Before
     - After
   * - ``check_setup`` findings
     - 600
     - 0
   * - Spare flip-flops with a tied clock
     - 12
     - 12
   * - Clock pins on a held input
     - not counted
     - 12
   * - Endpoints with checks against those pins
     - not counted
     - 588
   * - Flow checks
     - FAIL (FLW-0930)
     - passed, with placement legal
   * - Placed report and picture
     - not written
     - written

The report then gave 9,676 cells, 162 of them spares, and 33.1% of the
top's own regions, with the slow corner's placement estimates at a worst
setup slack of -0.000 ns (``u_stats_engine1``) and a worst hold slack of
-0.191 ns into the statistics memory, on ideal clocks and before the hold
repair of the clock tree stage.

Each bad input below, the functional constraints with one line added or
taken out, was rejected:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``set_case_analysis 0 [get_ports tx_clk0]`` added
     - FAIL check_setup, 12 lines (port 0's GMII outputs, ``u_port0/core_rst_n``, one scan input)
   * - ``set_case_analysis 0 [get_ports scan_clk]`` taken out
     - FAIL check_setup, 608 lines
   * - ``set_false_path -setup -to [get_pins u_port0/desc_addr*]`` added
     - FAIL check_setup, 16 lines (port 0's ``desc_addr`` pins)

The partition's checks of ``make egr_port-gpl`` and ``make egr_port-gpl-bad``
were run by hand on copies of the same rebuild's global placement and gave
what they gave before the change. The global placement passed with 16
tied spare clocks and nothing held, and the four bad inputs were rejected
with their own findings (``get_ports desc_index matches nothing``, 234 lines
of ``check_setup``, the fragment buffer off the grid, one supply pin). The
partition's detailed placement passed the checks of ``make egr_port-place``.

The changed file is read by no stage that builds release 1.1's databases.
``flow/lib/checks.tcl`` is run only by the placed reports of both levels and
the partition's placement checks, which write logs, a report and a picture.
``flow/lib/load.tcl`` stayed as it is, because ``flow/lib/views.tcl``
sources it for the hand-off Liberty views.

Bad cases from make
-------------------

``make place-checks-bad`` (``flow/flow.mk``), which ``make signoff`` calls,
runs the checks of ``make LEVEL-place`` on each level's placed database. Each
level first runs with its own functional constraints, which must pass, so
that a failure after it belongs to the bad input. Each bad input must then
fail with its own finding (``flow/lib/expect_failure.sh``), and at the top
each of the three held-input cases must also list a pin of its own. The bad
inputs are in ``tests/cases/flow``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Levels
     - Expected finding
   * - ``unmatched.sdc``, ``top_unmatched.sdc``: the functional constraints
       and a false path from a port that does not exist
     - egr_port, egr_top
     - ``get_ports desc_index matches nothing``
   * - ``unconstrained.sdc``, ``top_unconstrained.sdc``: clocks and case
       analysis alone
     - egr_port, egr_top
     - ``FAIL check_setup``
   * - ``break.tcl`` macro: the first macro turned and moved off the grid
     - egr_port, egr_top
     - ``FAIL macro .* off the manufacturing grid``
   * - ``break.tcl`` supply: one cell cut from VDD
     - egr_port, egr_top
     - ``FAIL 1 supply pins are not connected``
   * - ``top_held_clock.sdc``: ``set_case_analysis 0 [get_ports tx_clk0]``
       added
     - egr_top
     - ``FAIL check_setup``, with ``gmii0_tx_en`` listed
   * - ``top_free_scan_clk.sdc``: ``unset_case_analysis [get_ports scan_clk]``
       added, which takes out the held ``scan_clk``
     - egr_top
     - ``FAIL check_setup``, with ``u_port0/scan_clk`` listed
   * - ``top_false_path.sdc``: ``set_false_path -setup -to [get_pins
       u_port0/desc_addr*]`` added
     - egr_top
     - ``FAIL check_setup``, with ``u_port0/desc_addr[0]`` listed

The partition's cases are those of ``make egr_port-gpl-bad``, here at
detailed placement, where ``check_placement`` runs as well. The target ran
with 4 threads in 1 minute 53 seconds on the placed databases of release
1.1's clean rebuild, the same as above, read in place and with the partition
views of that rebuild. The bad databases were written to the target's own
folder. It printed:

.. code-block:: text

   egr_port: flow checks passed on /var/cache/limestone-egr/build/egr_port/placed.odb
   egr_port_unmatched: rejected as expected ([ERROR FLW-0920] get_ports desc_index matches nothing)
   egr_port_unconstrained: rejected as expected (FAIL check_setup: 234 lines of unconstrained or unclocked logic)
   egr_port_macro: rejected as expected (FAIL macro u_frag_buffer/u_frag_ram/u_macro is off the manufacturing grid)
   egr_port_supply: rejected as expected (FAIL 1 supply pins are not connected)
   egr_top: flow checks passed on /var/cache/limestone-egr/build/egr_top/placed.odb
   egr_top_unmatched: rejected as expected ([ERROR FLW-0920] get_ports desc_index matches nothing)
   egr_top_unconstrained: rejected as expected (FAIL check_setup: 207 lines of unconstrained or unclocked logic)
   egr_top_macro: rejected as expected (FAIL macro u_port0 is off the manufacturing grid)
   egr_top_supply: rejected as expected (FAIL 1 supply pins are not connected)
   egr_top_held_clock: rejected as expected (FAIL check_setup: 12 lines of unconstrained or unclocked logic)
   egr_top_free_scan_clk: rejected as expected (FAIL check_setup: 608 lines of unconstrained or unclocked logic)
   egr_top_false_path: rejected as expected (FAIL check_setup: 16 lines of unconstrained or unclocked logic)

The three held-input cases give the counts of the runs by hand. With its own
constraints the top counted 12 clock pins on held inputs and 588 endpoints
checked against them, as in the table above, and the partition 16 spare
flip-flops with a tied clock. The top's macro case also fails on the other
findings of the moved partition (not fixed, outside the core, turned, over
a statistics memory, and the supply grid broken), which the target does not
print.

Not run or unchecked
--------------------

- ``make egr_top-place`` itself was not run, and its three commands ran by
  hand with 4 threads. ``make place-checks-bad`` runs its checks but not
  its report and picture.
- The bad cases from make ran only on release 1.1's placed databases. The
  head's RTL has not been placed here, so they have not run on a database
  of release 1.2's function.
- ``make egr_port-gpl-bad`` still runs the partition's cases at global
  placement, and neither CI nor ``make signoff`` calls it.
- A held clock pin counts apart only on the held input's own net. At
  placement ``scan_clk`` drives its 14 loads unbuffered, and a buffer there
  would make these pins findings again.
- An endpoint with a functional check needs a timed path, so a false path
  onto a partition pin is a finding here, though ``check_setup`` passes one
  on a flat level.
- A flip-flop whose clock pin is held at a constant, by a tie or by case
  analysis, still counts as a spare, as before this change.
- With the shift constraints the checks pass and count the partitions'
  ``tx_clk`` pins as held, with the ``core_rst_n`` and ``scan_en`` pins
  checked against them. The flow's constraints, which no check reads, leave
  the partitions' ``test_mode`` pins unconstrained.
