Release 1.5
===========

Release 1.5 is commit 23442e0. It makes functional ECO 3 on both ECO 2
databases of release 1.4, on metal and vias alone: the configuration and
counter crossings meet a short core reset without leaving the core on a
setting that the registers do not show (specification, Functional ECO 3;
runs/eco3_2.rst). The earlier databases do not change.

At that commit, in a fresh clone with ``build/`` linked to an empty folder
and HOME set as usual, one command rebuilt the eleven databases from the RTL
and ran the release bars of the eleven sign-off configurations, with nothing
open::

   make signoff SIGNOFF_FLAGS=--release

It ran the two grades side by side, each with 7 sign-off threads and the
layout's 8 threads. For route_9, recovery_4, ECO 1 on recovery_4, its spare
database, ECO 2 on that and ECO 3 on ECO 2, and beside them for grade_3,
ECO 1 on grade_3, its spare database, ECO 2 on that and ECO 3 on ECO 2, it
built the layout to the GDS, built and checked the hand-off views, ran
``signoff run ... --release`` on the configuration and the project's own
checks on the database (SLVT share, rules report, floorplan check, scan
shift of every chain, four-state reset simulation), and for ECO 2 and ECO 3
the equivalence check of the routed netlist against the patched RTL. It took
19,273 s (321 minutes), and ended in ``signoff: PASS``. Beside it ran a bench
build of ECO 2's testbench (run retry_trace_1) and, at the lowest priority,
CI (run ci_1_5), so its time is far above release 1.4's 127 minutes.
``signoff/pending`` holds only the project's own rows (regress-eco2 and
eco3-grade-stage-timing), which no sign-off check reads.

Every database was rebuilt byte for byte (SHA-256 of the DEF):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Database
     - DEF
     - Same as
   * - route_9
     - 0a809eff...c053ad22
     - releases 1.0 to 1.4
   * - recovery_4
     - 7664f63c...d918ef
     - releases 1.1 to 1.4
   * - grade_3
     - e3559605...3011cab
     - releases 1.2 to 1.4
   * - ECO 1 on recovery_4
     - 85d72138...94fe87
     - releases 1.3 and 1.4
   * - ECO 1 on grade_3
     - 381ce289...0487ef
     - releases 1.3 and 1.4
   * - spare database on ECO 1 of recovery_4
     - 6d846b75...64ac5b
     - release 1.4
   * - spare database on ECO 1 of grade_3
     - 3dcdcc72...d0bf2c
     - release 1.4
   * - ECO 2 on the spare database of recovery_4
     - 0c4090ee...b3db48
     - release 1.4
   * - ECO 2 on the spare database of grade_3
     - 6ea0b49c...7f74ab
     - release 1.4
   * - ECO 3 on ECO 2 of recovery_4
     - d9d4039b...6e7a13
     - eco3_2, judged by eco3_signoff_1
   * - ECO 3 on ECO 2 of grade_3
     - 3582cbea...c61904
     - eco3_2, judged by eco3_grade_signoff_1

The ECO 3 database of the 1.06 GHz grade, with the 159 spares that ECO 3
uses drawn black (runs/eco3_2.rst):

.. image:: eco3_2.png
   :width: 480

Verdicts of the release run:

.. code-block:: text

   SIGNOFF PASS voq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS voq_slice-recovery: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-spares: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-eco2: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-eco3: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200-eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200-spares: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200-eco2: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS voq_slice-1200-eco3: 30 passed; not applicable: lock, antenna, levels, faults

The runs list lock as not applicable. The record check passed on each
configuration against its rows in runs/signoff.csv, those of the two ECO 3
configurations written by their recorded runs (runs/eco3_2.rst).

Excerpts of the two ECO 3 sign-off runs of the release:

.. code-block:: text

   SIGNOFF PASS voq_slice-eco3: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       13 of 13 items passed
   PASS  crossings    12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   port_skew/func/SS/core_clk 0.011777 ns (at most 0.04715)
   port_skew/func/SS/fab_clk 0.046034 ns (at most 0.2)
   slew/func/SS 0 pins over; worst _34393_/A 0.2866 ns (at most 0.32)
   mutants all 29 of 30 caught; control 19 of 20 caught

   SIGNOFF PASS voq_slice-1200-eco3: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       13 of 13 items passed
   PASS  crossings    12 of 12 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
   port_skew/func/SS/core_clk 0.005868 ns (at most 0.04165)
   port_skew/func/SS/fab_clk 0.035804 ns (at most 0.2)
   slew/func/SS 0 pins over; worst eco1_cell_163/A 0.2757 ns (at most 0.32)
   equivalence of build/1200/eco3/eco3.v with the patched RTL: PASS
   slvt_share: PASS, SLVT is 2.2% of cells, limit 25%
   rules report: padding 0, stripes 0, clock layers 0, total 0 violations
   scan-shift: PASS, all 17 chains shift their pattern through after exactly their length
   reset-sim: PASS, no control output unknown or off its reset value after reset

Their figures equal those of eco3_signoff_1 and eco3_grade_signoff_1, whose
databases were the same byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO 3, 1.06 GHz
     - ECO 3, 1.2 GHz
   * - setup at SS, func / shift; hold at FF
     - +29.2 / +138.0 ps; +6.6 ps
     - +74.0 / +6.8 ps; +6.7 ps
   * - port skew at SS, fab_clk / core_clk
     - 46.0 / 11.8 ps
     - 35.8 / 5.9 ps
   * - worst slew at SS
     - 286.6 ps of 320
     - 275.7 ps of 320
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 548
     - 0, 0, 0, 0; 361
   * - power on the workload at TT (SRAMs); static IR drop
     - 54.52 mW (41.14 mW); 1.34% (9.4 mV)
     - 61.73 mW (46.37 mW); 1.48% (10.4 mV)
   * - workload at seed 1
     - 2,096 writes, 1,620 reads, mark 23, 542.0 Gb/s
     - 2,110 writes, 1,598 reads, mark 21, 613.2 Gb/s
   * - longest read wait at limits 1, 40 and 511
     - 41, 80 and 552 cycles
     - 37, 81 and 552 cycles
   * - lines, branches; mutants caught (all, control)
     - 99.28%, 98.51%; 29 of 30, 19 of 20
     - 99.28%, 98.51%; 29 of 30, 19 of 20
   * - placed cells, utilization; DRC windows judged
     - 41,151, 58.1%; 72 of 360, 0 markers
     - 43,602, 58.5%; 72 of 360, 0 markers

The own checks passed on both ECO 3 databases in the same make steps:
equivalence of the routed netlist with the patched RTL, SLVT share, rules
report, floorplan check, scan shift of all 17 chains and the four-state
reset simulation. A chip integrates ECO 3 on the ECO 2 database of its grade
(doc/integration.rst, Release 1.5). Later commits change only records and
documents.

CI at commit 216fc01, whose tree differs from 23442e0 only in records,
documents and one own pending row, passed in 4,745 s with HOME unset on a
fresh clone, run at the lowest priority beside this release run (run
ci_1_5). The open items of doc/open_items.rst stand.
