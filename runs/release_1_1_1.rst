Release 1.1.1
=============

Release 1.1.1 is commit c8ed412 (tag v1.1.1). It corrects the bench on the
database of release 1.1, recovery_4, with the RTL (frozen at 651bc77), the
constraints and both layouts unchanged. runs/regress_1.rst gives the bench
faults that it corrects and the regression before and after.

At that commit, in a fresh clone with ``build/`` linked to an empty folder
and HOME set as usual, one command rebuilt both databases from the RTL and
ran the release bars of both sign-off configurations, each with the
corrected bench, with nothing open::

   make signoff PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release

It synthesized the RTL, built route_9 to the GDS, built and checked its
views, ran ``signoff run signoff/voq_slice.toml --release`` and the own
checks on route_9, then ``make recovery``, ``make views-recovery``, ``signoff
run signoff/voq_slice_recovery.toml --release`` and the own checks on the ECO
database. It took 80 minutes, beside the CI run below, and ended in
``signoff: PASS``. ``signoff/pending`` holds no row.

The rebuilt route_9 DEF is byte for byte the one of releases 1.0 to 1.1
(SHA-256 0a809eff...c053ad22), and so is the ECO database's DEF
(7664f63c...d918ef, run recovery_4), so the floorplan picture of release 1.1
(recovery_4_floorplan.png) stands for this release too. The rebuilt check of
both configurations held the committed abstracts and models in ``views/``
and ``views/recovery/`` to the views just built.

Release configuration on route_9
--------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 23 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  placement    4 of 4 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 303 s
   PASS  slack        36 of 36 items passed, 311 s
   PASS  corners      11 of 11 items passed, 317 s
   PASS  crossings    11 of 11 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 520 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  bench        16 of 16 items passed, 692 s
   PASS  macros       11 of 11 items passed, 804 s
   PASS  power        4 of 4 items passed, 850 s
   PASS  gatesim      24 of 24 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1139 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  clocks       16 of 16 items passed, 1543 s
   PASS  exceptions   3 of 3 items passed, 1543 s
   PASS  sdc          23 of 23 items passed, 1550 s
   PASS  constrained  19 of 19 items passed, 1552 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks on route_9: SLVT share 0.9%, rules report 0 violations, floorplan
check, scan shift of all 17 chains, and the four-state reset simulation.

Release 1.1 configuration on the ECO database
---------------------------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 12 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  corners      11 of 11 items passed, 221 s
   PASS  crossings    11 of 11 items passed, 235 s
   PASS  frozen       8 of 8 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  bench        16 of 16 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 393 s
   PASS  rtl          6 of 6 items passed, 440 s
   PASS  macros       11 of 11 items passed, 504 s
   PASS  routing      6 of 6 items passed, 606 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1022 s

Own checks on the ECO database: SLVT share 0.7%, rules report 0 violations
(padding 0 of 17,495 cells, stripes 0 of 108,007 shapes, clock layers 0 of
177 nets), floorplan check of the routed DEF, scan shift of all 17 chains,
and the four-state reset simulation of the routed netlist.

Figures
-------

Every figure of both configurations equals that of release 1.1
(runs/release_1_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route_9 (voq_slice)
     - recovery_4 (voq_slice-recovery)
   * - Power on the workload, TT
     - 55.08 mW
     - 54.57 mW, 13.40 mW in the standard cells
   * - Placed cells, standard cell area
     - 44,078, 6,458.0 um2
     - 40,189, 6,229.5 um2
   * - Setup at SS, hold at FF, both modes
     - +91.8 ps, +9.5 ps
     - +46.3 ps, +9.5 ps
   * - Static IR drop, VDD and VSS
     - 1.28%, 1.34%
     - 1.26%, 1.34%
   * - Throughput on the workload
     - 542.0 Gb/s
     - 542.0 Gb/s
   * - Line and branch coverage
     - 99.3% (813 of 819), 98.2% (321 of 327)
     - the same
   * - Mutants, default draw
     - 29 of 30, 20 of 20
     - the same
   * - Gate-level runs of the corrected bench
     - 24 of 24: all twelve sign-off runs on the synthesized and on the
       routed netlist, each from four start states
     - 24 of 24, the same runs

The targets of release 1.1 (doc/spec.rst, Targets of release 1.1) therefore
still hold: power at most 54.67 mW, placed cells at most 41,000, cell area at
most 6,300 um2, setup at least +20 ps and hold at least 0 in both modes.
The default DRC draw of each configuration judged no marker; no further
draws were run, so the count of judged windows stays at that of release 1.1.

Continuous integration
----------------------

``.ci/run`` with HOME unset, on a fresh clone of commit c8ed412, beside the
release run: ``ci: PASS`` in 1,608 seconds (26.8 minutes). It ran the
sign-off bench, the seed regression on seeds 1 to 8 at both periods (192 of
192 passed), the placement, the equivalence check of the placed netlist, the
early sign-off run and the floorplan check with its self-test.
