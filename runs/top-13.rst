top-13: two ECO rounds at the top, and the partition's TopMetal2 fill
=====================================================================

The top of top-12 with the ECO round run a second time on its own output
(``flow/egr_top/eco_rounds``), on the views of port-11. The second round
read the first round's route, repaired the arbiter path and routed again:

.. code-block:: text

   ECO before setup_slow_wns_ns -0.065
   ECO before setup_violating_endpoints 1
   ECO cells_added 63
   ECO diodes_added 83
   ECO route_violations 0
   ECO after setup_slow_wns_ns 0.000
   ECO after setup_violating_endpoints 0
   ECO after hold_violating_endpoints 0
   ECO run_time_s 298

``signoff run signoff/egr_top.toml -j 6 --record`` then passed slack
(setup +0.138 ns, from ``fe_desc_valid`` into the descriptor dispatch; hold
+0.031 ns) and every timing, function and electrical check, and failed drc,
lvs and levels: ``SIGNOFF FAIL egr_top: 27 passed; failed: drc, lvs,
levels``. Its rows were not kept.

A second whole run of the partition had been started beside it, on the
bench of the restart schedule, and it empties its folder first. The top's
run therefore found no passing partition run on the partition's stream:
levels failed (``egr_port: no run of its own has judged this GDS``), lvs
stopped at the partition (``nothing shows that this macro is clean``), power
counted the partitions by their Liberty alone (20.8 mW), and drc checked the
partition's stream flat with the top, where a signed-off partition is taken
as judged. That flat check found what the earlier runs could not:

.. code-block:: text

   fail rule/TM2Fil.c: 10048 of '5.26. TM2Fil.c : Min. TopMetal2:filler space to TopMetal2 is 3.0 um'
   at (3743.64, 673.40) in egr_top, (3743.64, 736.70) in egr_top, ...

11,164 markers in all, every one between the partition's own TopMetal2 fill
(7,979 shapes in its stream, from the platform's fill rules) and the top's
TopMetal2 supply straps, which cross every partition. The partition of
release 1.0 carries the same 7,979 TopMetal2 fill shapes, so its chip-level
stream has the same fault, which neither level's sign-off shows. The flow now
leaves TopMetal2 unfilled in the partition (fill rules from
``flow/lib/fill_rules.py``), and the next runs are port-12 and top-14, with
the two levels' sign-off runs no longer side by side.
