Release 1.0
===========

Release 1.0 is commit 17ab5c8. At that commit, in the clean clone that had
built route_9 and run sign-off 4, the release run of the sign-off command
passed with nothing open::

   signoff run signoff/voq_slice.toml --release -j 8 --out build/signoff/release

It took 21 minutes. The record check compared the run's 19 main figures with
``runs/signoff.csv`` of sign-off 4, and the rebuilt check compared the
committed abstract and timing models with the views that ``make views`` had
built from route_9 in the run of sign-off 4. ``signoff/pending`` holds no
row.

.. image:: route_9.png
   :width: 480

The picture shows route_9, the released layout.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 10 s
   PASS  size         2 of 2 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  placement    4 of 4 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 189 s
   PASS  electrical   13 of 13 items passed, 190 s
   PASS  corners      11 of 11 items passed, 193 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  crossings    11 of 11 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  rtl          6 of 6 items passed, 471 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  macros       11 of 11 items passed, 651 s
   PASS  bench        16 of 16 items passed, 651 s
   PASS  coverage     3 of 3 items passed, 675 s
   PASS  power        4 of 4 items passed, 827 s
   PASS  gatesim      24 of 24 items passed, 834 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  ir           2 of 2 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  clocks       16 of 16 items passed, 1230 s
   PASS  exceptions   3 of 3 items passed, 1230 s
   PASS  sdc          23 of 23 items passed, 1236 s
   PASS  constrained  19 of 19 items passed, 1236 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of sign-off 4 (runs/signoff_4.rst): setup +91.8 ps
at SS, hold +9.5 ps at FF, power 55.1 mW, IR drop 1.34%, 44,078 placed cells.

The commits after 17ab5c8 change records and documents, and the wording of
one comment and one message of the views.
