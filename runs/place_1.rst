Placement 1: first placement of the full netlist
================================================

This run placed the first full-size netlist (NUM_BANKS = 32, 28,900 cells from synthesis) on the floorplan of
``flow/``. It was made with ``make place check-floorplan slvt-share ir-estimate`` on 8 threads, in 17 s for the
floorplan and placement. Its results are in ``runs.csv`` as ``place_1``.

.. image:: place_1.png
   :width: 600

The picture is of the same floorplan placed from the netlist of a few minutes earlier, since this run's files were
overwritten by the next one.

Floorplan
---------

The core is sized from the netlist's cell area with every flop counted as its scan twin, plus the taps and the ten
macros, at 56% utilization and 1.6 to 1. Placement repair adds about 7% to the cell area (buffers for ports, tie
cells and slew), so the core allows for that, and the placed design is what lands at 56%.

=========================  ===================================
Core                       231.0 x 144.5 um (535 rows)
Die                        235.3 x 147.2 um
Utilization, floorplan     54.96% (cells of the netlist, taps, macros)
Utilization, placed        56.22% (as signoff counts it)
Window columns             x = 31.5, 81.9, 132.3, 182.7 um, all MY, low half at y = 42.2 um
North band                 10 um between the columns and the north edge
Retry SRAMs                pc0 MY at x = 97.2 um, pc1 R0 at x = 129.6 um, against the window columns
=========================  ===================================

Pins take this share of their edge's tracks: north M3 16.0%, north M5 21.3%, south M3 8.2%, south M5 11.0%,
west M4 21.5%.

Reserved stripes and strap pitches
----------------------------------

A quarter of the M6 and M7 tracks is left out of the track grid in a pattern fixed to the die origin
(``flow/stripes.tcl``). The power grid's pitches are chosen with that pattern, so no M5 to M8 via stack lands on a
reserved track (DR-9).

=====  =================================================  ============================================================
Layer  Reserved tracks                                    Supply metal that crosses it
=====  =================================================  ============================================================
M6     tracks 48 to 63 of every 64 (pitch 0.064 um):      M8 straps 1.6 um wide, centred 1.556 um into each period,
       a 1.024 um band every 4.096 um                     VDD and VSS in turn (8.192 um per net)
M7     tracks 9 to 11 of every 12: three tracks every     M5 straps 0.12 um wide, VDD centred 0.156 um and VSS
       0.768 um                                           0.396 um into each period, one pair every 4.608 um over the
                                                          cells and the window SRAMs, every 0.768 um over the retry
                                                          SRAMs
=====  =================================================  ============================================================

M9 straps are 1.6 um wide, 5.12 um apart (10.24 um per net). The M5 to M8 stacks use a cut pitch of 0.080 um and the
M8 to M9 vias 0.114 um. M6 and M7 carry no straps. The floorplan's check reads every supply shape of M6 and M7 and
found 10,185 of them, none on a reserved track.

The check did fail once on a real grid. The first grid took pdngen's strap offset as the distance to a strap's edge,
while pdngen measures it to the strap's centre, so every M8 strap sat 0.8 um low and 6,015 stack shapes fell on the
reserved M6 bands. The offsets now place strap centres, and the check passes.

Timing
------

Timing is taken at SS with the functional SDC (5% derates, 28 ps setup and 8 ps hold uncertainty), ideal clocks and
placement parasitics.

===========================  ==========
Worst setup slack            +60.1 ps
Total negative slack         0
Worst hold slack             -7.3 ps (hold is not repaired before the clock tree)
Cells, without taps          33,723
Design area with macros      18,762 um2
===========================  ==========

Checks
------

- ``check-floorplan`` passed every item, and failed, as it must, on the copy broken in memory.
- The SLVT share was 0.3% (limit 25%). The count failed on ``tests/cases/slvt_heavy.v`` (75%), as it must.
- ``signoff run --early`` on an earlier placement of this flow passed lock, placement (taps), exceptions and
  constrained. Its sdc check failed on func delays of the scan ports, which the constraints have since changed.
- The placement steps were each seen to stop on what they guard against: a constraint naming a port that does not
  exist (a false path added to a copy of the SDC), unconstrained endpoints (the first constraints left the reset
  synchronizers' first stages open, until the resets got an input delay), an illegal macro (the broken copy of
  ``check-floorplan``) and a supply pin without a net (one cell's VDD taken off in a scratch session).

What this run found
-------------------

A trial global route of this placement (layer adjustment 0.10, not part of the flow) overflowed by 482 tracks, all on
M6. The tightest spot was at (99.2, 39.9) um, where the retry SRAM pc0 meets the bottom of window column 1. The
retry SRAMs stood against the window columns, since the south band was too short for them to stand on the core's edge
with a gap wide enough for both nets' M8 straps. That made two walls of macro from the south edge to the north band,
which horizontal routes can cross only on M6, and M6 has lost a quarter of its tracks. Placement 2 moves them.

The timing-driven repair in placement also swapped most flops from LVT to RVT. The libraries now bar scan flops in
RVT and SLVT, so flops keep the flavour that synthesis gave them.
