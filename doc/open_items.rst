==========
Open items
==========

Every database of voq_slice that a release holds passes its sign-off
configuration with nothing pending. Some checks still judge only part of a
database, some margins rest on an estimate, and some choices were left as
they are because the targets were met without changing them. Each of them is
described here with its figures and the run that gave them, so that you can
judge it for your chip. The README lists them one line each, under the same
names.

Timing and repair
=================

Hold buffers of recovery_4 beyond a 5 ps margin
-----------------------------------------------

Hold repair pads scan hops and the port registers behind the 0 ps minimum
input delay. Release 1.1 took 3,890 of the 5,967 hold buffers out. Of the
2,077 left, 1,359 are needed for a 5 ps margin at FF on sign-off's parasitics
by an estimate that keeps the wires as they are, so about 700 more could go
with a smaller margin (runs/recovery_baseline.rst). The ECO keeps 8 ps on its
own extraction because that extraction reads up to 7.9 ps more hold slack
than sign-off (runs/hold_margin.rst).

Clock tree in LVT rather than RVT
---------------------------------

The clock tree stays in LVT. In RVT it would save about 0.1 mW but spread the
port registers' clock arrivals up to 21.4 ps from their mean
(runs/recovery_1.rst).

No cell-by-cell recovery of recovery_4's SLVT cells and setup buffers
---------------------------------------------------------------------

The 296 SLVT logic cells and the 6,231 setup repair buffers can't change as a
whole without breaking setup (runs/recovery_baseline.rst). No cell-by-cell
recovery of them was tried, since the targets were met without it.

Hold cells on long nets under the flow's extraction
---------------------------------------------------

The flow's own extraction read one hold-cell input 19.7% below sign-off on
route_9, more than the ECO's 12% slew margin, at 68% of its limit. Since
release 1.2 the ECO holds a hold cell on a net of 40 um or more to 70% of its
limit (specification, Repair margins). route_9 had none over it.

Unexplained extraction error behind the grade's long-net rule
-------------------------------------------------------------

The grade's ECO rule for hold cells on long nets rests on the largest error
seen, 38% on one net of grade_2, where the flow's extraction read the
capacitance of 87 um of M7 28% below sign-off. Why the extraction reads such
nets low was not found, and a larger error there would pass the rule
(runs/grade_1.rst).

SLVT clock gates of the grade
-----------------------------

101 of the grade's 138 clock gates are SLVT, as repair sized them. Keeping
them RVT cost 630 more SLVT logic cells and 779 more cells in a trial, so it
was not taken (runs/grade_1.rst).

Hold buffers of the grade, with no recovery
-------------------------------------------

The grade's 4,903 hold buffers have had no recovery like release 1.1's. About
2,800 of them are not needed for a 5 ps margin at FF by the power baseline's
estimate (runs/grade_power_baseline.rst).

grade_3's markers cleared only in the ECO's last round
------------------------------------------------------

The ECO's marker rounds cleared grade_3's three markers at a retry macro pin
in the third and last round. A layout that needs more rounds fails the stage.

Sign-off's DRC sample
=====================

Sign-off's drc check judges a sample of the die's 360 windows in each run.
None of the draws below found a judged marker, and the windows that no draw
covered were not judged.

DRC windows not judged on route_9 and recovery_4
------------------------------------------------

Fourteen draws covered 270 of the 360 windows on the release 1.1 database,
and 90 have not been judged (runs/release_1_1.rst). On route_9 thirteen draws
covered 264 (runs/release_1_0_1.rst).

DRC windows not judged on grade_3
---------------------------------

Sign-off's drc judged 177 of the 360 windows of grade_3 in four draws, and
183 have not been judged (runs/release_1_2.rst).

DRC windows not judged on the ECO 1 databases
---------------------------------------------------------------------

Sign-off's drc judged 151 of the 360 windows of ECO 1 on recovery_4 and 147
of ECO 1 on grade_3, each in three draws (runs/release_1_3.rst). The rest
were not judged.

Views and models
================

Typical-only SRAM views
-----------------------

The SRAM views are typical only, so every figure through a macro is an
estimate (integration.rst).

Constraints read back only in OpenROAD
--------------------------------------

The hand-off constraints were read back only in OpenROAD. Their reference pin
names hold ``[`` and ``$``, which other timers may need escaped.

Clock gate arcs dropped in shift by the kit's views
---------------------------------------------------

The kit's sequential views drop the plain clock arc of a clock gate when
scan_en is held at 1, so a shift-mode timing run with them as shipped leaves
most flops out (integration.rst). Sign-off and the read-back use copies
without that condition.

Scan ports not modelled for shift in the timing models
------------------------------------------------------

The timing models leave the scan ports unmodelled for shift. Their func arcs
differ from the block by up to 242 ps in release 1.0.1 and 257 ps in release
1.1.

Units in the floorplan picture not checked against a netlist
------------------------------------------------------------

The floorplan picture gives unnamed cells the unit of their neighbours, which
was not checked against a netlist with hierarchy.

Testbench
=========

Abort bounds that one more edge would still meet
------------------------------------------------

The bench bounds the counter read that a core reset aborts at 8 fab_clk
edges and sees 6, so a design change of one more edge would still pass. The
setting write aborted the same way is measured at the phases that take
longest in simulation, 8 edges against its bound of 9, and 10 against 11 when
it waits behind the core's configuration load. A design change of one more
edge would pass there too, because each bound's last edge is a third
synchronizer edge that the simulation never takes.

Third synchronizer edges of a setting write not simulated
---------------------------------------------------------

The check of a setting write's wait states expects the 8 of two-edge
synchronizers, which the simulation always takes. The third synchronizer
edges for which the Timing section of interface.rst allows up to 10 are not
simulated. The check covers pipelined writes to T_RC and T_RFC in
test=registers. Other writes are held only to the 16 wait states of the
Timing section.

Functional ECO 1
================

Scope of ECO 1's plan given by hand
-----------------------------------

The plan's scope (the units that the patch changes, and the ing_ready flop
and ahb_hrdata, which read their changed outputs) is given by hand in
eco1.mk. An end point outside it that the patch changed would keep its old
logic, and only the equivalence check of the result would find it, as it
found the three that simulation missed in eco1_1.

Shift mode not timed by ECO 1's repair
--------------------------------------

ECO 1 on grade_3 keeps 9.5 ps of setup in shift mode, on the path from
ahb_hsel to the grafted cone of u_ahb.error_q under the 833 ps bound of the
functional pins, which the ECO's repair does not time (runs/eco1_1.rst).

Tolerance of the patched bench's count model
--------------------------------------------

The patched bench's count model allows a few cycles around the limit and
around each read, up to about 20 after a limit write, because the bench can't
see when the core takes the value.

One outcome reached in three reset cases of the patched bench
-------------------------------------------------------------

The first-cycle write after a core reset, the fab reset during a write and
the overlapping resets each reached only one of the outcomes that the
specification allows.

Spare cells and functional ECO 2
================================

Release 1.4, which adds the spare databases and ECO 2, passed its release
run with nothing pending (runs/release_1_4.rst). The items below are what
its checks judge only in part.

Snapshot-edge assertion outside the sign-off bench
--------------------------------------------------

tb/voq_mark_check.sv asserts that the mark of RETRY_HIGH_WATER loads the
compared sample at the snapshot edge and keeps the larger value at every
other edge. It is bound into the counters, and sign-off's design check
refuses a bench that reaches inside the design, so the assertion is not part
of sign-off's bench or of CI. It runs only in ``make eco2-assert``, on the
twelve sign-off runs at 0.943 ns and 0.833 ns in the bench build and in the
simulator, which passed at commit 47bdf22 (doc/verification.rst, Results).
The bench itself can't place a deferral at the snapshot edge, and only the
assertion sees that a trial of the RV-23 sweep met it.

Workload figures that depend on the start before reset
------------------------------------------------------

Sign-off's gatesim runs every bench test from three random starts and from
all ones, which fill the flops, the memories and the bench's uninitialised
variables. The workload at seed 1 then gives the released figures from the
zero start and from two of the random starts, and other figures from the
seed1 and all-ones starts: 2,096 writes, 1,618 reads (1,620 released), 878
deferred reads (827) and a mark of 25 (23) at 0.943 ns, and 1,618 reads and
a mark of 18 (1,598 and 21) at 0.833 ns. The released spare netlists with
ECO 1's bench give the same figures from those starts (runs spares_signoff_1
and spares_grade_signoff_1), and ECO 2's RTL bench gives them too when started
with the simulator's random or all-ones fill, so ECO 2 did not cause them.
Throughput stays above its goal (541.5 and 613.8 Gb/s). Some state that no
reset clears, in the design or in the bench, steers the traffic; which one
is not found. One clue: from all ones the bench ends the workload's reset
at 4,127.7 ns instead of 4,139.7 ns, so the traffic starts 12 ns earlier
against the clocks. A traced build to find the first port that differs did
not finish compiling in the time given. The bench's count of reads surely
deferred (mark_certain) also starts uninitialised and is off by one from a
filled start; it only feeds a printed line. ECO 2's bench therefore compares the released figures only in
a run from the zero start (doc/verification.rst, Misses and weaknesses).

M1 not held by ECO 2
--------------------

ECO 2 routes no wire on M1, and every cell keeps its place and master. Each
new or moved V1 still puts its M1 enclosure (18 by 22 nm, the kit's VIA12)
onto a cell's M1 pin bar. The first trial run of the frozen check, made
before commit cd47562 took M1 out of the held layers, counted 17 such
changes at 1.06 GHz and 25 at 1.2 GHz. The ECO 2 configurations therefore
hold V7, M8, V8 and M9, and list M1 with V1 to V6 and M2 to M7 among the
masks that change. Whether each enclosure lies inside its pin bar, so that
the M1 mask's geometry stays the same, is not checked.

Stage timing against its base, not against sign-off
---------------------------------------------------

``make spares`` and ``make eco2`` time their databases with the flow's
extraction and fail only on a new or deeper violation against the base
(eco/time_compare.py). The 1.2 GHz grade's shift-mode path from ahb_hsel
into u_ahb.error_q reads -16.5 ps there on ECO 1 of grade_3, on its spare
database and on its ECO 2 database alike (the timing step of
``make GRADE=1200 spares`` and ``make GRADE=1200 eco2`` at commit 290f552),
where sign-off gave +9.5 ps on ECO 1 of grade_3 (run eco1_grade_signoff_1,
runs/eco1_1.rst). A stage that passes is therefore no statement about
sign-off. Sign-off judges each database on its own parasitics.

Cells that ECO 2's plan removes stay placed
-------------------------------------------

A metal-only ECO can't remove a cell. The plan of ECO 2 finds 2 routed cells
whose function the patch takes out at each grade, an AO32x1 and the inverter
that it drives, which drove the enable of the four clock gates of counter 7
(build/eco2/plan.log and build/1200/eco2/plan.log, from ``make eco2`` and
``make GRADE=1200 eco2`` at commit 052d352). eco/metal/connect.tcl does
nothing with the plan's list of removed cells. It only moves the clock
gates' enable pins from their old net to the new one. Both cells therefore
stay placed and powered: the inverter's output net keeps only its own pin
and loses its wire, the AO32x1 still drives the inverter, and the AO32x1's
inputs stay on their nets, which they still load.

DRC windows not judged on the spare, ECO 2 and ECO 3 databases
--------------------------------------------------------------

Sign-off's drc check judges a sample of the die's 360 windows in each run.
No extra draws were run on the two spare databases, the two ECO 2 databases
or the two ECO 3 databases, so each has been judged only on the windows of
its own sign-off runs, which the runs records give.

Functional ECO 3
================

Stage timing waiver of ECO 3 at 1.2 GHz
---------------------------------------

The stage's timer reads the grade's shift-mode AHB port path from ahb_hsel to
u_ahb.error_q at -18.8 ps on ECO 3, against -16.5 ps on its ECO 2 database
(Stage timing against its base, not against sign-off). The path's nets keep
their wires, so the change comes from wires rerouted beside them, which the
extraction counts. eco3.mk waives that one figure down to a floor of -19.0 ps
(eco/time_compare.py prints it as waived); sign-off judges the database in
its own run (runs/eco3_2.rst).

Placement-based slew estimate of ECO 3's buffering
--------------------------------------------------

The stage moves spare inputs onto spare buffers where the changed nets' slew,
estimated from the placement, exceeds 220 ps, since that estimate read routed
nets up to 70 ps under their extracted slew. The limit was set from the
routes seen, not derived, and the routed database's timing is what checks
the result.

Bench checks of the short core reset test
-----------------------------------------

The test checks the bound of every ERROR, but a setting write that waits for
the view's reload and ends with OKAY is printed and not held to the bound of
Errors. That bound, the 28th fab_clk edge after core_rst_n falls (the 21st
with two-edge synchronizers), was derived by counting edges, and no model or
bench checks it. On the ECO 2 RTL the test stops at the bench's limit of 20
errors within its first pulse width, so the 9 and 10 cycle pulses were not
run on the faulty RTL. The bench's synchronizers always take two edges. The
third-edge bounds of the ERROR responses were checked only in a model of the
slave, the register file and both crossings with each synchronizer's depth
fixed for a whole case, not in the bench.

Surviving mutant of ECO 3's counter crossing
--------------------------------------------

The mutant that holds the counter crossing's own core reset status at 1
(u_cnt_sync.u_running_sync.q) survives ECO 3's bench, so the control draw
catches 19 of 20 (make eco3-bench on commit 6f171de; 29 of 30 in the full
draw, whose survivor is ECO 2's). Since ECO 3 the crossing also refuses a
read while STATUS bit 2 is low, and bit 2 falls with every core reset, so the
status only moves a refusal by an edge inside the bound of Errors, which no
bench check measures. No better test was written yet.

Falling edge lost by the simulator in the benches before ECO 3
--------------------------------------------------------------

retry_full on seed 5 at 0.833 ns fails with ECO 2's testbench on ECO 3's RTL
(run regress_eco3_rtl) and, with the same log, on ECO 2's RTL, where it was
traced (run retry_trace_1, runs/regress_2.rst). The RTL is not at fault. At
one falling edge of core_clk the simulator (Verilator 5.046) did not run the
bench's input block, so the pins kept the
return of one read for a second cycle and the return of another read, which
the controller model had already taken from its queue, was never driven. The
slice dropped the second copy and counted it in DROPPED_RETURNS, as Returns
requires of a return whose tag is not outstanding, and the read whose return
never came held its port's window for good.

The generated scheduler shows why: where a process starts to wait on a rising
edge of core_clk in the same time step as core_clk falls, the wait overwrites
the stored value of core_clk that the falling-edge trigger compares, so the
fall is not seen. That is read from the generated code; the simulator was not
traced at run time. A copy of ECO 2's testbench with one more process that
waits on a falling edge of core_clk, which makes the generated trigger keep
the falling edge, passes the run.

ECO 3's testbench waits on a falling edge of core_clk in its short core reset
sweep, and its generated trigger keeps the falling edge. The benches of the
frozen RTL, ECO 1 and ECO 2 have no such wait, so their runs can lose a
falling edge wherever a process starts a rising-edge wait as core_clk falls.
No bench checks that its input block ran at every falling edge, and no other
run was searched for a lost edge.

The bench makes each half period of core_clk a delay at its 1 ps precision,
so at 0.833 ns core_clk runs at 0.834 ns in simulation. The throughput figure
counts cycles and uses 0.833 ns.
