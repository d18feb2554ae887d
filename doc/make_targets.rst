============
Make targets
============

The Makefile builds voq_slice from its RTL to the routed databases and their
hand-off views, runs the testbench and the project's own checks, and runs
sign-off on each database. Every target builds the 1.06 GHz slice in
``build/``. With ``GRADE=1200`` it builds the 1.2 GHz grade in
``build/1200/`` instead, with the grade's constraints, configuration and
committed views (``grade.mk``). Stages are redone when the content of their
inputs changes, not their dates. ``build/`` may be a link to a folder on a
larger disk.

Databases
=========

Eleven routed databases are built from the RTL. The table gives the target
that builds each, its sign-off configuration and the folder of its committed
views. A chip integrates the two ECO 3 databases of release 1.5 (the README,
Status).

.. list-table::
   :header-rows: 1

   * - Database
     - core_clk
     - Built by
     - Sign-off configuration
     - Committed views
   * - ECO 3 on the ECO 2 database of recovery_4
     - 1.06 GHz (943 ps)
     - ``make eco3``, a metal-only ECO on the ECO 2 database, into
       ``build/eco3``
     - ``signoff/voq_slice_eco3.toml``
     - ``views/eco3/``
   * - ECO 3 on the ECO 2 database of grade_3
     - 1.2 GHz (833 ps)
     - ``make GRADE=1200 eco3``, into ``build/1200/eco3``
     - ``signoff/voq_slice_1200_eco3.toml``
     - ``views/1200_eco3/``
   * - ECO 2 on the spare database of recovery_4
     - 1.06 GHz (943 ps)
     - ``make eco2``, a metal-only ECO on the spare database, into
       ``build/eco2``
     - ``signoff/voq_slice_eco2.toml``
     - ``views/eco2/``
   * - ECO 2 on the spare database of grade_3
     - 1.2 GHz (833 ps)
     - ``make GRADE=1200 eco2``, into ``build/1200/eco2``
     - ``signoff/voq_slice_1200_eco2.toml``
     - ``views/1200_eco2/``
   * - Spare cells on ECO 1 of recovery_4
     - 1.06 GHz (943 ps)
     - ``make spares``, a base-layer ECO on ECO 1's routed layout, into
       ``build/spares``
     - ``signoff/voq_slice_spares.toml``
     - ``views/spares/``
   * - Spare cells on ECO 1 of grade_3
     - 1.2 GHz (833 ps)
     - ``make GRADE=1200 spares``, into ``build/1200/spares``
     - ``signoff/voq_slice_1200_spares.toml``
     - ``views/1200_spares/``
   * - ECO 1 on recovery_4
     - 1.06 GHz (943 ps)
     - ``make eco1``, an ECO on recovery_4's routed layout, into
       ``build/eco1``
     - ``signoff/voq_slice_eco1.toml``
     - ``views/eco1/``
   * - ECO 1 on grade_3
     - 1.2 GHz (833 ps)
     - ``make GRADE=1200 eco1``, into ``build/1200/eco1``
     - ``signoff/voq_slice_1200_eco1.toml``
     - ``views/1200_eco1/``
   * - recovery_4
     - 1.06 GHz (943 ps)
     - ``make recovery``, an ECO on route_9's routed layout
     - ``signoff/voq_slice_recovery.toml``
     - ``views/recovery/``
   * - grade_3
     - 1.2 GHz (833 ps)
     - ``make GRADE=1200 final`` into ``build/1200``
     - ``signoff/voq_slice_1200.toml``, held to route_9's ports, pins, pin
       order and outline
     - ``views/1200/``
   * - route_9
     - 1.06 GHz (943 ps)
     - ``make final``
     - ``signoff/voq_slice.toml``
     - ``views/``

``make signoff`` rebuilds all eleven databases from the RTL, the two grades
side by side with pinned thread counts, and runs the eleven configurations
and the project's own checks on each.

Continuous integration
======================

The test command is ``make ci``. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the seed regression of ECO 3's patched RTL
and testbench on seeds 1 to 8 at both periods, the flow through global
placement, the equivalence check of the placed netlist against the RTL, the
early sign-off run on the placed DEF, and the floorplan check. For the
1.2 GHz grade (``make ci-grade``) it runs the
lock, design and bench checks of the grade's configuration at 0.833 ns, its
flow through global placement, the equivalence check of its placed netlist
and the early sign-off run on its placed DEF. For ECO 1 it runs the lock,
design, bench, mutant and coverage checks of the patched copy and the
equivalence check of its synthesized netlist. For ECO 2 it runs the lock,
design, bench, mutant and coverage checks of the patched copy (chain
eco2-bench), and the equivalence check of its synthesized netlist followed by
``make time-compare-bad`` (chain eco2-equivalence). For ECO 3 it runs the
same checks of its patched copy (chain eco3-bench) and the equivalence check
of its synthesized netlist (chain eco3-equivalence). These run as eleven
chains side by side, each with its thread count pinned and its log in
``build/ci/``, and CI prints the time of every step and chain. The time of
the eleven chains is given in the README.

Targets
=======

The table gives the targets that you call by hand. The stage targets that
run the tools themselves (``make floorplan``, ``make final`` and the others)
are listed in tools/README.rst, under Steps and tools.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make synth``
     - synthesis to ``build/synth/voq_slice.v``
   * - ``make place``
     - floorplan, grid, pins, scan and placement into ``build/pnr/``
   * - ``make bench``
     - the bench's twelve runs and the mutants, through the sign-off command
   * - ``make model``
     - the two Murphi models (outside CI, needs the Debian package rumur)
   * - ``make bench16``
     - the bench at NUM_BANKS = 16, outside sign-off
   * - ``make regress``
     - every bench test of ECO 3's patched RTL and testbench
       (``REGRESS_DESIGN``, design_eco3.json) on seeds 1 to 32
       (``REGRESS_SEEDS``) at 0.943 ns and 0.833 ns, with a table of passes
       and the first error of each miss
   * - ``make regress-bad``
     - the regression seen failing on a copy of ECO 3's patched RTL with a
       planted fault, and reporting runs cut short as having no verdict
   * - ``make bench-bad-stimulus``, ``bench-bad-reset-bound``,
       ``bench-bad-write-bound``, ``bench-bad-write-waits``,
       ``bench-bad-window-fill``
     - the bench's own checks seen failing on a bad input: index reuse, the
       abort bounds of a counter read and a setting write, the wait states
       of a setting write, and the window fill bound (outside CI)
   * - ``make signoff``
     - for all nine databases (route_9, the release 1.1 ECO, the 1.2 GHz
       grade, ECO 1 on recovery_4 and on the grade, the spare database on
       each ECO 1 database and ECO 2 on each spare database), the two grades
       side by side (logs in ``build/signoff-logs/``): the layout to GDS,
       the views, the whole sign-off run and the project's own checks (rules
       report, scan shift, four-state reset simulation, SLVT share, floorplan
       check), each under its own configuration
   * - ``make signoff-layout``
     - the same for one grade's database (``GRADE=1200`` for the grade)
   * - ``make views``
     - the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of the
       final database, with the abstract and constraint checks
   * - ``make views-update``
     - copies the built abstract and timing models into ``views/``
   * - ``make measure``
     - the measured tables of the integration notes and the specification
   * - ``make worst-paths``
     - the worst setup and hold paths of a sign-off run
   * - ``make hold-buffers``
     - the hold buffers of the final database by endpoint class
   * - ``make picture``
     - the floorplan picture of the final DEF, cells coloured by unit
   * - ``make recovery``
     - the release 1.1 ECO on the routed release database into
       ``build/recovery/``: threshold swaps, hold buffers out, hold repair
       to the margin, GDS
   * - ``make views-recovery``
     - the hand-off views of the ECO database into
       ``build/recovery/views/`` (``make views-recovery-update`` copies the
       abstract and models into ``views/recovery/``)
   * - ``make signoff-recovery``
     - the ECO, its views, its whole sign-off and the own checks on it,
       which ``make signoff`` runs after the release's
   * - ``make eco1``
     - functional ECO 1 on recovery_4 into ``build/eco1/`` (``GRADE=1200``:
       on grade_3 into ``build/1200/eco1/``): the patched copy's synthesis,
       the plan, the graft, routing and repair, GDS
   * - ``make eco1-src``, ``eco1-synth``, ``eco1-equivalence``
     - the patched copy of rtl/ and tb/ in ``build/eco1/src``, its synthesis,
       and the equivalence check of that netlist or of the ECO's
       (``ECO1_NETLIST=...``) against the patched RTL
   * - ``make eco1-bench``, ``eco1-bench-bad``
     - sign-off's lock, design, bench, mutant and coverage checks of ECO 1's
       configuration; the patched bench seen failing on the released RTL
   * - ``make views-eco1``, ``signoff-eco1``, ``eco1-except``
     - the ECO database's views (``views-eco1-update`` copies the abstract
       and models into ``views/eco1/`` or ``views/1200_eco1/``); the ECO, its
       views, whole sign-off and own checks; the frozen table's except list
       from the plan
   * - ``make spares``
     - the spare groups on ECO 1 of recovery_4 into ``build/spares/``
       (``GRADE=1200``: on ECO 1 of grade_3 into ``build/1200/spares/``):
       groups placed on fill sites with every standing cell fixed, their tie
       nets routed on M2 to M4 with every other wire held, both modes timed
       at SS and FF, GDS, and the spare map. The timing step also times the
       ECO 1 database the same way and fails on a new or deeper violation or
       more slew or capacitance violations than it has
   * - ``make spares-except``
     - prints the except list of the spare configuration's frozen table
       (``spare_*``), and the count of the fill cells that the spares replace
   * - ``make views-spares``, ``views-spares-update``
     - the spare database's hand-off views into its folder's ``views/``;
       ``views-spares-update`` copies the abstract and models into
       ``views/spares/`` or ``views/1200_spares/``
   * - ``make signoff-spares``
     - the spare database, its views, its whole sign-off and the own checks
       on it, which ``make signoff`` runs after ECO 1's
   * - ``make eco2-src``, ``eco2-synth``, ``eco2-equivalence``
     - the patched copy in ``build/eco2/src`` (ECO 1's copy with the patches
       of eco/eco2/ applied in order, shared by both grades), its synthesis,
       and the equivalence check of that netlist or of the ECO's
       (``ECO2_NETLIST=...``) against the patched RTL
   * - ``make eco2``
     - functional ECO 2 on the spare database into ``build/eco2/``
       (``GRADE=1200``: into ``build/1200/eco2/``), with every base layer
       held: the plan against the patched synthesis, its logic mapped onto
       the spare masters, the nearest usable spares joined in (the stage
       fails if a changed end point keeps less than 20 ps of setup slack
       with the new wire estimated), the changed nets routed on M2 to M7
       with every other wire held, both modes timed at SS and FF against the
       spare database, GDS
   * - ``make eco2-except``
     - prints the except list of the ECO 2 configuration's frozen table: the
       used spares, the clock gates with a new enable and the registers that
       they clock
   * - ``make eco2-frozen-trial``
     - sign-off's frozen check alone on a copy of the ECO 2 configuration
       that keeps only base layers and placement and excepts no cell. It
       passes only if the ECO added, removed, moved and resized no cell and
       changed no base layer
   * - ``make views-eco2``, ``views-eco2-update``
     - the ECO 2 database's hand-off views into its folder's ``views/``;
       ``views-eco2-update`` copies the abstract and models into
       ``views/eco2/`` or ``views/1200_eco2/``
   * - ``make signoff-eco2``
     - the ECO 2 database, its views, its whole sign-off, the equivalence
       check of its netlist against the patched RTL and the own checks on
       it, which ``make signoff`` runs after the spare database's
   * - ``make eco2-bench``
     - sign-off's lock, design, bench, mutant and coverage checks of ECO 2's
       configuration on the patched copy
   * - ``make eco2-bench-bad``
     - ECO 2's patched bench built on ECO 1's RTL, which passes only when
       latency, retry_full, core_reset and fab_reset each end in BENCH FAIL
       with the message of their RETRY_HIGH_WATER check (outside CI)
   * - ``make eco2-assert``
     - the twelve sign-off runs at 0.943 ns and 0.833 ns on ECO 2's RTL with
       the snapshot-edge assertion of tb/voq_mark_check.sv bound in, in the
       bench build and in the simulator (outside CI)
   * - ``make eco2-assert-bad``
     - the assertion seen firing in both tools on two copies of ECO 2's
       counters, one that keeps the larger value at the snapshot and one
       that restarts the mark at 0 (outside CI)
   * - ``make eco3-src``, ``eco3-synth``, ``eco3-equivalence``
     - the patched copy in ``build/eco3/src`` (ECO 2's copy with the patches
       of eco/eco3/ applied in order), its synthesis, and the equivalence
       check of that synthesis or of ``ECO3_NETLIST``
   * - ``make eco3``
     - functional ECO 3 on the ECO 2 database into ``build/eco3/``
       (``GRADE=1200``: ``build/1200/eco3/``), on metal alone with the spares
       that ECO 2 left
   * - ``make eco3-except``, ``views-eco3``, ``views-eco3-update``,
       ``signoff-eco3``
     - as for ECO 2
   * - ``make eco3-bench``
     - the lock, design, bench, mutant and coverage checks of ECO 3's patched
       copy, whose core reset run also sweeps short core resets
   * - ``make eco3-bench16``
     - the short core reset test at NUM_BANKS = 16 at 0.943 and 0.833 ns
       (outside CI)
   * - ``make eco3-bench-bad``
     - the short core reset test seen failing on ECO 2's RTL at both periods
       (outside CI)
   * - ``make time-compare-bad``
     - the timing judgement of ``make spares`` and ``make eco2`` seen failing
       on a new setup violation and on an unparsed line
   * - ``make hold-margin``
     - the FF hold slack of every endpoint on the flow's extraction and on
       sign-off's parasitics, and the ECO's margin from their difference
   * - ``make power-baseline``
     - power and area by class, the setup repair buffers' slack and the hold
       buffers still needed, on a sign-off run's power and parasitics
   * - ``make exceptions``
     - the endpoints that each timing exception of both modes reaches on the
       final DEF, against the sums in sign-off's report
   * - ``make extraction-compare``
     - the slews of the final database under the flow's estimates and
       extraction against sign-off's parasitics

Hand-off views
==============

``make views`` writes the views of the final database into
``build/views/``:

* the GDS
* the abstract (``voq_slice.lef``), with the reserved M6 and M7 stripes open
  and the supplies as pins on the M9 straps
* timing models at SS and FF (``voq_slice_slow.lib``, ``voq_slice_fast.lib``),
  each from a session of its own
* the routed netlist with supply pins
* parasitics at both corners
* stand-alone constraints of both modes
* the manufacturability rules report of the routed database
  (``voq_slice_rules.rpt``)

It checks the abstract against the stripes, the pin plan, the bumps and the
layout's metal, and reads the constraints back against the project's. The
abstract and the models are committed, and sign-off fails when they differ
from the ones just built (``make views-update`` renews them). From a fresh
clone, ``make final views`` builds everything from the RTL in about 10
minutes on 8 cores. integration.rst describes what the chip must provide.

recovery_4's views come from ``make views-recovery`` into
``build/recovery/views/``. Its abstract is route_9's byte for byte, and its
models, constraints, netlist, parasitics and GDS change (integration.rst,
Release 1.1). grade_3's views come from ``make GRADE=1200 views`` into
``build/1200/views/``. Its abstract is also route_9's byte for byte, and its
models, constraints (core_clk at 833 ps and the grade's port budgets),
netlist, parasitics, rules report and GDS are the grade's (integration.rst,
Release 1.2).

The spare and ECO 2 databases' views come from ``make views-spares`` and
``make views-eco2`` into ``build/spares/views/`` and ``build/eco2/views/``
(``GRADE=1200`` for the grade, into ``build/1200/``). Their abstracts are not
ECO 1's byte for byte. They hold the same lines, but the supply pins VDD and
VSS come first rather than last, so ``cmp`` of ``views/eco1/voq_slice.lef``
with ``views/spares/voq_slice.lef`` or ``views/eco2/voq_slice.lef`` fails,
and so does that of the ``1200_`` folders. Each ECO 2 abstract is its spare
database's byte for byte. The timing models, netlist, parasitics and GDS are
each database's own.

The table in Databases gives the folder of each database's committed views.
