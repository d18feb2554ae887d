Release 1.2
===========

Release 1.2 is commit e719fe5. It adds the 1.2 GHz grade of the slice,
voq_slice-1200, on its database grade_3 (runs/grade_1.rst), beside the
databases of the 1.06 GHz slice, route_9 and recovery_4, which do not
change. Later commits change only records and documents.

At that commit, in a fresh clone with ``build/`` linked to an empty folder
and HOME set as usual, one command rebuilt the three databases from the RTL
and ran the release bars of the three sign-off configurations, with nothing
open::

   make signoff PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release

For route_9, then recovery_4, then the grade, it built the layout to the
GDS, built and checked the hand-off views, ran ``signoff run ... --release``
on the configuration and the project's own checks on the database (SLVT
share, rules report, floorplan check, scan shift of every chain, four-state
reset simulation). It took 142 minutes, beside the CI run and the extra
DRC draws below, and ended in ``signoff: PASS``. ``signoff/pending`` holds
no row.

Every database was rebuilt byte for byte (SHA-256 of the DEF):

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Database
     - DEF
     - Same as
   * - route_9
     - 0a809eff...c053ad22
     - releases 1.0 to 1.1.1
   * - recovery_4
     - 7664f63c...d918ef
     - releases 1.1 and 1.1.1
   * - grade_3
     - e3559605...3011cab
     - grade_3 of commit 9d386c0, judged by grade_signoff_3

The flow's changes of this release (the fixed outline, the ECO's rounds with
the nets beside a marker, the ECO's rule for hold cells on long nets, the
grade's folders and settings) therefore change nothing in the 1.06 GHz
databases, and the rebuilt check of each configuration held its committed
abstract and models to the views just built.

Release configuration on route_9
--------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 16 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 71 s
   PASS  crossings    11 of 11 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  corners      11 of 11 items passed, 287 s
   PASS  grid         7 of 7 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 520 s
   PASS  macros       11 of 11 items passed, 650 s
   PASS  bench        16 of 16 items passed, 651 s
   PASS  rtl          6 of 6 items passed, 654 s
   PASS  routing      6 of 6 items passed, 719 s
   PASS  power        4 of 4 items passed, 878 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1213 s
   PASS  mutants      2 of 2 items passed, 1227 s
   PASS  exceptions   3 of 3 items passed, 1706 s
   PASS  clocks       16 of 16 items passed, 1707 s
   PASS  sdc          23 of 23 items passed, 1718 s
   PASS  constrained  19 of 19 items passed, 1720 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals release 1.1.1's: setup +91.8 ps at SS, hold +9.5 ps at
FF, 55.08 mW, 44,078 placed cells, 542.0 Gb/s.

Release configuration on recovery_4
-----------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 16 s
   PASS  size         2 of 2 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  placement    4 of 4 items passed, 268 s
   PASS  parasitics   3 of 3 items passed, 273 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  corners      11 of 11 items passed, 286 s
   PASS  grid         7 of 7 items passed, 305 s
   PASS  crossings    11 of 11 items passed, 327 s
   PASS  frozen       8 of 8 items passed, 330 s
   PASS  bench        16 of 16 items passed, 466 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  rtl          6 of 6 items passed, 538 s
   PASS  macros       11 of 11 items passed, 571 s
   PASS  coverage     3 of 3 items passed, 576 s
   PASS  routing      6 of 6 items passed, 634 s
   PASS  power        4 of 4 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 935 s
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  ir           2 of 2 items passed, 1301 s
   PASS  clocks       16 of 16 items passed, 1543 s
   PASS  exceptions   3 of 3 items passed, 1543 s
   PASS  sdc          23 of 23 items passed, 1553 s
   PASS  constrained  19 of 19 items passed, 1555 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS voq_slice-recovery: 31 passed; not applicable: antenna, levels, faults

Every figure equals release 1.1.1's: setup +46.3 ps, hold +9.5 ps, 54.57 mW
with 13.40 mW in the standard cells, 40,189 cells, 6,229.5 um2. The own
checks passed on route_9 (SLVT 0.9%) and on recovery_4 (SLVT 0.7%): rules
report 0, the floorplan check, scan shift of all 17 chains and the reset
simulation of each routed netlist.

Release configuration on the 1.2 GHz grade
------------------------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 20 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  crossings    11 of 11 items passed, 213 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  parasitics   3 of 3 items passed, 297 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        36 of 36 items passed, 307 s
   PASS  corners      11 of 11 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 335 s
   PASS  frozen       4 of 4 items passed, 349 s
   PASS  rtl          6 of 6 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 516 s
   PASS  macros       11 of 11 items passed, 614 s
   PASS  bench        16 of 16 items passed, 782 s
   PASS  routing      6 of 6 items passed, 856 s
   PASS  power        4 of 4 items passed, 861 s
   PASS  gatesim      24 of 24 items passed, 1058 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 1278 s
   PASS  mutants      2 of 2 items passed, 1306 s
   PASS  clocks       16 of 16 items passed, 1842 s
   PASS  exceptions   3 of 3 items passed, 1842 s
   PASS  sdc          23 of 23 items passed, 1852 s
   PASS  constrained  19 of 19 items passed, 1853 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS voq_slice-1200: 31 passed; not applicable: antenna, levels, faults

Every figure equals grade_signoff_3's, which the record check held to
runs/signoff.csv: setup +87.2 ps at SS in func and +81.5 ps in shift, hold
+10.1 ps at FF, 61.80 mW, 613.2 Gb/s, 42,702 placed cells, 6,366.8 um2,
IR drop 1.48%. The frozen check held the grade's ports, pins, pin order and
outline to the route_9 that the same run had just rebuilt. The views passed
their own checks (the hand-off constraints read back equal in every mode and
corner, the abstract against the stripes, pins, bumps and layout), and the
own checks passed on grade_3: SLVT 0.6%, rules report 0, the floorplan
check, scan shift of all 17 chains and the reset simulation of the routed
netlist.

DRC draws on the grade
----------------------

Sign-off's drc judges 72 of the die's 360 windows a draw. Three more draws
on grade_3, each with
``signoff run signoff/voq_slice_1200.toml --only drc --seed N -j 4 --out
build/1200/signoff/drc_seedN`` (N = 2, 3, 4; 19 to 23 minutes each beside
the release run), passed with no judged marker. ``scripts/drc_windows.py
--grid 236.196 147.420 24 15`` counts the distinct windows: 72 in the
default draw, then 116, 147 and 177 of 360. 183 windows of the grade have
not been judged.

Continuous integration
----------------------

``.ci/run`` with HOME unset, on a fresh clone of commit ffef448 (the
release commit with the first documents of the grade), beside the release
run: ``ci: PASS`` in 2,361 seconds. It added the grade's steps to the
slice's: the locked bench of voq_slice-1200 at 0.833 ns, the grade's flow
through global placement, the equivalence check of its placed netlist
against the RTL and the early sign-off run on its placed DEF.
