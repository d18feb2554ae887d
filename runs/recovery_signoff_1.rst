Recovery sign-off 1: the release 1.1 database under its own configuration
=========================================================================

Run recovery_signoff_1 is the whole sign-off of run recovery_4, the ECO
database that ``make recovery`` built at commit 037aa8e on route_9
(runs/recovery_1.rst), under ``signoff/voq_slice_recovery.toml``
(voq_slice-recovery). It ran at commit d014f38, which adds the committed
1.1 views, with 8 threads beside three DRC draws, in 30 minutes::

   signoff run signoff/voq_slice_recovery.toml -j 8 --out build/signoff/voq_slice-recovery

Before it, ``make views-recovery`` built the hand-off views of the ECO
database, and ``make views-recovery-update`` copied the abstract and the two
timing models into ``views/recovery/``.

Every check passed but ``record``, which found no row of
voq_slice-recovery in ``runs/signoff.csv``, as a first run of a new
configuration must. Run recovery_signoff_2 then ran the whole sign-off again
with ``--record`` to write those rows (below).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 20 s
   PASS  size         2 of 2 items passed, 117 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 148 s
   PASS  design       14 of 14 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 347 s
   PASS  electrical   13 of 13 items passed, 348 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  corners      11 of 11 items passed, 364 s
   PASS  crossings    11 of 11 items passed, 375 s
   PASS  placement    4 of 4 items passed, 419 s
   PASS  frozen       8 of 8 items passed, 450 s
           note: placement: frozen.except allows 3890 changes
           note: clock_tree: frozen.except allows 80 changes
   PASS  grid         7 of 7 items passed, 461 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 596 s
   PASS  power        4 of 4 items passed, 819 s
   PASS  bench        16 of 16 items passed, 910 s
   PASS  rtl          6 of 6 items passed, 935 s
   PASS  routing      6 of 6 items passed, 1115 s
   PASS  macros       11 of 11 items passed, 1120 s
   PASS  coverage     3 of 3 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1227 s
   PASS  gatesim      24 of 24 items passed, 1383 s
   PASS  exceptions   3 of 3 items passed, 1710 s
   PASS  clocks       16 of 16 items passed, 1710 s
   PASS  sdc          23 of 23 items passed, 1722 s
   PASS  constrained  19 of 19 items passed, 1723 s
   PASS  drc          3 of 3 items passed, 1771 s
   PASS  mutants      2 of 2 items passed, 1776 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for voq_slice-recovery: run once with --record, and commit it
   SIGNOFF FAIL voq_slice-recovery (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check held the ECO database to route_9's DEF as ``make final``
rebuilds it: ports, pins, pin order and outline unchanged, the netlist
proven equal to the release's, every cell in place but the 3,890 removed
hold buffers, and the clock tree unchanged but for the 80 clock gates
swapped from SLVT to RVT in place. The flops' swap to RVT needed no entry.
Sign-off counts 1 cell added (the slew buffer), 3,890 removed and 9,585
resized (9,505 flops and 80 clock gates), none moved, and 7,613 nets
rerouted.

Goals
-----

.. code-block:: text

   power_mw                 54.574 (at most 54.67)
   standard_cell_power_mw   13.404 (at most 13.5)
   placed_cells             40189 (at most 41000)
   cell_area_um2            6229.5 (at most 6300)
   setup_slack_ns           0.046339 (at least 0.02)
   hold_slack_ns            0.009452 (at least 0)

The locked goals passed too: throughput 542 Gb/s, die area 34,820 um2 and
aspect 1.602.

Before and after
----------------

Release 1.0.1's figures are those of sign-off 4 and 5 on route_9
(runs/signoff_4.rst, runs/signoff_5.rst; power split from
runs/power_baseline.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (route_9)
     - Release 1.1 (recovery_4)
   * - Setup slack, SS (both modes)
     - +91.8 ps
     - +46.3 ps (``u_counters.counts[160]`` to ``clockgate$_15/ENA``)
   * - Hold slack, FF (both modes)
     - +9.5 ps
     - +9.5 ps (a scan hop into ``u_ctl_port.ctl_wdata[32]``)
   * - Worst slew at SS
     - 257 ps
     - 253 ps (``u_counters.counts[96]$_SDFF_PP0_/SE``), limit 320 ps
   * - Clock latency, core_clk, SS
     - 237 ps
     - 244 ps
   * - Port registers from the mean arrival, SS
     - 7.0 ps
     - 11.4 ps (core_clk, limit 47.2 ps), 25.0 ps (fab_clk, limit 200 ps)
   * - Static IR drop
     - 1.34% (9.4 mV)
     - VDD 1.26% (8.8 mV), VSS 1.34% (9.4 mV)
   * - Power on the workload, TT
     - 55.08 mW
     - 54.57 mW
   * - Standard cells' power, TT
     - 13.91 mW
     - 13.40 mW
   * - Macros' power (Liberty, and the fixed 35 mW)
     - 41.17 mW
     - 41.17 mW
   * - Placed cells (no taps, fill or macros)
     - 44,078
     - 40,189
   * - Standard cell area
     - 6,458.0 um2
     - 6,229.5 um2
   * - Utilization
     - 58.5%
     - 57.8%
   * - Wire length
     - 565,175 um
     - 563,927 um
   * - Throughput, RTL and routed netlist
     - 542.0 Gb/s
     - 542.0 Gb/s (RTL), 541.5 to 542.0 Gb/s (netlist, four start states)
   * - Coverage, lines and branches
     - 99.3%, 98.2%
     - 99.3%, 98.2%
   * - Mutants caught (default draw)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC, default draw
     - 0 judged markers, 72 of 360 windows
     - 0 judged markers (35,014 in the 12 rules that stock blocks break), 72 of 360 windows

The worst setup path moved from the window allocation (route_9) to a
counter's clock gate enable. The flops' swap to RVT alone took 43.4 ps of
setup on the flow's extraction (runs/recovery_1.rst). Sign-off
reads 5.8 ps more setup slack than the ECO's own extraction (+40.5 ps) and
0.9 ps more hold slack (+8.5 ps). The hold margin of 8 ps
(runs/hold_margin.rst) therefore held: no endpoint that the ECO passed fell
under 0.

Recovery sign-off 2
-------------------

Run recovery_signoff_2 is the same command with ``--record``, at the same
commit, into its own folder, in 31 minutes beside DRC draws. It gave the
same figures and ended so:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS voq_slice-recovery: 30 passed; not applicable: antenna, levels, faults, record

Its 18 rows of voq_slice-recovery are committed in ``runs/signoff.csv``.

Own checks
----------

The project's own checks ran on the ECO database at the same commit:

* SLVT share: 296 of 40,189 cells, 0.7% (``scripts/slvt_share.py``).
* Rules report (in ``make views-recovery``): 0 padding violations among
  17,495 cells, 0 stripe and 0 clock-layer violations.
* Floorplan check on the routed DEF (``make check-floorplan
  CHECK_DEF=build/recovery/recovery.def CHECK_STAGE=routed``): PASS, and
  the broken copy fails. The starting utilization is judged on the placed
  database only, so it is reported here and not judged.
* Scan shift: all 17 chains of ``build/recovery/recovery.v`` shift their
  pattern through after exactly their length.
* Four-state reset simulation of the routed netlist: no control output is
  unknown or off its reset value after either reset order.

The standard cells' 0.51 mW saving is the 0.41 mW of the target and
0.10 mW to spare. The SS leakage, which sign-off does not give, is in the
power baseline of this database (runs/recovery_baseline.rst).
