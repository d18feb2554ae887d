=============
Release notes
=============

voq_slice, the HBM-side VOQ buffer steering slice, is released as routed
databases with their hand-off views. A release is named by its commit,
because tags made in a checkout are not kept. Its release run is recorded in
runs/, and you can repeat it from a fresh clone of that commit. The README
gives the figures of the databases that you integrate today, and
integration.rst tells you how to integrate each of them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - Release
     - Commit
     - What it delivers
     - Release run
   * - 1.5
     - 23442e0
     - functional ECO 3 (short core resets at the crossings) on both ECO 2
       databases, metal only
     - runs/release_1_5.rst
   * - 1.4
     - 18b5269
     - spare cells on both ECO 1 databases, and functional ECO 2
       (RETRY_HIGH_WATER restarts at each read) on them, metal only
     - runs/release_1_4.rst
   * - 1.3
     - 9139c37
     - functional ECO 1 (READ_WAIT_LIMIT) on recovery_4 and on grade_3
     - runs/release_1_3.rst
   * - 1.2
     - e719fe5
     - grade_3, the 1.2 GHz grade; route_9 and recovery_4 unchanged
     - runs/release_1_2.rst
   * - 1.1.1
     - c8ed412
     - recovery_4 with a corrected bench
     - runs/release_1_1_1.rst
   * - 1.1
     - 2541e99
     - recovery_4, a power and area recovery ECO of route_9
     - runs/release_1_1.rst
   * - 1.0.1
     - a24c31b
     - route_9 with the answers to the release review
     - runs/release_1_0_1.rst
   * - 1.0
     - 17ab5c8
     - route_9, the first release
     - runs/release_1.rst, runs/signoff_4.rst

Release 1.5
===========

Release 1.5 puts functional ECO 3 into both databases that ship, the ECO 2
databases of release 1.4. ECO 3 repairs how the configuration and counter
crossings meet a short core reset (spec.rst, Functional ECO 3): after every
completed setting write the core runs on the value that the registers show,
an access that gets ERROR changes nothing, and a counter read is refused
until the core has loaded its configuration after a reset (interface.rst,
Errors). The RTL stays frozen. The change is a patch in eco/eco3/ that make
applies on top of ECO 2's patches to a copy, and the metal-only stage of
ECO 2 maps it onto spare cells of each ECO 2 database and routes the changed
nets on metal and vias alone, with the base layers and every cell held. The
equivalence check proves each ECO 3 netlist equal to the patched RTL. The
abstracts are ECO 2's byte for byte, so your floorplan takes the ECO 3
databases unchanged. integration.rst (Release 1.5) tells you which database
and views to take for your grade and what software sees.

Release 1.5 is commit 23442e0. At that commit ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build in a fresh clone rebuilt all
eleven databases and passed the eleven configurations with nothing open,
in 321 minutes (runs/release_1_5.rst). The two new configurations,
voq_slice-eco3 and voq_slice-1200-eco3, were first signed off and recorded
by their own runs (runs/eco3_2.rst).

Short core resets in releases 1.0 to 1.4
========================================

Releases 1.0 to 1.4 have a fault in their configuration and counter
crossings, which release 1.5 repairs. It needs a core reset of about 8 to
10 core_clk cycles that falls during an AHB access, roughly 7.5 to 10 ns
before the configuration crossing starts a setting write, or during a
counter read that waits for the view's reload after a fab reset. The cases seen in simulation of the ECO 2 RTL, at both
NUM_BANKS settings:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access met by the reset
     - Outcome
   * - write of CTRL with ENABLE = 0 while ENABLE is 1
     - ERROR, and CTRL reads 1, but ing_ready and req_ready stay low until
       CTRL is written again
   * - write of T_RFC = 0x38 over 200
     - ERROR, and T_RFC reads 200, but a refresh window holds reads of its
       bank for 56 cycles
   * - write of T_RC = 0x19 over 16
     - ERROR, and T_RC reads 16, but reads of one bank are spaced 25 cycles
       apart
   * - counter read as the first transfer after a fab reset
     - OKAY with the value 0, a snapshot from after the reset, at the 13th
       fab_clk edge after core_rst_n falls

The core then runs on a value that the registers do not show. Any later
setting write that completes with OKAY copies the whole view into the core
again, so writing any setting once STATUS bit 2 reads 1 after a core reset
brings the two copies back together. Holding core_rst_n low for longer than
the minimum of 8 cycles narrows the window, but no length that closes it was
measured.

Release 1.4
===========

Release 1.4 adds spare cells to both databases that ship and puts functional
ECO 2 on them. The spare cells are a change of the base layers of ECO 1 on
recovery_4 and of ECO 1 on grade_3: groups of simple gates and a scan flop,
with their inputs tied, placed on free sites only, so that a later fix can
be made on the metal and via masks alone (spec.rst, Spare cells). No
standing cell moves or changes its master, and only the tie wires are
routed.

ECO 2 is the first such fix. It restarts RETRY_HIGH_WATER at each read of it,
so that your software can take the peak of the retry lists for each interval
between its reads without resetting the core (interface.rst, Retry
high-water mark; spec.rst, Functional ECO 2). The RTL stays frozen. The
change is a patch in eco/eco2/ that make applies on top of ECO 1's patches
to a copy, and a scripted ECO on each spare database maps it onto spare
cells and routes it on metal alone, with every base layer and every other
wire held. The equivalence check proves each ECO 2 netlist equal to the
patched RTL. The abstracts hold the release's pins, layers and outline (the
files list the supply pins first), so your floorplan takes the ECO 2
databases unchanged. integration.rst (Release 1.4) tells you which
database and views to take for your grade, how to read the mark, and how a
later fix uses the spares.

Release 1.4 is commit 18b5269. At that commit ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build in a fresh clone rebuilt all
nine databases byte for byte and passed the nine configurations with
nothing open, in 127 minutes (runs/release_1_4.rst). The four new
configurations were first signed off and recorded by their own runs:
voq_slice-spares and voq_slice-1200-spares (runs/spares_2.rst),
voq_slice-eco2 and voq_slice-1200-eco2 (runs/eco2_1.rst).

Release 1.3
===========

Release 1.3 is commit 9139c37. It puts functional ECO 1 into both databases
that ship, recovery_4 at 1.06 GHz and grade_3 at 1.2 GHz. The ECO makes the
read-starvation guard's limit a setting, READ_WAIT_LIMIT at offset 0x48
(interface.rst, Read wait limit; spec.rst, Functional ECO 1), so that your
product can trade read latency against write bandwidth under write-heavy
traffic. At its reset value, 320, the block behaves as the released
databases do.

The RTL stays frozen. The change is a patch in eco/eco1/ that make applies
to a copy, and a scripted ECO on each routed database grafts only the logic
that the patch changes: 267 cells added and 157 removed on recovery_4, 254
and 182 on grade_3, with no other cell moved or resized. Sign-off's frozen
table holds every other cell to its base, and the equivalence check proves
each ECO netlist equal to the patched RTL. The abstracts equal the
release's, so your floorplan takes the ECO databases unchanged.
integration.rst (Release 1.3) tells you which database and views to take
for your grade and how to program the limit.

To repeat the release run, check out commit 9139c37 in a fresh clone, link
``build/`` to an empty folder and run ``make signoff SIGNOFF_FLAGS=--release``
(runs/release_1_3.rst).

Release 1.2
===========

Release 1.2 is commit e719fe5. It adds the 1.2 GHz grade of the slice
(spec.rst, Speed grade 1.2 GHz), a second implementation of the frozen RTL
(commit 651bc77) at a core_clk period of 833 ps in route_9's outline and
pins. The grade is built from the same flow scripts with
``make GRADE=1200`` into ``build/1200``. Its database is grade_3
(runs/grade_1.rst), and ``signoff/voq_slice_1200.toml`` signs it off.
Nothing of the 1.06 GHz slice changes, so route_9 and recovery_4
rebuild byte for byte. When the release was recorded, the commits after
e719fe5 had changed only records and documents.

To repeat the release run, check out commit e719fe5 in a fresh clone, link
``build/`` to an empty folder and run
``make signoff PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release``.
At that commit it rebuilt route_9 and recovery_4 byte for byte and grade_3
from the RTL, and passed the release bars of voq_slice, voq_slice-recovery
and voq_slice-1200 with nothing open, with the project's own checks on each
database, in 142 minutes (runs/release_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 32 22 30 16

   * - Target of the grade
     - Bar
     - Measured on grade_3
     - Run, commit
   * - Setup at SS, hold at FF, both modes, 5% OCV
     - at least 0, at 833 ps with 28 and 8 ps uncertainty
     - setup +81.5 ps (shift), +87.2 ps (func); hold +10.1 ps
     - grade_signoff_3, 4b6991d
   * - Port budgets
     - ing and req 336 ps, egr 371 ps, ctl 415 ps, AHB 2.0 ns, scan 3.0 ns
       in shift
     - met (sdc and slack checks)
     - grade_signoff_3, 4b6991d
   * - Throughput on the workload at 0.833 ns
     - at least 611 Gb/s
     - 613.2 Gb/s
     - grade_signoff_3, 4b6991d
   * - Free-bank read latency; conflict check
     - at most 5 cycles; one cycle
     - the bench's assertions pass at 0.833 ns, on the RTL and the routed
       netlist
     - grade_signoff_3, 4b6991d
   * - SLVT share
     - at most 25% of cells
     - 0.6% (249 cells)
     - grade_3, 9d386c0
   * - Static IR drop at 3.96 mW per macro
     - at most 3% per rail
     - 1.48% (10.4 mV, VSS), 1.33% (VDD)
     - grade_signoff_3, 4b6991d
   * - Outline and pins
     - release 1.1's
     - 236.196 x 147.420 um (1.602); ports, pins, pin order and outline of
       route_9 (frozen); abstract equal to the release's byte for byte
     - grade_signoff_3, 4b6991d
   * - Manufacturability rules
     - 0 violations
     - 0 (padding, stripes, clock layers)
     - grade_3, 9d386c0
   * - Power, TT workload at 0.833 ns
     - at most 64 mW
     - 61.80 mW; 0.21 mW over release 1.1 scaled to the clock
     - grade_signoff_3, grade_power_baseline
   * - Cells
     - at most 94,000
     - 42,702 placed cells and 6,366.8 um2 (release 1.1: 40,189 and
       6,229.5 um2); 29,019 after synthesis
     - grade_signoff_3, 4b6991d

The release run repeated every sign-off figure of the table, and its own
checks repeated the SLVT share and the rules report (runs/release_1_2.rst).
CI passed in 39 minutes beside it (ci_1_2).

The grade needed the changes below. Each was found in its reports and fixed
at its cause (runs/grade_1.rst).

* The floorplan sized the core from the netlist, and the grade's smaller
  netlist moved the die edge by 0.16 um and 2,132 pins. The outline is now
  fixed at the RTL freeze's 536 rows of 4,294 sites.
* The shift mode's one-period bounds follow the grade's 833 ps.
* Synthesis maps the flops to RVT, as release 1.1 had learned by its ECO.
  This took 1,777 hold buffers out at the cost of 11 ps of setup at detailed
  routing. Repair takes a flop to LVT only where its path needs it (430 of
  9,505).
* The ECO routes the nets beside a marker anew when the marker's own net
  alone does not clear it.
* The flow's extraction read the slew behind hold cells on long nets up to
  38% low, and sign-off failed two pins. The ECO holds such cells to 70% of
  the limit and makes those over it buffers.
* RVT clock gates were tried and not taken, because they cost 630 SLVT logic
  cells and 779 cells more.

No RTL patch was needed, so the grade's design description names the
release's RTL files and no unit's pipeline changed. The paths that set the
clock belong to the same classes as at 943 ps, the retry pool's free-map
search and the issue decision, now with 87 ps to spare at 833 ps.

If you integrate the grade, integration.rst, Release 1.2, tells you what
differs from the 1.06 GHz slice.

Targets of the release 1.2 databases
------------------------------------

Until release 1.3 you integrated recovery_4 at 1.06 GHz and grade_3 at
1.2 GHz. recovery_4's figures come from its whole sign-off
recovery_signoff_1 at commit d014f38, repeated by the release runs of 1.1,
1.1.1 and 1.2. grade_3's come from grade_signoff_3 at commit 4b6991d,
repeated by the release run of 1.2 at commit e719fe5.

.. list-table::
   :header-rows: 1

   * - Target
     - Bar (1.06 GHz / 1.2 GHz)
     - recovery_4, 1.06 GHz
     - grade_3, 1.2 GHz
   * - core_clk at SS with OCV
     - 943 / 833 ps, 28 ps setup and 8 ps hold uncertainty
     - setup +46.3 ps (SS), hold +9.5 ps (FF), both modes;
       recovery_signoff_1
     - setup +81.5 ps (SS), hold +10.1 ps (FF), both modes;
       grade_signoff_3
   * - Port budgets and port skew
     - ing and req 380 / 336 ps, egr 420 / 371 ps, ctl 470 / 415 ps, AHB
       2.0 ns
     - met; core_clk port registers within 11.4 ps of the mean;
       recovery_signoff_1
     - met; core_clk port registers within 5.3 ps of the mean;
       grade_signoff_3
   * - Slew, capacitance, fanout
     - Liberty's and the constraints' limits
     - met, worst slew 253 ps against 320 ps at SS; recovery_signoff_1
     - met, 0 pins over; grade_signoff_3
   * - Throughput on the workload
     - at least 540 / 611 Gb/s
     - 542.0 Gb/s; recovery_signoff_1
     - 613.2 Gb/s (bench at 0.834 ns); grade_signoff_3
   * - Read latency, free bank; conflict check
     - at most 5 cycles; one cycle
     - 4 cycles; one cycle; bench assertions
     - the same RTL and bench assertions at 0.833 ns; grade_signoff_3
   * - SLVT share
     - at most 25% of cells
     - 0.7%; recovery_signoff_1
     - 0.6%; grade_3
   * - Static IR drop
     - 3% per rail, 3.5 / 3.96 mW per SRAM
     - 1.34% (9.4 mV); recovery_signoff_1
     - 1.48% (10.4 mV); grade_signoff_3
   * - Power on the workload, TT
     - at most 54.67 mW / 64 mW (goals)
     - 54.57 mW, 41.17 mW of it in the SRAMs; recovery_signoff_1
     - 61.80 mW, 46.41 mW of it in the SRAMs; grade_signoff_3
   * - Outline and pins
     - 236.196 x 147.420 um (1.6:1), route_9's pins and pin order
     - route_9's (frozen); recovery_signoff_1
     - route_9's (frozen), abstract equal to the release's byte for byte;
       grade_signoff_3
   * - Utilization
     - 56% at the start
     - 57.8% routed; recovery_signoff_1
     - 58.2% routed; grade_signoff_3
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - met, 0 router markers; recovery_signoff_1
     - met, 0 router markers; grade_signoff_3
   * - Manufacturability rules
     - zero violations
     - 0; release_1_1_1
     - 0; grade_3
   * - DRC and LVS
     - nothing beyond a stock block
     - 0 judged markers in fourteen draws (270 of 360 windows), LVS clean;
       release_1_1
     - 0 judged markers in four draws (177 of 360 windows), LVS clean;
       grade_signoff_3, release_1_2
   * - Size
     - at most 94,000 cells (1.2 GHz limit); planned at about 47,000
     - 40,189 placed cells, 6,229.5 um2, and 10 macros;
       recovery_signoff_1
     - 42,702 placed cells, 6,366.8 um2, and 10 macros;
       grade_signoff_3

Release 1.1.1
=============

Release 1.1.1 is commit c8ed412. It corrects the bench on recovery_4, the
database of release 1.1.
The RTL of commit 651bc77, the constraints and both layouts are unchanged.
Its release run passed both configurations with nothing open and repeated
every sign-off figure of release 1.1, and the corrected bench also passed on
the synthesized and routed netlists (runs/release_1_1_1.rst). CI passed in
27 minutes (ci_1_1_1).

Sign-off runs each bench test on one seed. On seeds 1 to 32, at the
release's 0.943 ns and at 0.833 ns (the period of a faster grade, then
planned next), the bench of release 1.1 failed 35 of 768 runs in three
tests. Each cause lay in the bench (design_review.rst, RV-10 to RV-12;
runs/regress_1.rst):

* window_full did not always hold the port at the edge of its window. The
  receiver went on taking cells while credit gaps slowed the refill. Each
  round now fills the window first, within a bound, and frees one slot at a
  time from the edge. The bar of 60 cells stays.
* In core_reset, the bench's controller model drove a refresh window that
  the slice sampled before its first cycle after a core reset. The slice
  ignores it there, and the bench counted it.
* In overlap_reset, after a core reset during the register file's reload,
  the core runs on the reset value of T_RFC until it loads again, and the
  bench kept the written one.

The release also adds the following:

* ``make regress`` runs every test on seeds 1 to 32 at both periods. 768 of
  768 runs pass on the corrected bench (regress_1), and CI runs seeds 1 to 8.
* The error table of voq_slice ports and registers bounds a setting write
  that a core reset aborts: the 9th fab_clk edge after core_rst_n falls, or
  the 11th behind the core's configuration load. test=core_reset measures 8
  and 10 over 64 runs (regress_1).
* A setting write takes 8 wait states with two-edge synchronizers and at
  most 10, which test=registers checks on pipelined writes. Without this
  check a mutant of draw 2 survived the corrected bench (RV-15).
* Source files of the ECO open with a title alone (RV-13), and the README's
  Status leads with the newest release (RV-14).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bench of release 1.1
     - Bench of release 1.1.1
     - Run
   * - Runs passed, seeds 1 to 32, 0.943 ns
     - 365 of 384
     - 384 of 384
     - regress_1
   * - Runs passed, seeds 1 to 32, 0.833 ns
     - 368 of 384
     - 384 of 384
     - regress_1
   * - Line and branch coverage
     - 99.3%, 98.2%
     - 99.3%, 98.2%
     - regress_1
   * - Mutants caught, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - regress_1
   * - Mutants caught, draws 2 and 3
     - 50 of 50 each
     - 50 of 50 each
     - regress_1
   * - Throughput on the workload
     - 542.0 Gb/s
     - 542.0 Gb/s
     - regress_1

The figures of the bench of release 1.1.1 come from runs at commit 054b220,
whose bench the release does not change. Those of the bench of release 1.1
come from runs/release_1_1.rst and runs/mutants_seeds.rst, and its pass
counts from the same regression script on the bench of commit c6939f1.

Release 1.1
===========

Release 1.1 is commit 2541e99. It recovers power and area from route_9 by an
ECO on the routed database, with the same RTL, constraints and function
(spec.rst, Targets of release 1.1). ``make recovery`` swaps the 9,505 flops
and the 80 SLVT clock gates to RVT where slack allows, and takes out the
3,890 hold buffers that the swapped flops no longer need at the ECO's 8 ps
hold margin. It then routes the joined nets and repairs what misses the
margin (runs/recovery_1.rst). Its sign-off configuration
``signoff/voq_slice_recovery.toml`` includes the locked limits, freezes the
ECO against route_9 and holds the targets below as goals. The floorplan
picture of the ECO database (runs/recovery_4_floorplan.png) does not differ
visibly from route_9's in the README.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 20 16

   * - Figure
     - Release 1.0.1
     - Release 1.1 target
     - Release 1.1 measured
     - Run
   * - Power on the workload, TT, with the SRAMs' fixed 35 mW
     - 55.08 mW
     - at most 54.67 mW
     - 54.57 mW
     - recovery_signoff_1
   * - Standard cells' power, TT
     - 13.91 mW
     - at most 13.50 mW
     - 13.40 mW
     - recovery_signoff_1
   * - Standard-cell leakage, SS, 0.63 V, 100 C
     - 0.362 mW
     - at most 0.200 mW
     - 0.124 mW
     - recovery_baseline
   * - Placed cells
     - 44,078
     - at most 41,000
     - 40,189
     - recovery_signoff_1
   * - Standard cell area
     - 6,458.0 um2
     - at most 6,300 um2
     - 6,229.5 um2
     - recovery_signoff_1
   * - Setup slack, SS, both modes
     - +91.8 ps
     - at least +20 ps
     - +46.3 ps
     - recovery_signoff_1
   * - Hold slack, FF, both modes
     - +9.5 ps
     - at least 0
     - +9.5 ps
     - recovery_signoff_1

Every figure comes from run recovery_4, the database that ``make recovery``
built at commit 037aa8e, and from its sign-off runs at commit d014f38 (the
committed 1.1 views). The SS leakage is that of run recovery_baseline,
``make power-baseline`` with the scripts of commit 037aa8e on
recovery_signoff_1's power and parasitics. The release run at commit 2541e99
rebuilt the same database and repeated every sign-off figure
(runs/release_1_1.rst).

Every other check of the release passed under the ECO's configuration as
well:

* ports and port skew, with the core_clk port registers within 11.4 ps of
  the mean
* slews, worst 253 ps at SS, with the SRAM inputs at most 116.1 ps on
  sign-off's parasitics, within their views' 227 ps
  (runs/recovery_baseline.rst)
* capacitance, fanout, IR drop (1.34%), routing, the default DRC draw and
  LVS
* the SLVT share (0.7%) and the rules report at zero
* throughput, 542.0 Gb/s on the RTL and at least 541.5 Gb/s on the routed
  netlist

If you move a chip from route_9 to recovery_4, integration.rst, Release 1.1,
lists what changes for you, mainly the clock arrivals and the timing models.

Release 1.0.1
=============

Release 1.0.1 is commit a24c31b. At that commit, in a fresh clone,
``make signoff SIGNOFF_FLAGS=--release`` passed on route_9 with nothing open
in 31 minutes: SIGNOFF PASS with 30 checks, with the project's own checks
passing (runs/release_1_0_1.rst). The release answers the release review
(RV-6 to RV-9) without a change to the RTL, the constraints or the layout.

* test=core_reset aborts a counter read that waits on the core, within the
  bound that the error table now gives, and reaches the last uncovered
  branch of the counter crossing (RV-6). Release 1.0 had said that a second
  surviving mutant, the counter crossing's armed status stuck at 1, changes
  no output. That was wrong: with it, a counter read that waits when the
  core enters reset never ends. test=core_reset now has that case and
  catches it.
* The README shows a floorplan picture that reads at its size (RV-7).
* ``make views`` writes the rules report among the hand-off views (RV-8).
* The specification lists every timing exception with its reason and the
  endpoints it reaches, from ``make exceptions`` (RV-9).
* runs/power_baseline.rst records where the power and the area go, as the
  baseline of a later recovery.

The release's coverage and mutant figures come from its release run. Its
other figures are those of sign-off 4, which the run repeats. route_9's
figures below come from the whole sign-off run signoff_4 on route_9, made in
a clean clone of commit 4f5e243 (layout of the flow of commit 0212501, RTL
of commit 651bc77), and from the runs that the table names.

.. list-table::
   :header-rows: 1
   :widths: 28 27 30 15

   * - Target
     - Specification
     - Measured on route_9
     - Run
   * - core_clk at SS with OCV
     - 943 ps, 28 ps setup and 8 ps hold uncertainty
     - setup +91.8 ps (SS), hold +9.5 ps (FF), both modes
     - signoff_4
   * - Port budgets and port skew
     - ing 380 ps, req 380 ps, egr 420 ps, ctl 470 ps, AHB 2.0 ns
     - met; port registers within 7.0 ps of the mean arrival
     - signoff_4
   * - Slew, capacitance, fanout
     - Liberty's and the constraints' limits
     - met; worst slew 257 ps against 320 ps at SS, SRAM inputs within
       their views' 227 ps
     - signoff_4, route_9
   * - Throughput
     - at least 540 Gb/s
     - 542.0 Gb/s, reads 47.2% of commands
     - signoff_4 bench
   * - Read latency, free bank
     - at most 5 cycles
     - 4 cycles, asserted by the bench
     - bench latency
   * - SLVT share
     - at most 25% of cells
     - 0.9%
     - signoff_4
   * - Static IR drop
     - 3% per rail
     - 1.34% (9.4 mV)
     - signoff_4
   * - Power on the workload
     - reported
     - 55.1 mW, 41.2 mW of it in the SRAMs
     - signoff_4
   * - Utilization and outline
     - 56% at the start, 1.6:1
     - 58.5% routed; die 236.196 x 147.420 um (1.602)
     - signoff_4
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - met, 0 router markers
     - signoff_4
   * - Manufacturability rules
     - zero violations
     - 0 padding, 0 stripe, 0 clock-layer violations
     - signoff_4
   * - DRC and LVS
     - nothing beyond a stock block
     - 0 judged markers in thirteen draws (264 of 360 windows), LVS clean
     - signoff_4, release_1_0_1
   * - Size
     - planned at the measured 44,078 placed instances and 10 macros (first
       estimate about 47,000)
     - 44,078 placed cells and 10 macros at NUM_BANKS = 32
     - signoff_4

Release 1.0
===========

Release 1.0 is commit 17ab5c8. The release run of the sign-off command
(``signoff run signoff/voq_slice.toml --release``) passed at that commit with
nothing open (runs/release_1.rst). It ran on route_9, the database that
``make final views`` built in a clean clone of commit 0212501. The hand-off
views are those of ``make views`` on route_9, built in the run of sign-off 4,
and the committed abstract and models in ``views/`` are equal to them.

The figures of release 1.0 come from sign-off 4 at commit 4f5e243, whose
design the release commit does not change (runs/signoff_4.rst). When the
release was recorded, the commits after it had changed records and
documents, and the wording of one comment and one message of the views.
