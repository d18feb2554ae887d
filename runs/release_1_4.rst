Release 1.4
===========

Release 1.4 is commit 18b5269. It adds spare cells to ECO 1 on recovery_4
and ECO 1 on grade_3 as a base-layer change (specification, Spare cells;
runs/spares_2.rst), and makes functional ECO 2 on both spare databases on
metal and vias alone: RETRY_HIGH_WATER restarts at each read (specification,
Functional ECO 2; runs/eco2_1.rst). The earlier databases do not change.

At that commit, in a fresh clone with ``build/`` linked to an empty folder
and HOME set as usual, one command rebuilt the nine databases from the RTL
and ran the release bars of the nine sign-off configurations, with nothing
open::

   make signoff SIGNOFF_FLAGS=--release

It ran the two grades side by side, each with 7 sign-off threads and the
layout's 8 threads. For route_9, recovery_4, ECO 1 on recovery_4, its spare
database and ECO 2 on that, and beside them for grade_3, ECO 1 on grade_3,
its spare database and ECO 2 on that, it built the layout to the GDS, built
and checked the hand-off views, ran ``signoff run ... --release`` on the
configuration and the project's own checks on the database (SLVT share,
rules report, floorplan check, scan shift of every chain, four-state reset
simulation), and for ECO 2 the equivalence check of the routed netlist
against the patched RTL. It took 7,614 s (127 minutes), the 1.2 GHz stream ending first
after about 113 minutes, and ended in ``signoff: PASS``. ``signoff/pending``
holds no row.

Every database was rebuilt byte for byte (SHA-256 of the DEF):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Database
     - DEF
     - Same as
   * - route_9
     - 0a809eff...c053ad22
     - releases 1.0 to 1.3
   * - recovery_4
     - 7664f63c...d918ef
     - releases 1.1 to 1.3
   * - grade_3
     - e3559605...3011cab
     - releases 1.2 and 1.3
   * - ECO 1 on recovery_4
     - 85d72138...94fe87
     - release 1.3
   * - ECO 1 on grade_3
     - 381ce289...0487ef
     - release 1.3
   * - spare database on ECO 1 of recovery_4
     - 6d846b75...64ac5b
     - spares_2, judged by spares_signoff_1
   * - spare database on ECO 1 of grade_3
     - 3dcdcc72...d0bf2c
     - spares_2, judged by spares_grade_signoff_1
   * - ECO 2 on the spare database of recovery_4
     - 0c4090ee...b3db48
     - eco2_1, judged by eco2_signoff_1
   * - ECO 2 on the spare database of grade_3
     - 6ea0b49c...7f74ab
     - eco2_1, judged by eco2_grade_signoff_1

The ECO 2 database of the 1.06 GHz grade, with the spares that ECO 2 uses
and its four changed clock gates drawn black (runs/eco2_1.rst; the 1.2 GHz
picture is runs/eco2_1_grade.png):

.. image:: eco2_1.png
   :width: 480

Verdicts of the release run:

.. code-block:: text

   SIGNOFF PASS voq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS voq_slice-recovery: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-spares: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-eco2: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200-eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200-spares: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200-eco2: 30 passed; not applicable: lock, antenna, levels, faults

The runs list lock as not applicable. The record check passed on each
configuration against its rows in runs/signoff.csv, those of the four new
ones written by their recorded runs (runs/spares_2.rst, runs/eco2_1.rst). A chip integrates ECO 2 on the spare
database of its grade (doc/integration.rst, Release 1.4). Later commits
change only records and documents.

CI at commit d1ce228, whose tree differs from 18b5269 only in the README and
runs.csv, passed in 402 s with HOME unset on a fresh clone (run ci_1_4).
The open items of doc/open_items.rst stand.
