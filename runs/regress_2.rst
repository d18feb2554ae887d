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

It was not traced. ECO 2's own RTL, built with ECO 2's testbench, fails the
same run with the same log line for line and passes it at 0.943 ns, so the
miss is not ECO 3's: it is in the RTL of the ECO 2 databases. Traffic does
not drain (63 reads left on port 3), DROPPED_RETURNS reads 1 and STATUS reads
4, which points to a lost or mis-tagged return in the design or in the
bench's controller model. The
second run, with ECO 3's testbench, draws other random streams and passed
every seed. Lines of regress_2's summary:

.. code-block:: text

   test               0.943 ns    0.833 ns
   workload              32/32       32/32
   retry_full            32/32       32/32
   core_reset            32/32       32/32
   registers             32/32       32/32
   total               384/384     384/384
   regress: PASS, 768 of 768 runs passed, 0 failed, 0 with no verdict

CI's regress chain runs the same copy on seeds 1 to 8 at both periods.
