Mutants on draws 2 and 3
========================

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic. Its default draw caught 29 of 30 and 19 of 20 in sign-off 2,
and the two left change no output. To see whether the testbench holds up on
mutants it was not tuned to, two other draws were run on the frozen RTL (commit
651bc77), each with its own output folder::

   signoff run signoff/voq_slice.toml --only mutants --seed 2 -j 4 --out build/verif/mutants_seed2
   signoff run signoff/voq_slice.toml --only mutants --seed 3 -j 4 --out build/verif/mutants_seed3

Draws 2 and 3 each left two survivors. All four change an output of
voq_slice, so each got a better test, and the RTL was not changed. Both draws
were then run again with the new testbench (commit 7320aca) into the same
folders, and the default draw into ``build/verif/mutants_default``.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Draw
     - All modules, first run
     - Control logic, first run
     - All modules, new tests
     - Control logic, new tests
     - All modules, 1c033ec
     - Control logic, 1c033ec
   * - default
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 20 of 20
   * - ``--seed 2``
     - 28 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
   * - ``--seed 3``
     - 29 of 30 (2 set aside)
     - 19 of 20
     - 30 of 30 (2 set aside)
     - 20 of 20
     - 30 of 30 (2 set aside)
     - 20 of 20

The last two columns come from commit 1c033ec, which adds the counter read at
a core reset described below.

The default draw's first figures are those of sign-off 2. With the new tests
it leaves the same two survivors (extra reads of a retry SRAM, and
``u_cnt_sync.u_armed_sync.first`` stuck at 1), which change no output, as the
README explains. In draw 3 the command set aside mutants 7 and 15 by its own
rule and drew others in their place. Mutant 7 loads ``cmd_entry`` on read
commands too, and only the write data path reads it. Mutant 15 inverts one
address bit of a window SRAM at every access.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Draw
     - Mutant
     - What it changes at the ports
     - Test added
   * - 2, all, 14
     - ``rtl/voq_slice.sv:467``, ``u_window_2.idle`` stuck at 1 in
       ``&window_idle``
     - While window 2 alone holds cells, STATUS bit 0 reads idle and a seed
       write with ENABLE at 0 is taken (OKAY) instead of refused (ERROR).
     - window_full holds two returned cells in each window in turn, with its
       receiver full and ENABLE cleared, and expects STATUS 0x4 and ERROR on a
       seed write. No run had written a seed while the core was busy with
       ENABLE at 0.
   * - 2, all, 27
     - ``rtl/voq_issue.sv:98``, ``u_issue.priority_mask[26]`` stuck at 1 in
       ``eligible & {priority_mask, 1'b0}``
     - Bank 26's retry head always counts as above the round-robin pointer, so
       it leaves ahead of the banks above the last one granted. The order of
       read commands on ``ctl_cmd_*`` changes.
     - refresh_all retries a read of bank 28 alone, then defers one read in
       each of banks 30, 26, 2, 24 and 0 under one all-bank refresh. All five
       heads are freed in one cycle and must leave in the order 30, 0, 2, 24,
       26. The bench had checked only that a bank's reads keep their order.
   * - 3, all, 23
     - ``rtl/voq_cfg_sync.sv:247``, the error flag set where a setting write
       meets the core in reset is inverted
     - A setting write whose access began before the core reset was seen, and
       which reaches the crossing after it, ends with OKAY and leaves the
       setting unchanged.
     - core_reset writes CTL_CREDITS ten times, with core_rst_n falling 0.5 to
       9.5 ns after the access starts, and checks that OKAY means the new value
       reads back and ERROR means the old one does. All ten end with ERROR on
       the RTL.
   * - 3, control, 94
     - ``rtl/voq_retry.sv:344``, ``u_retry.g_pool[1].free_here[1]`` stuck at 0
     - Entries of the upper half of pseudo-channel 1's free pool are never
       returned. Once it is empty, an append takes an entry that is still in
       a list, and reads are lost or leave out of order.
     - retry_full now fills pseudo-channel 1 across its lists after
       pseudo-channel 0, and keeps appending while the lists drain. It had
       filled pseudo-channel 0 only, so pseudo-channel 1 never used the upper
       half of its pool.

Before the runs of the command, each of the four mutants was written by hand
into a copy of the RTL and the bench built on it failed its run. Mutant 94 was
built without the RTL's assertions, which the command leaves out too, and it
failed on reads that overtook older reads of their bank.

Bench after the new tests
-------------------------

The bench was run with the lock, design, bench and coverage checks
(``signoff run signoff/voq_slice.toml --only lock,design,bench,coverage -j 4
--out build/verif/bench``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off 2
     - New tests
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Line coverage
     - 98.2% (804 of 819)
     - 98.7% (808 of 819)
   * - Branch coverage
     - 97.6% (319 of 327)
     - 97.9% (320 of 327)
   * - Throughput (workload run)
     - 542.0 Gb/s
     - 542.0 Gb/s
   * - Simulated time, refresh_all
     - 4.2 us
     - 4.6 us
   * - Simulated time, window_full
     - 16.7 us
     - 18.0 us
   * - Simulated time, retry_full
     - 6.2 us
     - 8.4 us
   * - Simulated time, core_reset
     - 3.6 us
     - 4.4 us
   * - Simulated time, all twelve runs
     - 136.9 us
     - 141.5 us

The new tests add one branch to coverage, with its four lines, the one of
mutant 23 (``rtl/voq_cfg_sync.sv:247``). The counter crossing's abort of a read
that waits as the core enters reset (``rtl/voq_cnt_sync.sv:107``) is still not
reached by any run.

Counter read at a core reset
----------------------------

Commit 1c033ec adds a case at the end of test=core_reset. In mid-traffic,
core_rst_n falls half a nanosecond after the third wait state of a counter
read, when its request has just left for the core. The read must end with
ERROR by the 8th fab_clk edge after the fall, the bound that voq_slice ports
and registers now gives under Errors. A counter read offered in the core's
first cycle after the reset must then get ERROR without wait states or the
snapshot within 16. The bench now also forgets refresh windows at a core
reset, as it did the bank timers, because the core clears both.

The read ends with ERROR 6 edges after the fall, and the abort at
``rtl/voq_cnt_sync.sv:107`` is reached for the first time. The read in the
first cycle after the reset gets ERROR without wait states. The case also
catches the default draw's survivor ``u_cnt_sync.u_armed_sync.first`` stuck
at 1 (control mutant 100). With the armed status held high, the read waits
for an answer that the core never gives, because the core arms itself again
only once the request has fallen, and the AHB transfer does not end.

The default draw was run with ``make bench`` into ``build/signoff/bench``, and
draws 2 and 3 into the folders above. Draws 2 and 3 catch the same mutants as
before. A bench run with the bound set one edge below the measured one
(``make bench-bad-reset-bound``) ends in BENCH FAIL on the bound.

.. code-block:: text

   counter read at the core reset: ERROR after 7 wait states, 6 fab_clk edges after core_rst_n fell (bound 8)
   counter read in the first cycle after the core reset: ERROR after 0 wait states, value 274
   mutants control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - New tests
     - 1c033ec
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Line coverage
     - 98.7% (808 of 819)
     - 99.3% (813 of 819)
   * - Branch coverage
     - 97.9% (320 of 327)
     - 98.2% (321 of 327)
   * - Throughput (workload run)
     - 542.0 Gb/s
     - 542.0 Gb/s
   * - Simulated time, core_reset
     - 4.4 us
     - 5.7 us
   * - Simulated time, all twelve runs
     - 141.5 us
     - 142.8 us

The six branches still not reached are the default arms of two state
machines, three IDLE waits of the crossings for the core's armed status while
the core runs, and a counter index above the last counter. Setting writes that wait
as the core enters reset have no bound in the documents yet. The gate-level
runs (gatesim) were not repeated.

The four changed runs also pass at NUM_BANKS = 16 in a bench built outside
sign-off with ``-DTRACKED_BANKS_16``, together with the other runs of
``make bench16``. The gate-level runs (gatesim) were not repeated.
