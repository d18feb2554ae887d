Seed regression 2
=================

This record runs the seed regression on the RTL that ECO 3 delivers: the
frozen RTL with the patches of ECO 1, ECO 2 and ECO 3 (make eco3-src), with
the patched testbench. Every test of design_eco3.json runs on seeds 1 to 32 at
0.943 ns and at 0.833 ns, 768 runs (``make regress``, scripts/regress.py,
six runs at once, a time-out of 300 s). Both runs were made on 2026-12-23
beside layout and bench builds, so their times are long.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Run
     - RTL and testbench
     - Result
     - Time
   * - regress_eco3_rtl
     - ECO 3's RTL as it is since commit f850c41, with ECO 2's testbench
       (the copy was made before ECO 3's testbench patch landed)
     - 767 of 768 passed, 1 failed, 0 with no verdict
     - bench built 11:59 to 12:23, runs to 12:32
   * - regress_2
     - ECO 3's RTL and testbench as they are since commit 6f171de, the short
       core reset sweep inside every core_reset run
     - 768 of 768 passed, 0 with no verdict
     - bench built 13:06 to 13:35, runs to 13:46

The failure of the first run is retry_full on seed 5 at 0.833 ns::

   BENCH ERROR at 12297.113 ns, core cycle 14744: 1 reads still unsent after 3000 cycles

ECO 2's own RTL, built with ECO 2's testbench, fails the same run with the
same log line for line and passes it at 0.943 ns. Traffic does not drain
(63 reads left on port 3), DROPPED_RETURNS reads 1 and STATUS reads 4. The
second run, with ECO 3's testbench, draws other random streams and passed
every seed.

The failure was traced on 2026-12-24 (run retry_trace_1) in a clone of commit
23442e0, on ECO 2's RTL and testbench (``make eco2-src``), with the bench
built as ``make regress`` builds it (2,654 s beside a release run) and run as
``bench +verilator+seed+1 +test=retry_full +seed=5 +period_ns=0.833``. It
failed as above. A copy of the testbench with only prints added gives, at the
pins:

- core_clk changes every 0.417 ns, the bench's 1 ps rounding of half of
  0.833 ns, and no two changes share a time step.
- A read with tag 0xD2 (port 3) leaves on ctl_cmd\_ at the rising edge at
  8,690.897 ns and one with tag 0x66 (port 1) at 8,705.909 ns. The
  controller model queues a return for each.
- At the rising edge at 8,718.419 ns the model picks the return of 0x66, and
  the input block drives it at the falling edge at 8,718.836 ns.
- At the rising edge at 8,719.253 ns the slice samples 0x66, and the model
  picks the return of 0xD2 and takes it from its queue.
- At 8,719.670 ns core_clk falls, but the input block does not run. In the
  same time step an AHB burst of the test wakes from its delay, ends, and the
  test starts to wait on a rising edge of core_clk. The pins keep 0x66.
- At 8,720.087 ns the slice samples 0x66 a second time, with no read of that
  tag outstanding, and the model picks its next return, so 0xD2 is never
  driven. DROPPED_RETURNS reads 1 at the end.

The simulator's generated code calls, before each such rising-edge wait, a
function that overwrites the stored value of core_clk which the input block's
falling-edge trigger compares, keeping only the rising edge. The clock's
change runs first in the time step, so the trigger then sees no fall. The
same generated code compiled at -O0 fails the same way. A copy of the
testbench with one more process, ``initial begin @(negedge core_clk); end``,
makes the function keep the falling edge, and passes the run (BENCH PASS,
ending at core cycle 15,102). ECO 3's RTL and testbench, whose short core
reset sweep waits on a falling edge of core_clk, pass it too in a build at
-O0. The slice's RTL received one return twice and lost none, and it dropped
the second as Returns requires (doc/open_items.rst, Falling edge lost by the
simulator in the benches before ECO 3). The testbench was not changed. Lines of regress_2's summary:

.. code-block:: text

   test               0.943 ns    0.833 ns
   workload              32/32       32/32
   retry_full            32/32       32/32
   core_reset            32/32       32/32
   registers             32/32       32/32
   total               384/384     384/384
   regress: PASS, 768 of 768 runs passed, 0 failed, 0 with no verdict

CI's regress chain runs the same copy on seeds 1 to 8 at both periods.
