Recovery 1 to 4: the release 1.1 ECO on route_9
================================================

Release 1.1 recovers power and area from route_9, the routed release
database, by an ECO that swaps cell thresholds and takes out hold buffers,
with no new logic (doc/spec.rst, Targets of release 1.1). This record gives
a trial of the clock buffers in RVT that was not taken (recovery_1), the
three attempts at the hold buffers that decided the ECO's method
(recovery_2 to recovery_4), and the figures of the last, which became
``make recovery``. Runs recovery_1 to recovery_3 ran the stage scripts by
hand from an uncommitted state, each into a folder of its own, with 8
threads; their databases and logs were not kept. Run recovery_4 is ``make
recovery`` at commit 037aa8e, after ``make final`` had rebuilt route_9 from
an empty build.

All slacks in this record are the flow's, on its own extraction of the
routed wires, unless a row names sign-off. Setup is at SS, hold at FF.

Threshold swaps
---------------

The first stage is the same in every attempt (``eco/vt.tcl``). Every flop
goes from LVT to RVT, and the flops at both ends of any path under the setup
aim of 30 ps would go back; none had to. Then the 80 SLVT clock gates go to
RVT one at a time, widest first, each kept only while setup stays at the aim
and hold above -50 ps, which the hold stage repairs. All 80 stayed. The
figures are recovery_4's:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - Setup SS
     - Hold FF
     - Leakage SS
     - Cells swapped
   * - route_9 as released
     - +89.7 ps
     - +9.6 ps
     - 0.3624 mW
     -
   * - flops to RVT
     - +46.3 ps
     - +11.2 ps
     -
     - 9,505
   * - SLVT clock gates to RVT
     - +41.0 ps
     - +10.1 ps
     - 0.1175 mW
     - 80

The RVT flops launch later, which raises the worst hold slack, as the power
baseline's what-if step foresaw (+11.0 ps there, on sign-off's parasitics).

Clock buffers in RVT, tried and not taken
-----------------------------------------

Run recovery_1 also swapped the clock tree's LVT buffers to RVT (658 of
661; the other three failed the setup aim). Setup fell to +33.3 ps. The
buffers' larger delay spread the tree: the skew of core_clk rose from
14.1 ps to 41.2 ps, and the port registers' clock arrivals moved up to
21.4 ps from their mean, against sign-off's port register skew limit
(ASAP7, 5% of the period or 30 ps) that the port budgets are counted from.
With all hold buffers taken out, hold repair then put 3,409 back, against
3,148 with the clock buffers in LVT (recovery_2). The swap saves about 0.09 mW at TT and
0.027 mW of SS leakage by the baseline's estimate, and the targets are met
without it, so the clock tree stays in LVT and ``RECOVERY_CLOCK_BUFFERS`` is
0. The clock tree therefore changes only by the 80 clock gates.

Attempts at the hold buffers
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - Run
     - Hold buffers out
     - Kept
     - Put back
     - Placed cells
     - Cell area um2
   * - recovery_2
     - all 5,967, repair at 5 ps
     - 0
     - 3,148
     - 41,259
     - 6,282.4
   * - recovery_3
     - those not needed at 5 ps
     - 1,408
     - 1,515
     - not taken
     - not taken
   * - recovery_4
     - those not needed at 8 ps
     - 2,077
     - 0 (1 slew buffer)
     - 40,189
     - 6,229.5

Attempt 1 (recovery_2) took every hold buffer out, routed the joined nets,
extracted and let hold repair put buffers back at a 5 ps margin. Repair put
3,148 back: 41,259 placed cells, 259 over the target, though the area met
its own. Repair works net by net from a bare net, so it cannot reuse a
buffer that served several loads, and it pads every load of a net that it
touches.

Attempt 2 (recovery_3) kept the buffers that the new timing still needs.
``eco/unbuffer.tcl`` times each load that a hold buffer finally serves on
its worst FF hold path with scan_en free, as repair sees it. A load keeps the
buffers of largest delay on that path until its slack without the others
reaches the margin; the rest go. At 5 ps it kept 1,408. After the joined
nets were routed, hold repair still added 1,515 buffers, most of them at ends
that already met the margin. The router's hold repair pads the near ends of
a net that it repairs unless it is told to repair only the failing ones
(message RSZ-9495 in its log), and those 1,515 were that padding. The stage
was stopped there.

Attempt 3 (recovery_4) made two changes, each from a measured cause. Hold
repair runs only at the endpoints that miss the margin (the layout hook
``repair_hold_to_margin``, ``tools/eco_hooks.tcl``), which removes the
padding of attempt 2. The margin is 8 ps, not 5: runs/hold_margin.rst
measured on route_9 that the flow's extraction reads up to 7.9 ps more FF
hold slack than sign-off's parasitics at the endpoints that hold cells serve
(a window SRAM write data input), so a 5 ps margin on the flow's figures
could leave such an endpoint below 0 at sign-off. At 8 ps, 2,077 buffers
stay and 3,890 go (228.6 um2). After the 3,671 joined nets were routed, the
worst hold slack was +8.5 ps and no endpoint missed the margin, so repair
added no hold buffer; slew repair added one buffer at an SRAM input.

Figures of recovery_4
---------------------

``make recovery`` at commit 037aa8e, after ``make final`` had rebuilt
route_9 (the same figures as runs/route_9.rst). Each stage saves its
database (``build/recovery/vt.odb``, ``unbuffer.odb``, ``recovery.odb`` with
its DEF, netlist and GDS). The three stages took 5 minutes at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (flow's extraction)
     - route_9
     - recovery_4
     - Change
   * - Setup slack, SS
     - +89.7 ps
     - +40.5 ps
     - -49.2 ps
   * - Hold slack, FF, both modes
     - +9.6 ps
     - +8.5 ps
     - -1.1 ps
   * - Standard-cell leakage, SS
     - 0.3624 mW
     - 0.1160 mW
     - -68%
   * - Placed cells
     - 44,078
     - 40,189
     - -3,889
   * - Hold buffers
     - 5,967
     - 2,077
     - -3,890
   * - Core cells by flavour, LVT / RVT / SLVT
     - 10,597 / 32,894 / 376
     - 1,092 / 38,590 / 296
     -
   * - Router markers, antenna violations, DRC after fill
     - 0, 0, 0
     - 0, 0, 0
     -
   * - Pins over their slew or capacitance limit
     - 0
     - 0
     -

The flavour counts of route_9 follow from those after the swaps (the stage
prints them after each step), since a swap changes only the flavour. They
count the placed cells without the 211 tie cells (taps and fill are no placed cells). The sign-off figures of this
database are in runs/recovery_signoff_1.rst.
