Seed regression 1
=================

Sign-off runs each of the twelve bench tests on one seed. This record runs
every test on seeds 1 to 32 at the release's 0.943 ns and at 0.833 ns, the
period of the faster grade planned next, first with the bench of release 1.1
and then with the corrected bench, both on the RTL of commit 651bc77. It
gives the cause of each failure, traced in the waveform and the bench's own
messages, and the figures of the corrected bench.

Runs
----

Both runs use ``make regress`` (scripts/regress.py, eight runs at once, a
time-out of 300 s). The bench is built as sign-off builds it, with the
compiler's inlining turned off, which takes about 4 minutes instead of 15.

* Before: the bench of commit c6939f1 (release 1.1), run by the regression
  script of commit 1180225 in a worktree of c6939f1: 733 of 768 runs passed,
  35 failed, 8.5 minutes beside other builds.
* After: the bench of commit 054b220, which release 1.1.1 keeps:
  768 of 768 passed, 0 with no verdict, about 5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Test
     - Before, 0.943 ns
     - Before, 0.833 ns
     - After, 0.943 ns
     - After, 0.833 ns
   * - window_full
     - 17 of 32
     - 17 of 32
     - 32 of 32
     - 32 of 32
   * - core_reset
     - 30 of 32
     - 32 of 32
     - 32 of 32
     - 32 of 32
   * - overlap_reset
     - 30 of 32
     - 31 of 32
     - 32 of 32
     - 32 of 32
   * - the other nine, each
     - 32 of 32
     - 32 of 32
     - 32 of 32
     - 32 of 32
   * - all twelve
     - 365 of 384
     - 368 of 384
     - 384 of 384
     - 384 of 384

On seeds 1 to 16 the before run fails the same 16 runs that were first
reported: window_full seeds 3, 6, 8, 9, 10 and 11 at 0.943 ns and 4, 6, 8,
12, 13, 14 and 16 at 0.833 ns, core_reset seed 14 at 0.943 ns, and
overlap_reset seed 10 at 0.943 ns and seed 2 at 0.833 ns. Seeds 17 to 32 add
core_reset seed 18 and overlap_reset seed 25 at 0.943 ns, with the same first
errors as seeds 14 and 10, and 17 more window_full runs.

window_full (RV-10): the stimulus missed its condition
------------------------------------------------------

Each round of the old test raised the read traffic of one port and its
partner, let that port's receiver take a cell on 4% of cycles, held the
controller's credits back at a random 35% to 75%, waited 1,200 cycles and
then required the window to hold at least 60 of its 64 cells. A copy of the
old bench that printed the window's fill every 200 cycles shows two ways in
which a round ends below 60:

.. code-block:: text

   seed 3, 0.943 ns, round 3 (port 3): cycles 200..1200 after the start
     size 5, 10, 21, 30, 44, 52   at most 53, 54 cells released
   seed 3, 0.943 ns, round 5 (port 1):
     size 18, 33, 61, 64, 63, 58  at most 64, 67 cells released
   seed 6, 0.943 ns, round 0 (port 0):
     size 61, 62, 63, 63, 62, 59  at most 63, 44 cells released

In round 3 the credit gaps held the port's reads to about one in eleven
cycles, against a receiver that takes one in twenty-five, so the window was
still filling when the round ended. In the other two it filled, but the
receiver goes on taking cells at 4% whatever the window holds, and each
freed slot waits for a read through the credit gaps, so the fill wandered
below 60 at the check. The window's ready rule matches the specification
(Reorder windows, Flow control) in every run; the port was just not at its
edge. The new rounds fill the window with the receiver stopped and all
credits granted (0 to 342 cycles, within a bound of 1,000), then let the
receiver take a cell only while the window holds 62 or more and no egress
credit of the port is on its way, for 800 cycles. Over the 64 after runs each
round freed 12 to 41 slots at the edge, and every check at the end found 60
or more. ``make bench-bad-window-fill`` fails on a fill bound of 20 cycles.

core_reset (RV-11): the controller model
----------------------------------------

Seed 14 at 0.943 ns failed with "read to tracked bank 30 at 5115 inside the
refresh window sampled at 5086". In the waveform core_rst_n rose at
4799.324 ns. The bench's controller model drove a refresh window for bank 30
that the slice sampled at 4800.912 ns (cycle 5086), the second core_clk edge
after the rise, while ``u_core_reset_sync`` still held the core in reset. The
slice ignores a window there, as it ignores credit pulses and returns, and
took the read at 5115 correctly. The bench had counted the window. The
controller model now drives refresh windows from the slice's first cycle after
the reset, and voq_slice ports and registers, Resets, says that these inputs
are ignored up to the edge at which the core's reset ends.

overlap_reset (RV-12): the bench's view of the settings
-------------------------------------------------------

Seed 10 at 0.943 ns failed with "read of qid 62 seq 1754 to a free bank taken
at 4309 was not sent within 6 cycles". The core reset fell during the
register file's reload after a fab reset, so neither side held a valid copy
of the configuration, and the core ran on the reset values (T_RFC 200) until
it loaded again. The refresh window sampled at cycle 4119 then kept bank 18
busy for 200 cycles, to 4319. The bench applied the written T_RFC of 90 until
it adopted the reloaded view at cycle 4161, judged the bank free 90 cycles
after the window, and expected the read of 4309 within 6 cycles. The bench
now allows the reset values of T_RC and T_RFC, as well as the written ones,
from a core reset until the core has loaded its configuration, and voq_slice
ports and registers, Core reset alone, states the behaviour.

Setting write aborted by a core reset
-------------------------------------

test=core_reset now lowers core_rst_n while a setting write waits on the
core, once plainly and once behind the core's configuration load, each just
before and just after the request leaves for the core. The error table gives
the bounds, the 9th and the 11th fab_clk edge after the fall. Over the 64
core_reset runs of the after table the plain write ended 7 or 8 edges after
the fall and the one behind the load 9 or 10, always with ERROR.
``make bench-bad-write-bound`` fails on bounds of 7 and 9.

Mutants and coverage
--------------------

After the bench changes, the default draw and draws 2 and 3 of the sign-off
command's mutant check were run again, each with its own output folder.
Draw 2 left one survivor: mutant 25, ``u_cfg_sync.settle_long`` stuck at 1
(``rtl/voq_cfg_sync.sv`` line 199). With it, the crossing waits for the
core's acknowledge to stay low for four cycles after every write, not only
after a fab reset, so a setting write that directly follows another takes 10
wait states instead of 8. The bench of commit 1c033ec caught it only through
the refresh check of core_reset that RV-11 corrects: a copy of the RTL with
the mutant written in fails the old bench's core_reset seed 9 with "read to
tracked bank 16 at 1648 inside the refresh window sampled at 1583", and passes
all twelve sign-off runs of the bench corrected for RV-10 to RV-12. voq_slice ports and registers, Timing,
now gives the wait states of a setting write, 8 with two-edge synchronizers
and at most 10, and test=registers pipelines four setting writes and expects
8 for each. The mutant copy fails there with 10 wait states at both periods,
and ``make bench-bad-write-waits`` fails on an expectation of 7.

With the final bench (commit 054b220), ``make bench`` (the sign-off
command's lock, design, bench, mutant and coverage checks at ``-j 4``) and
the two other draws, each into its own folder::

   signoff run signoff/voq_slice.toml --only mutants --seed 2 -j 4 --out build/verif/mutants_seed2
   signoff run signoff/voq_slice.toml --only mutants --seed 3 -j 4 --out build/verif/mutants_seed3

.. code-block:: text

   PASS  bench        16 of 16 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 231 s
     lines     99.267 %, 813 of 819 covered
     branches  98.165 %, 321 of 327 covered
   PASS  mutants      2 of 2 items passed, 359 s
     all       29 of 30 caught; survivor 15: u_retry.u_list_pc0.u_read_gate.en stuck at 1
     control   20 of 20 caught
   figures: bench_throughput_gbps=542 bench_read_share_pct=47.2
   draw 2: all 30 of 30, control 20 of 20 (mutant 25 caught by test=registers, seed 12)
   draw 3: all 30 of 30 (7 and 15 set aside by the command's rule), control 20 of 20

The six branches not reached are those that runs/mutants_seeds.rst names:
the default arms of two state machines, three IDLE waits of the crossings for
the core's armed status while the core runs, and a counter index above the
last counter. Survivor 15
adds reads of a retry SRAM that nothing uses, as the README explains.

Release 1.1 review findings
---------------------------

RV-13: eco/vt.tcl, unbuffer.tcl, hold.tcl and common.tcl open with their
titles alone, and the reasons for the order of the threshold swaps are in the
specification, Recovery ECO. ``make recovery`` after the change rebuilt the
ECO database's DEF byte for byte (SHA-256 7664f63c...d918ef, that of
recovery_4).

What was not run
----------------

The regression runs on the RTL only. The synthesized and routed netlists ran
the corrected bench only in the sign-off command's gate-level check, on the
twelve sign-off runs (runs/release_1_1_1.rst).
