eco2_1: functional ECO 2 on both spare databases
================================================

``make eco2`` and ``make GRADE=1200 eco2`` at commit 052d352, side by side
with 8 threads each, on the spare databases of run spares_2. ECO 2's DEFs
are 0c4090ee...b3db48 (1.06 GHz) and 6ea0b49c...7f74ab (1.2 GHz).

Stage
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz
     - 1.2 GHz
   * - scope derived from the patch
     - u_cnt_sync, u_counters
     - the same
   * - changed end points
     - 4: ENA of clockgate$_19 to $_22 (counter 7's 32 registers)
     - the same 4
   * - end points outside the scope that differ and keep their logic
     - 24
     - 24
   * - plan: new cells, routed nets reused, cells taken out
     - 4, 6, 2
     - 4, 9, 2
   * - spare gates used
     - 5 (2 AO21, 2 inverters, 1 NAND2)
     - 11 (2 AO21, 5 inverters, 3 NAND2, 1 NOR2)
   * - slack at the end points, linear reach
     - 152.1 ps, 57.1 um (3 gate levels)
     - 223.1 ps, 103.1 um (4 gate levels)
   * - longest new wire; worst end-point setup after the change (estimate)
     - 92.9 um; 223.5 ps
     - 62.6 um; 195.7 ps
   * - route rounds
     - 2: a rule marker at spare_g58_ao21 left it out, then 0 markers
     - 1, 0 markers
   * - nets routed on M2 to M7, every other net held
     - 17 (43,643 held)
     - 25 (46,114 held)

The 1.06 GHz plan's longest new wire exceeds the linear reach, so the end
points' timing with the new wire decided, and kept 223.5 ps of setup slack
against the 20 ps margin. Timing of both written databases on the flow's
extraction equals their spare databases' within 0.1 ps in every mode and
corner (make's timing step; the 1.2 GHz shift path from ahb_hsel reads
-16.5 ps there, as on ECO 1 and the spare database).

Frozen check
------------

``make eco2-frozen-trial`` (a copy of each ECO 2 configuration with keep =
base_layers and placement and an empty except list) passed at both grades
on these databases:

.. code-block:: text

   PASS  frozen  6 of 6 items passed   (1.06 GHz: cells added, removed, resized, moved 0; 17 nets rerouted)
   PASS  frozen  6 of 6 items passed   (1.2 GHz: the same; 25 nets rerouted)

Its first form, with M1 among the held layers, failed layer/M1 on 17 and 25
new or moved V1 enclosures on pin bars, so M1 left the held list (commit
cd47562). The masks that ECO 2 changes are M1 (V1 enclosures only), V1 to
V6 and M2 to M7; V7, M8, V8 and M9 and every base layer are held.

First whole runs
----------------

The first whole sign-off run of voq_slice-eco2 (``make signoff-eco2``,
started on commit 6e5cf93, with the except
list of commit cd47562) ended SIGNOFF FAIL with 28 checks passed:

- frozen failed on 9 listed names that match no change, the 5 used spares
  and the 4 clock gates, which keep master, place and clock while logic is
  judged by the registers' cones; commit 89067f5 lists only the 32
  registers, and ``--only frozen`` then passed 13 of 13 at both grades;
- gatesim failed the workload from the seed1 and all-ones starts on the
  compare with the released figures (doc/open_items.rst, Workload figures
  that depend on the start before reset); commit f6bbb00 compares only from
  the zero start.

A whole run of voq_slice-1200-eco2 on the list of commit 89067f5 (a probe
with its own output folder, not recorded) failed gatesim alone, the same
way, with 29 checks passed.

Recorded sign-off
-----------------

``make signoff-eco2 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` (run
eco2_signoff_1, started on commit f6bbb00) and the same with ``GRADE=1200``
(run eco2_grade_signoff_1, started on commit 3dfe05b), one after the other,
each writing its rows into runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS voq_slice-eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS voq_slice-1200-eco2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - voq_slice-eco2
     - voq_slice-1200-eco2
   * - setup at SS, func / shift
     - +32.0 / +183.0 ps
     - +79.9 / +9.5 ps
   * - hold at FF
     - +7.9 ps
     - +6.9 ps
   * - workload power at TT (goal)
     - 54.51 mW (54.67)
     - 61.71 mW (64)
   * - static IR drop
     - 1.34% (9.4 mV)
     - 1.48% (10.4 mV)
   * - cells added / removed / moved / resized; nets rerouted
     - 0 / 0 / 0 / 0; 17
     - 0 / 0 / 0 / 0; 25
   * - frozen (every key, except the 32 registers of counter 7)
     - 13 of 13
     - 13 of 13
   * - gatesim, from three random starts and all ones
     - 24 of 24
     - 24 of 24
   * - coverage; mutants
     - 99.27% lines, 98.18% branches; 29 of 30, 20 of 20
     - the same
   * - worst slew at SS
     - 268.5 ps (limit 320)
     - 262.9 ps
   * - DRC windows judged, markers
     - 72 of 360, 0
     - 72 of 360, 0
   * - workload throughput
     - 542.0 Gb/s
     - 613.2 Gb/s

In the same steps the equivalence check proved each routed ECO 2 netlist
equal to the patched RTL, and the project's own checks passed: SLVT share
2.4% and 2.2%, rules report 0 violations, floorplan check, all 17 chains
shift, and the four-state reset simulation of the patched RTL and the ECO 2
netlist. ``make eco2-bench-bad`` passed again on the bench of commit
f6bbb00: the patched bench fails on ECO 1's RTL in every run that it names.

Not run
-------

The release run over all nine configurations, and further DRC draws on the
ECO 2 databases.
