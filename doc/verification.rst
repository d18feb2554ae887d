Verification
============

The slice is verified by the self-checking testbench tb/voq_slice_tb.sv and
its reference model tb/voq_ref_model.sv (spec.rst, Verification). A
functional ECO changes a copy of both through a patch in eco/, which make
applies on top of the earlier ECOs' patches. This document covers the seed
regression and the bench of functional ECO 2.

Seed regression
---------------

The seed regression judges the RTL and testbench of the ECO 3 databases that
a chip integrates: the copies in build/eco3/src, with the patches of ECO 1,
ECO 2 and ECO 3 applied. ``make regress`` makes them with ``make eco3-src``,
builds the bench from the files that design_eco3.json lists, and runs every
test named in that description's bench runs over the seeds and periods that
the specification gives (Verification). CI's regress chain runs the same copy.
ECO 3's testbench runs its short core reset sweep (short_reset) inside the
core_reset test, so the twelve tests of design_eco3.json cover it at every
seed. A test that is added to design_eco3.json is run without a change to
the regression.

``make regress-bad`` plants its egress data fault in a copy of the same RTL
and builds it with the same testbench. To run the regression on another
description, name it and the target that makes its sources, for example
``make regress REGRESS_DESIGN=design.json REGRESS_SOURCES=`` for the frozen
RTL.

On ECO 3's RTL and testbench, seeds 1 to 32 at both periods passed 768 of
768 runs (run regress_2). On ECO 3's RTL with ECO 2's testbench, 767 of 768
passed (run regress_eco3_rtl): retry_full on seed 5 at 0.833 ns failed
because the simulator lost a falling edge of core_clk in that testbench
(doc/open_items.rst, Falling edge lost by the simulator in the benches before
ECO 3). runs/regress_2.rst gives both runs and the trace. The run record
regress_1 gives the figures of the frozen RTL with the bench of release
1.1.1.

ECO 2 testbench
---------------

ECO 2 restarts RETRY_HIGH_WATER at the snapshot edge of each read of it
(interface.rst, Retry high-water mark). eco/eco2/tb.patch changes the bench
and model of ECO 1's copy, and ``make eco2-src`` applies it in
build/eco2/src. It adds no test, so the twelve runs of design_eco2.json and
design_1200_eco2.json stay as they were, and the new cases run inside them.

Neither a deferral nor the snapshot edge can be seen at the ports, so the
model keeps the edge at which each read was taken and the edge at which its
command was seen, and bounds the sample that the mark compares at every
edge:

- a read whose command is seen at its fourth edge was never deferred,
- a read is surely deferred at its first decision when every older read was
  decided before it and its tracked bank was busy from a command, in a
  refresh window, or held deferred reads,
- a read is surely deferred once a newer read has been sent before it,
  because new reads reach the decision in request order,
- any other unsent read may be deferred or held at the issue stage, and
  counts in the upper bound only.

A deferral at decision edge d counts in the samples from d + 3 on, and a
read whose command is seen at edge s counts up to sample s. Every read of
RETRY_HIGH_WATER in every run that ends with OKAY is checked against the
interface's two bounds. Two OKAY reads with no reset between them must also
be explained by one snapshot edge inside the first read's access, with the
samples before that edge in the first value and those from it on in the
second, so that no sample is lost or counted twice. In the directed cases
both bounds are equal and the value is checked exactly.

These offsets were confirmed once in a development run that compared the
bounds with the counters' registered occupancy at every edge, in the twelve
sign-off runs in the simulator: none of 176,871 samples fell outside its
bounds, and 138,130 had equal bounds. That comparison reaches inside the
design, so it is not part of the bench.

Cases
~~~~~

Each case ran in the sign-off bench at 0.943 ns, in the run eco2_bench_1
(``make eco2-bench SIGNOFF_THREADS=3`` on commit 9fa11f1), which gives every
figure below unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Case
     - Run
     - What is checked, and the result
   * - Every read of RETRY_HIGH_WATER
     - all twelve
     - bounds of the interface, the single snapshot edge of each pair, bits
       31:9 at 0. 290 reads checked, 139 of them exactly, 252 pairs
   * - A read under deferral traffic
     - retry_full
     - 12 reads 100 to 200 cycles apart under random traffic with refresh
       at T_RC 24, all above 0, highest 58
   * - A second read returns only the peak since the first
     - retry_full
     - 40 reads deferred under one bank's refresh window, read (40), 4 more
       deferred, read (4). Every fourth read under traffic follows an
       interval without a deferral and must read 0
   * - Back-to-back reads
     - retry_full
     - two reads in one burst while 10 reads are held deferred both read
       10. Three reads in one burst while 20 reads are deferred read 18, 29
       and 30, each pair explained by one snapshot edge
   * - A deferral in the snapshot's cycle (RV-23)
     - latency
     - read X busies a bank, Y is deferred behind it, and R joins Y's list
       at the decision before Y leaves, so one sample is 2 between samples
       of 1. 61 trials move it by one core_clk cycle across read k. 37 put
       it inside read k's access, 18 counted it in read k and 19 in read
       k + 1, and in every trial exactly one read returned 2
   * - Core reset alone in mid-traffic, read in the first cycle after it
     - core_reset
     - the read in the first cycle gets ERROR without wait states while
       STATUS shows the reset. It is repeated until OKAY (2, after 7 wait
       states) and checked from the rise of core_rst_n
   * - A read during which the core enters reset
     - core_reset
     - ERROR within 8 fab_clk edges of core_rst_n falling, and the next
       reads are checked from the rise of core_rst_n
   * - Fab reset alone in mid-traffic, read in the first cycle after it
     - fab_reset
     - OKAY after 12 wait states with 10, within the peak of 10 to 12 that
       the mark kept since the last read
   * - A read that the core answered, cut off by a fab reset alone
     - fab_reset
     - 20 trials, fab_rst_n falling half a fab_clk cycle later in each.
       Each interval peaks at 6 and is at 0 when the read starts. The first
       read after the reset must read 0 (the cut read's snapshot restarted
       the mark, and the peak of 6 is never returned) or 6 (the core had
       not answered). 4 reads completed before the reset, 14 were answered
       and cut off, 2 were not answered. At least one answered read is
       required
   * - The workload at the reset values, as released
     - workload
     - seed 1 gives 2096 writes, 1620 reads, high water 23, 542.0 Gb/s and
       47.2% reads at 0.943 ns, and 2110, 1598, 21, 613.2 Gb/s and 46.9% at
       0.833 ns, as the released bench on the released RTL
   * - The mark at its snapshot edge
     - ``make eco2-assert``
     - tb/voq_mark_check.sv asserts that at the snapshot edge of index 7
       the mark loads the sample that the edge compares, and at every other
       edge keeps the larger of the mark and the sample. All twelve runs at
       both periods pass in the bench build and in the simulator, and the
       latency run reports the snapshot edge whose sample is above the mark

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Result
   * - eco2_bench_1
     - lock, design, bench (12 runs), coverage and mutants PASS. Coverage
       99.27% of lines (815 of 821) and 98.18% of branches (324 of 330).
       Mutants 29 of 30 and 20 of 20 in control logic
   * - ``make eco2-bench-bad``, commit 47bdf22
     - PASS. On ECO 1's RTL, latency fails on a deferral counted in both
       reads around a snapshot, retry_full on 128 read after 40 and after 4
       deferred reads, core_reset on 241 read where the deferred reads give
       12 to 14, and fab_reset on 199 read after a fab reset cut a read off
   * - ``make eco2-assert``, commit 47bdf22
     - PASS, 24 runs in each tool
   * - ``make eco2-assert-bad``, commit 47bdf22
     - PASS. The assertion fires in both tools on a copy of ECO 2's counters
       that keeps the larger value at the snapshot (ECO 1's counters) and
       on one that restarts the mark at 0 (RV-23's failing case)
   * - ``make ci``, commit 50967be
     - PASS in 455 s alone on the machine, with the placement and the
       patched synthesis already built. The chain eco2-bench took 453 s
       and eco2-equivalence 22 s

Two more copies of the counters, made by hand in development runs in the
simulator, were caught by the bench alone: a restart at the snapshot of any
counter fails workload, latency, core_reset, fab_reset and registers, and a
restart at index 6 fails all six runs tried.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- The assertion is not part of the sign-off bench. Sign-off's design check
  refuses a bench that reaches inside the design, and a bind does
  (bench/inside, seen failing in the first eco2-bench run). It runs only in
  ``make eco2-assert`` and ``make eco2-assert-bad``, which CI does not run.
- Under random traffic a read that waits for a credit or loses a turn can't
  be told from a deferred one at the ports, so the bounds of a read there
  are a few reads apart. The check is exact only in the directed cases.
- The bench can't place a deferral at the snapshot edge. The RV-23 sweep
  moves it one cycle a trial across the access, and only the assertion sees
  that a trial met the edge.
- Whether the core answered a read that a fab reset cut off is told from the
  next read's value, which the trial makes either 0 or 6. The interface
  doesn't say when in the access the answer comes, so the trial count is
  what makes an answered read likely. ECO 1's RTL never produces one.
- The workload's released figures are compared only at seed 1, only in
  the sign-off's bench build, whose random sequence they depend on, and
  only from the zero start. Sign-off's gatesim also runs every test from
  three random starts and from all ones, and from the seed1 and all-ones
  starts the workload gives other figures, on the released spare netlists
  as on ECO 2's (1618 reads and a mark of 25 at 0.943 ns, 1618 reads and a
  mark of 18 at 0.833 ns). The first whole sign-off runs of both ECO 2
  databases failed gatesim on that compare. Since commit f6bbb00 an
  uninitialised bench variable tells a filled start; such a run prints its
  figures and keeps only the throughput and read-share bounds. Which state
  that no reset clears steers the traffic is not found (doc/open_items.rst,
  Workload figures that depend on the start before reset).
- Until commit c3d8699 the equivalence chains of CI copied the patched
  sources again while the bench chains read them, because the content stamp
  of ``make eco1-src`` took RTL_FILES, which the equivalence job's sub-make
  sets to the patched copies. The stamp now reads design.json's list
  itself, and the same call finds it matching.
- Survivor 15 adds reads of a retry SRAM that no output uses, as in every
  release. The draw holds no mutant of the new restart term, which the bad
  copies above and the hand-made copies cover instead.
