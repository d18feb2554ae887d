Release 1.0.1
=============

Release 1.0.1 is commit a24c31b. It answers the release review (RV-6 to
RV-9 in the design review) and leaves the RTL (frozen at 651bc77) and the
layout (route_9) as they were. At that commit, in a fresh clone whose build
folder held route_9 and its synthesis as sign-off 5 had rebuilt them, the
project's sign-off target ran the release bars of the sign-off command with
nothing open::

   make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

which runs ``signoff run signoff/voq_slice.toml -j 8 -D pnr=build/pnr
--release --out build/signoff/voq_slice`` after ``make final views``. Every
layout stage found its inputs unchanged, only the GDS was streamed again,
and the DEF is byte for byte route_9's. The run took 31 minutes, the views
6.5 of them. ``signoff/pending`` holds no row and there is no
``tb/pending``.

.. image:: route_9_floorplan.png
   :width: 480

The picture is the floorplan of route_9, the released layout, drawn by
``make picture`` (runs/route_9.rst).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 12 s
   PASS  size         2 of 2 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  parasitics   3 of 3 items passed, 169 s
   PASS  electrical   13 of 13 items passed, 170 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  corners      11 of 11 items passed, 173 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  crossings    11 of 11 items passed, 373 s
   PASS  rtl          6 of 6 items passed, 392 s
   PASS  placement    4 of 4 items passed, 398 s
   PASS  bench        16 of 16 items passed, 546 s
   PASS  macros       11 of 11 items passed, 548 s
   PASS  routing      6 of 6 items passed, 714 s
   PASS  power        4 of 4 items passed, 776 s
   PASS  coverage     3 of 3 items passed, 830 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  clocks       16 of 16 items passed, 1164 s
   PASS  exceptions   3 of 3 items passed, 1164 s
   PASS  sdc          23 of 23 items passed, 1170 s
   PASS  constrained  19 of 19 items passed, 1171 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The layout figures equal those of sign-off 4 and 5: setup +91.8 ps at SS,
hold +9.5 ps at FF, power 55.08 mW, IR drop 1.34%, 44,078 placed cells and
6,458.0 um2 of cells. The record check compared the run's 19 main figures
with ``runs/signoff.csv``, and the rebuilt check compared the committed
abstract and timing models with the views just built. The project's own
checks passed in the same target: SLVT share 0.9%, rules report 0
violations, floorplan check, scan shift of all 17 chains, and the four-state
reset simulation in 4 of 4 runs.

What changed since release 1.0
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Line coverage
     - 98.7%
     - 99.3%
   * - Branch coverage
     - 97.9%
     - 98.2%
   * - Mutants, default draw
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - Counter read aborted by a core reset
     - not reached
     - ERROR 6 fab_clk edges after core_rst_n falls, bound 8
   * - DRC windows judged over all draws
     - 151 of 360 (three draws)
     - 264 of 360 (thirteen draws)
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - the same and the rules report

The bench, coverage and mutant figures are those of this run. test=core_reset
now also resets the core while a counter read waits on it (RV-6), which
reaches the last uncovered branch of the counter crossing and catches the
default draw's armed-status mutant. Release 1.0 had explained that mutant as
one that changes no output, which was wrong.

DRC on more windows
-------------------

Ten more draws of sign-off's drc ran on route_9, each into a folder of its
own, draws 4 to 7 before the release run and 8 to 13 after it::

   signoff run signoff/voq_slice.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN   (N = 4 to 13)

All ten passed with no judged marker (35,617 to 37,739 markers in the 12 or
13 rules that stock blocks break too, which sign-off does not judge). Each
took 21 to 24 minutes at two threads, three or four side by side.
``scripts/drc_windows.py`` gives the windows of each draw. Placing each at
its centre on the 24 by 15 grid of the die's 360 windows, the default draw
and draws 2 to 13 judged these distinct windows in total:

=====  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Draws  1   2    3    4    5    6    7    8    9    10   11   12   13
Total  72  119  151  178  197  209  222  228  240  246  251  258  264
=====  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

96 windows, about a quarter of the die, have not been judged. Each new draw
now adds about six.

Continuous integration
----------------------

``.ci/run`` (``make ci``) passed with HOME unset on fresh clones of commit
a1e12c3, which holds the same bench, RTL and flow as the release commit, in
704 seconds, and of commit 022d88c, the release record, in 892 seconds
beside three drc draws.

Not run
-------

The gate-level runs of the new case ran only inside sign-off's gatesim
check. ``make model`` was not run again, since the models do not change.
The layout was not rebuilt from an empty build for this release. Sign-off 5
did that at commit f18185c, and no flow script, constraint or setting has
changed since.
