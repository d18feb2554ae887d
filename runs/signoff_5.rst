Sign-off 5: the release commit's design from an empty build
===========================================================

``make signoff PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran
in a fresh clone of commit f18185c with ``build/`` linked to an empty folder.
In one command it synthesized the RTL, built the layout from the floorplan to
the GDS with its ECO, built and checked the hand-off views, ran the whole
sign-off with ``--record`` and then the project's own checks, in 25 minutes.
It ended in SIGNOFF PASS and ``signoff: PASS``.

The routed DEF is byte for byte that of route_9, and the record left
``runs/signoff.csv`` unchanged, so every figure of sign-off 4
(runs/signoff_4.rst) holds for this run. The picture is route_9's.

.. image:: route_9.png
   :width: 480

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 9 s
   PASS  size         2 of 2 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 173 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  corners      11 of 11 items passed, 181 s
   PASS  crossings    11 of 11 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 304 s
   PASS  macros       11 of 11 items passed, 468 s
   PASS  routing      6 of 6 items passed, 491 s
   PASS  bench        16 of 16 items passed, 534 s
   PASS  power        4 of 4 items passed, 612 s
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 783 s
   PASS  clocks       16 of 16 items passed, 922 s
   PASS  exceptions   3 of 3 items passed, 923 s
   PASS  sdc          23 of 23 items passed, 926 s
   PASS  constrained  19 of 19 items passed, 927 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed: SLVT share 0.9%, rules report 0 padding,
stripe and clock-layer violations, floorplan check, scan shift through all 17
chains, and the reset simulation on the RTL and the routed netlist.
