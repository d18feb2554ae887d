Release 1.1
===========

Release 1.1 is commit 2541e99 (tag v1.1). It recovers power and area from
the release database route_9 by the ECO of runs/recovery_1.rst, with the
same RTL (frozen at 651bc77), constraints and function, and meets every
target of release 1.1 (doc/spec.rst, Targets of release 1.1).

At that commit, in a fresh clone with ``build/`` linked to an empty folder
and HOME set as usual, one command rebuilt both databases from the RTL and
ran the release bars of both sign-off configurations with nothing open::

   make signoff PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release

It synthesized the RTL, built route_9 to the GDS with ``make final``, built
and checked its views (10.5 minutes), ran ``signoff run
signoff/voq_slice.toml -j 10 -D pnr=build/pnr --release`` and the own checks
on route_9, then ``make recovery``, ``make views-recovery`` (10 minutes),
``signoff run signoff/voq_slice_recovery.toml -j 10 -D
recovery=build/recovery --release`` and the own checks on the ECO database.
It took 100 minutes beside DRC draws and ended in ``signoff: PASS``.
``signoff/pending`` holds no row.

The rebuilt route_9 DEF is byte for byte the one that ``make final`` built
at the start of this work (SHA-256 0a809eff...c053ad22), and so is the ECO
database's DEF (7664f63c...d918ef, run recovery_4). Their GDS files differ
from the earlier builds only in the dates of the library and structure
headers.

.. image:: recovery_4_floorplan.png
   :width: 480

The picture is the floorplan of recovery_4, the released 1.1 layout, drawn by
``make picture PICTURE_DEF=build/recovery/recovery.def``. It does not differ
visibly from route_9's.

Release configuration on route_9
--------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 22 s
   PASS  size         2 of 2 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  grid         7 of 7 items passed, 310 s
   PASS  bench        16 of 16 items passed, 312 s
   PASS  parasitics   3 of 3 items passed, 314 s
   PASS  electrical   13 of 13 items passed, 317 s
   PASS  slack        36 of 36 items passed, 324 s
   PASS  corners      11 of 11 items passed, 327 s
   PASS  crossings    11 of 11 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  rtl          6 of 6 items passed, 725 s
   PASS  routing      6 of 6 items passed, 809 s
   PASS  gatesim      24 of 24 items passed, 1040 s
   PASS  macros       11 of 11 items passed, 1078 s
   PASS  power        4 of 4 items passed, 1092 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 1421 s
   PASS  clocks       16 of 16 items passed, 1957 s
   PASS  exceptions   3 of 3 items passed, 1958 s
   PASS  sdc          23 of 23 items passed, 1968 s
   PASS  constrained  19 of 19 items passed, 1971 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0.1 therefore still stands on the rebuilt route_9, with its
committed views. Its own checks passed: SLVT share 0.9%, rules report 0
violations, floorplan check, scan shift of all 17 chains and the four-state
reset simulation.

Release 1.1 configuration on the ECO database
---------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 22 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 95 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  placement    4 of 4 items passed, 187 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  corners      11 of 11 items passed, 304 s
   PASS  frozen       8 of 8 items passed, 326 s
   PASS  crossings    11 of 11 items passed, 349 s
   PASS  macros       11 of 11 items passed, 449 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  coverage     3 of 3 items passed, 526 s
   PASS  bench        16 of 16 items passed, 627 s
   PASS  routing      6 of 6 items passed, 705 s
   PASS  rtl          6 of 6 items passed, 985 s
   PASS  power        4 of 4 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 1423 s
   PASS  mutants      2 of 2 items passed, 1433 s
   PASS  exceptions   3 of 3 items passed, 1707 s
   PASS  clocks       16 of 16 items passed, 1708 s
   PASS  sdc          23 of 23 items passed, 1725 s
   PASS  constrained  19 of 19 items passed, 1728 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS voq_slice-recovery: 31 passed; not applicable: antenna, levels, faults

Every figure equals that of recovery_signoff_1 (runs/recovery_signoff_1.rst):
power 54.57 mW with 13.40 mW in the standard cells, 40,189 placed cells,
6,229.5 um2, setup +46.3 ps at SS, hold +9.5 ps at FF, IR drop 1.34%,
542 Gb/s, coverage 99.3% and 98.2%, mutants 29 of 30 and 20 of 20, and 0
judged DRC markers in the default draw. The rebuilt check held the
committed ``views/recovery/`` abstract and models to the views just built.
The own checks on the ECO database passed in the same target: SLVT share
0.7%, rules report 0 violations, floorplan check of the routed DEF, scan
shift of all 17 chains, and the four-state reset simulation of the routed
netlist.

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Figure
     - Release 1.0.1
     - Target
     - Release 1.1
   * - Power on the workload, TT
     - 55.08 mW
     - at most 54.67 mW
     - 54.57 mW
   * - Standard cells' power, TT
     - 13.91 mW
     - at most 13.50 mW
     - 13.40 mW
   * - Standard-cell leakage, SS
     - 0.362 mW
     - at most 0.200 mW
     - 0.124 mW (recovery_baseline)
   * - Placed cells
     - 44,078
     - at most 41,000
     - 40,189
   * - Standard cell area
     - 6,458.0 um2
     - at most 6,300 um2
     - 6,229.5 um2
   * - Setup slack, SS, both modes
     - +91.8 ps
     - at least +20 ps
     - +46.3 ps
   * - Hold slack, FF, both modes
     - +9.5 ps
     - at least 0
     - +9.5 ps

DRC on more windows
-------------------

Sign-off's drc judges 72 of the die's 360 windows in each draw. Beside the
whole runs, draws 2 to 14 ran on the ECO database, each into a folder of its
own, two to five side by side at two threads, beside other runs::

   signoff run signoff/voq_slice_recovery.toml --only drc --seed N -j 2 --out build/signoff/rec_drc_seedN

All thirteen draws passed with no judged marker (35,422 to 37,905 markers
in the 12 or 13 rules that stock blocks break too, which sign-off does not
judge), each in 2,390 to 2,631 seconds. ``scripts/drc_windows.py
--grid 236.196 147.420 24 15`` places each judged window at its centre on
the 24 by 15 grid of the die's 360 windows and counts the distinct ones over
the default draw of recovery_signoff_1 and draws 2 to 14:

=====  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Draws  1   2    3    4    5    6    7    8    9    10   11   12   13   14
Total  72  119  151  178  197  210  222  229  241  248  253  260  266  270
=====  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

270 of the 360 windows of the release 1.1 database have been judged, more
than the 264 of release 1.0.1, and 90 have not. The draws on route_9 are
not counted here, since the layout changed.

Continuous integration
----------------------

``.ci/run`` (``make ci``) passed with HOME unset on a fresh clone of the
release commit in 1,474 seconds, beside four DRC draws.

Not run
-------

``make model`` was not run again, since the models and the RTL do not
change. ``make measure`` was not run on the ECO database, so the
integration notes give the clock arrivals of release 1.1 from sign-off's
figures and not the per-interface tables of ``make measure``. The hand-off
constraints of release 1.1 were read back in OpenROAD only, as in release
1.0.1.
