Release 1.3
===========

Release 1.3 is commit 9139c37. It puts functional ECO 1 (specification,
Functional ECO 1: read wait limit as a setting) into recovery_4 and grade_3
(runs/eco1_1.rst). The base databases do not change. Later commits change
only records and documents, the tools README, and the floorplan picture's
option to mark cells (``PICTURE_MARK``), which no build or check reads.

At that commit, in a fresh clone with ``build/`` linked to an empty folder
and HOME set as usual, one command rebuilt the five databases from the RTL
and ran the release bars of the five sign-off configurations, with nothing
open::

   make signoff SIGNOFF_FLAGS=--release

It ran the two grades side by side, each with 7 sign-off threads and the
layout's 8 threads. For route_9, recovery_4 and ECO 1 on recovery_4, and
beside them for grade_3 and ECO 1 on grade_3, it built the layout to the
GDS, built and checked the hand-off views, ran ``signoff run ... --release``
on the configuration and the project's own checks on the database (SLVT
share, rules report, floorplan check, scan shift of every chain, four-state
reset simulation). It took 4,620 s (77 minutes), the 1.2 GHz stream ending
first, and ended in ``signoff: PASS``. ``signoff/pending`` holds no row.

Every database was rebuilt byte for byte (SHA-256 of the DEF):

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Database
     - DEF
     - Same as
   * - route_9
     - 0a809eff...c053ad22
     - releases 1.0 to 1.2
   * - recovery_4
     - 7664f63c...d918ef
     - releases 1.1 to 1.2
   * - grade_3
     - e3559605...3011cab
     - release 1.2
   * - ECO 1 on recovery_4
     - 85d72138...94fe87
     - eco1_3, judged by eco1_signoff_1
   * - ECO 1 on grade_3
     - 381ce289...0487ef
     - eco1_3, judged by eco1_grade_signoff_1

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Verdict
     - Own checks on the database
   * - voq_slice (route_9)
     - SIGNOFF PASS, 30 checks
     - pass
   * - voq_slice-recovery (recovery_4)
     - SIGNOFF PASS, 31 checks
     - pass
   * - voq_slice-eco1
     - SIGNOFF PASS, 31 checks
     - pass: SLVT 0.7%, rules 0, floorplan, 17 of 17 chains, 4 of 4 reset
       runs
   * - voq_slice-1200 (grade_3)
     - SIGNOFF PASS, 31 checks
     - pass
   * - voq_slice-1200-eco1
     - SIGNOFF PASS, 31 checks
     - pass: SLVT 0.6%, rules 0, floorplan, 17 of 17 chains, 4 of 4 reset
       runs

The figures of both ECO configurations repeat eco1_signoff_1 and
eco1_grade_signoff_1 exactly (the record check compared them with
runs/signoff.csv): setup +32.2 ps and hold +7.9 ps, 54.51 mW, 542.0 Gb/s
on recovery_4's ECO; setup +9.5 ps (shift) and hold +6.9 ps, 61.71 mW,
613.2 Gb/s on grade_3's; 267 cells added and 157 removed, and 254 and 182.

Release configuration of ECO 1 on recovery_4
--------------------------------------------

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, frozen, placement, macros, grid, routing,
         power, ir, drc, lvs, corners, parasitics, slack, clocks,
         electrical, sdc, constrained, exceptions, rebuilt, goals, record
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS voq_slice-eco1: 31 passed; not applicable: antenna, levels, faults

The grade's ECO gave the same lines under voq_slice-1200-eco1. Its longest
checks were mutants (1,095 s) and drc (1,076 s) from the run's start.

CI
--

.ci/run with HOME unset on a fresh clone of 6d3df93, alone on the machine,
passed in 376 s (run ci_1_3): the seven chains side by side, the longest
the slice's flow to placement with its early sign-off (369 s), and ECO 1's
bench (375 s) with its mutants and coverage. 6d3df93 differs from the
release commit only in the run record of ECO 1.

Not run
-------

DRC judged 72 of the 360 windows of each ECO database in each sign-off run,
always the default draw, so the release run judged no window that
eco1_signoff_1 had not. Two more draws on the grade's ECO (``--only drc
--seed 2`` and ``--seed 3``, 437 s and 495 s) found no judged marker, and
``scripts/drc_windows.py --grid 236.196 147.420 24 15`` counts 147 of the
360 windows judged over the three draws. The same two draws on the 1.06 GHz
ECO (330 s and 360 s) found no judged marker either, for 151 of 360. The ECO's other open items stand
as the README lists them.
