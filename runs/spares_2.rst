spares_2: spare databases rebuilt and signed off at both grades
================================================================

Run spares_2 rebuilt both spare databases from an empty build at commit
ee9c169, with the tie nets named spare_gNN_low (commit 3a4b140):
``make spares`` on ECO 1 of recovery_4 and ``make GRADE=1200 spares`` on ECO
1 of grade_3, side by side with 8 threads each. Both ECO 1 DEFs came out byte
for byte release 1.3's (SHA-256 85d72138... and 381ce289...). The spare DEFs
are 6d846b75...64ac5b (1.06 GHz, the same as spares_1's after the rename)
and 3dcdcc72...d0bf2c (1.2 GHz).

Stage
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz
     - 1.2 GHz
   * - groups (logic grid, control grid)
     - 71 (52, 19)
     - 69 (48, 21)
   * - spares and tie cells
     - 781 and 71
     - 759 and 69
   * - fill cells replaced
     - 3,554
     - 3,465
   * - rounds; places kept free after a rule marker at a spare
     - 1; 0
     - 10; 29, the tenth round with 0 markers
   * - spare outputs reached (spare map)
     - 781 of 781
     - 759 of 759

The stage's timing, on the flow's extraction (make's timing step; since
commit 290f552 that step also times the ECO 1 base the same way and fails on
a new or deeper violation):

.. code-block:: text

   1.06 GHz  func  SS setup  +24.4 ps  FF hold  +8.4 ps
             shift SS setup +165.5 ps  FF hold +10.0 ps
   1.2 GHz   func  SS setup  +73.6 ps  FF hold  +7.2 ps   (base +74.2 ps)
             shift SS setup  -16.5 ps  FF hold  +7.2 ps   (base -16.5 ps)

The 1.2 GHz shift figure is the path from ahb_hsel into u_ahb.error_q
against its 833 ps bound. ECO 1 of grade_3 reads the same -16.5 ps on this
extraction, with the same arrival of 806.5 ps, so the spares did not change
it; sign-off reads +9.5 ps on both databases (below). doc/open_items.rst,
Stage timing against its base, not against sign-off.

Sign-off
--------

``make signoff-spares SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` (run
spares_signoff_1, started on commit 29da21f) and the same with
``GRADE=1200`` (run spares_grade_signoff_1, started on commit 0791d89), one
after the other, each writing its rows into runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS voq_slice-spares: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS voq_slice-1200-spares: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - voq_slice-spares
     - voq_slice-1200-spares
   * - setup at SS, func / shift
     - +32.0 / +183.0 ps
     - +80.1 / +9.5 ps
   * - hold at FF
     - +7.9 ps
     - +6.9 ps
   * - workload power at TT (goal)
     - 54.51 mW (54.67)
     - 61.71 mW (64)
   * - static IR drop
     - 1.34% (9.4 mV)
     - 1.48% (10.4 mV)
   * - cells added / removed / moved / resized
     - 852 / 0 / 0 / 0
     - 828 / 0 / 0 / 0
   * - placed cells, utilization
     - 41,151, 58.1%
     - 43,602, 58.5%
   * - DRC windows judged, markers
     - 72 of 360, 0
     - 72 of 360, 0
   * - workload throughput
     - 542.0 Gb/s
     - 613.2 Gb/s

The project's own checks in the same steps passed on both: SLVT share 2.4%
and 2.2%, rules report 0 violations, floorplan check (9,532 of 9,532 scan
flops in chains, 71 and 69 spare flops outside them by the exception), all
17 chains shift, and the four-state reset simulation of the RTL and the
spare netlist.

Pictures
--------

runs/spares_1.png shows the 1.06 GHz groups; the database is the same.

Not run
-------

No further DRC draws were run on the spare databases (doc/open_items.rst).
