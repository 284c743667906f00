port-12: the partition without TopMetal2 fill
=============================================

The layout of port-11 with the metal fill rules less TopMetal2
(``FILL_SKIP_egr_port`` in ``flow/flow.mk``), so that the partition's stream
holds no fill on the layer of the top's supply straps (run top-13 found
11,164 TM2Fil.c markers between the two when the partition was checked flat
with the top). Only the fill, the stream, the extraction and the views were
made again (``make egr_port-views egr_port-gds``, 8 threads); the stages up to
the ECO round were unchanged. ``signoff run signoff/egr_port.toml -j 4
--record`` gave ``SIGNOFF PASS egr_port: 28 passed`` (frozen, rebuilt,
levels, goals, faults and record not applicable), alone on the machine's
sign-off folder, on the bench of the restart schedule.

Every figure of port-11 stands: setup +0.041 ns (func, slow), hold +0.141 ns
(fast), 20.22 mW, IR drop 0.054% (VDD) and 0.051% (VSS), 17,256 placed cells
of which 216 spares, 317,230 um2, 67.1% after routing, DRC 0 (the kit's extra
rules left out, and density not checked, as sign-off notes). The stream has
no TopMetal2 fill (it had 7,979 shapes in port-11 and in port-10), and the
TopMetal1 fill stands at 3,348 shapes. The record's rows in runs/signoff.csv
are unchanged. The worst paths are port-11's, and what limits the worst setup
path is given there (runs/port-11.rst).

.. include:: port-12-paths.inc
