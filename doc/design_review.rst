=============
Design review
=============

The plan of voq_slice was reviewed before design work against the
requirements alone. Each finding below was shown with a failing case and led
to a change of the plan, which the specification and voq_slice ports and
registers now state. No requirement was eased. A second
review of the plan and the requirements added the cases numbered SR-1 to
SR-5.

The last column names the bench run (``+test=NAME`` of tb/voq_slice_tb.sv)
or the record in runs/ that covers the finding. test=registers covers the
register map, access rules and errors, and test=latency also the returns
with an unexpected tag.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The write of cell X waits behind an older write or for a credit. The
       read of X, taken one cycle later, is deferred, and retries went ahead
       of writes, so the read issued first and returned stale data.
     - high
     - Every read, new or deferred, needs its tracked bank's pending-write
       count at zero. DR-2 bounds the write's wait.
     - test=credits, a read one cycle after its write, once with older
       writes ahead and no credit and once with credits flowing.
       test=latency, same-edge pairs. The message model checks the order.
   * - DR-2
     - With a read offered every cycle, a read that lost to a write became an
       eligible retry and retries went first, so writes never issued. With a
       credit every second cycle, reads that lacked only a credit were
       deferred and took every credit.
     - high
     - The read side and the oldest write alternate when both have a
       candidate. A read that lacks only a credit waits at the issue stage
       and is not deferred.
     - Every run asserts the bound on a write's wait. test=credits
       throttles the command credits.
   * - DR-3
     - Reads issue at most NUM_BANKS / T_RC per cycle, 362 Gb/s of reads at
       a 48-cycle row cycle. A write added T_RC to a busy timer, so timers
       grew without bound and reads stopped.
     - high
     - Timers take the larger of what remains and T_RC. T_RC is the
       controller's bank occupancy per access, 4 to 63 cycles, default 16.
       The specification derives the bound and the target up to T_RC =
       NUM_BANKS / 2, and the integration notes state that a full row cycle
       can't be hidden.
     - test=workload at default timing with refresh on and reads at least
       45% of commands. test=trc63 runs at T_RC = 63 and then at T_RC =
       NUM_BANKS, and prints the read rate there.
   * - DR-4
     - Appending behind a tail rewrote the tail's next pointer, two writes on
       the retry macro's one write port. A backlog grew under an all-bank
       refresh, and a refill that read the entry being relinked lost the new
       read.
     - medium
     - Each list keeps a reserved free entry at its tail, and an append is
       one write. The heads own no SRAM entry, which pays for the reserved
       entries. A refill of an entry written in the same cycle takes the
       write data.
     - test=refresh_all, back-to-back deferrals into one bank during an
       all-bank refresh. The pipeline model checks the append and the
       bypass.
   * - DR-5
     - The bank field was log2(NUM_BANKS) bits wide. At 64 the controller got
       banks that don't exist, and at 16 half the banks were never used.
     - high
     - The map always uses the channel's 32 banks. NUM_BANKS sets only the
       tracking, per bank at 32 and per bank pair at 16.
     - The reference model computes addresses without NUM_BANKS. The bench
       runs at NUM_BANKS = 32 in sign-off, and ``make bench16`` runs it at
       NUM_BANKS = 16 outside sign-off.
   * - DR-6
     - A core reset alone reloaded a full egress credit count while the
       receiver still held 8 cells, so 8 more cells overran it. A controller
       that left reset late lost the first command.
     - high
     - Every credit count starts at zero after a core reset, and the
       partners, which share core_rst_n, grant their buffers again.
     - test=core_reset, with a full egress receiver, commands outstanding and
       traffic in the first cycle after the reset.
   * - DR-7
     - After a fab reset alone the view showed ENABLE at 0 while the core ran
       enabled, so a seed write was taken and moved every stored cell. After
       a core reset alone the core ran on defaults while the view showed the
       programmed values. A counter read that started as the core entered
       reset waited for the whole reset.
     - high
     - The core holds the live configuration and reloads it after a core
       reset. The register file reloads its view after a fab reset. The core
       decides seed writes. A wait that needs the core ends with ERROR when
       the core enters reset.
     - test=fab_reset (a seed write gets ERROR and the data stays intact).
       test=core_reset (traffic on the programmed values, a counter read
       across the start of the reset, and one that waits on the core when
       the reset starts, see RV-6).
   * - DR-8
     - 3.5 mW on a retry macro is 12.5 W/mm2, and sign-off adds it to the
       placeholder Liberty's own power. One or two stock M5 straps over the
       macro drop 28 to 33 mV against a limit of 21 mV.
     - medium
     - A grid of M5 straps at 1 um or less per net over each retry macro, M8
       straps across both, and macro clocks gated by their enables.
     - Sign-off ir on the routed layout: 1.37% (9.6 mV) against 3%, with
       the bumps of the chip as feed points (runs/signoff_1.rst). The
       placement estimate read 2.10% on VSS at the same macro power.
   * - DR-9
     - Every M5 to M8 crossing puts via metal on M6 and M7. With a stripe
       pattern chosen apart from the grid, stacks land on reserved tracks and
       the rules report fails.
     - medium
     - The stripe pattern and the strap pitches are chosen together, and the
       stacks are counted in the M6 and M7 budget.
     - The rules report on the routed database reads 0 stripe violations
       among 122,900 M6 and M7 shapes. make rules-report-bad shifts the
       grid's stacks 2.048 um onto the stripes and reads 4,164.
   * - DR-10
     - Padding (about 580 um2) was counted in the area that sized the core,
       but sign-off's utilisation_pct leaves padding out, and the core read
       about 54.7%.
     - medium
     - The core is sized from unpadded cells, taps and macros at 56%, and the
       padded density is checked separately.
     - The CI floorplan check and sign-off's utilisation_pct: 56.19% after
       placement (runs/place_2.rst). The clock tree and 8,000 hold buffers
       raise it to 58.7% on the routed layout.

The budget review also checked four budgets that fit without a change. The
four macro columns with a 10 um north band leave room in the south band for
the retry macros. The north pins fit when they alternate between M3 and M5.
Every port budget leaves its internal share after the SRAMs' derated 240 ps
clock-to-out and 55 ps setup. The one-cycle issue decision is about 20 gate
levels in 915 ps.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With 14-bit sequence numbers, cell s and cell s + 16384 of a queue
       share an index. A read of s is deferred during a refresh, the next
       cell with the same index is written, and the write issues first, so
       the read returns the new cell.
     - high
     - An index may be written again only after its earlier read's data has
       left on the egress port. The rule is in interface.rst and the bench
       checks its own stimulus against it.
     - test=wrap, a queue that wraps 16,384 cells during refresh.
   * - SR-2
     - A write waiting in a skid in front of the hash had no pending-write
       count yet. With credits at zero and writes backed up, a read of the
       same cell found no pending write and issued before it.
     - high
     - The write queue sits after the hash, and every taken write raises its
       count at edge 2 even when issue is stalled.
     - test=credits, a read one cycle after its write with older writes
       ahead and the command credits at zero.
   * - SR-3
     - Credits beyond CTL_CREDITS were dropped, and the core's copy of it
       reloads tens of cycles after a core reset. A controller that granted
       all its buffers at once lost some of them for good, and with a reset
       value of 0 no command would issue.
     - high
     - The counts saturate at a fixed maximum of 63. CTL_CREDITS and
       EGR_CREDITS only report excess pulses once the configuration is
       loaded. Partners send no credit earlier than 4 core cycles after
       core_rst_n rises.
     - test=core_reset, partners that grant every buffer at once after the
       reset. test=trc63, a controller with 48 buffers against CTL_CREDITS
       of 32. test=registers, pulses beyond the registers and beyond 63.
   * - SR-4
     - At T_RC = 63 with one write per cycle of consecutive cells, every bank
       is written again before its timer runs out, so no read is ever
       eligible and all ports stop while writes continue.
     - high
     - A starvation guard holds ing_ready low once a deferred read has waited
       128 cycles without any read issuing, until a read issues.
     - test=trc63, continuous writes and reads at T_RC = 63. It asserts a
       read at least every 320 + T_RC + 16 cycles and that the guard acted.
   * - SR-5
     - With both resets overlapping, the register file waited to reload from
       the core and the core waited to load from the register file, so AHB
       hung and no ready ever rose.
     - high
     - Each copy carries a valid flag. When the core is in reset or its copy
       is invalid, the register file starts from its reset values at once,
       and the core then loads from it.
     - test=overlap_reset, in both orders.

Layout review
=============

The routed database of sign-off 2 and the hand-off views were reviewed
against the sign-off reports and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - A buffer that placement's repair inserted drove three window macros
       over a detoured 57.7 fF net to 322.7 ps against the 320 ps limit at
       SS. Global-route repair took each pin to exactly its limit on an
       estimate that reads up to 49% low, and the ECO did not look at slew.
     - high
     - Global-route repair keeps a 15% slew margin (the 95th percentile of
       the estimate's error), the ECO repairs with 12% (the largest error of
       the flow's extraction) on its own extraction, and it routes the nets
       of any marker left anew.
     - ``make extraction-compare`` (runs/route_8.rst). Sign-off 3:
       electrical passes, worst slew 268 ps at SS.
   * - RV-2
     - 7,370 of the 43,275 placed cells of route_7 were hold buffers, with
       FF hold slack of +9.5 ps.
     - medium
     - Hold repair may use the library's hold cells. An earlier SRAM clock
       was tried and not taken, because the SRAM inputs hold 3% of the hold
       buffers and the move cost 55 ps of setup elsewhere.
     - runs/hold_buffers.rst, runs/route_8.rst, runs/route_9.rst: 5,967
       hold buffers and 382 um2 on route_9, against 7,370 and 610 um2.
   * - RV-3
     - The abstract was written with every layer bloated, so a chip router
       would see no feedthrough track over the block, against the
       integration notes.
     - high
     - The abstract blocks M1 to M5 and M8 over the die, M6 and M7 only
       between the reserved bands, and has the supplies as pins on the M9
       straps.
     - ``make check-lef`` in ``make views``, and ``make check-lef-bad``
       fails on the bloated abstract.
   * - RV-4
     - The hand-off constraints sourced the sign-off command's SDC library for
       their port budgets, which a chip team's timer cannot read.
     - medium
     - The hand-off constraints of each mode name a reference register of
       the routed tree for every port delay, with no source line.
     - The read-back in ``make views`` matches every port and gives slacks
       within 2.1 ps of the project's constraints. ``make
       sdc-readback-bad`` fails on a dropped input delay.
   * - RV-5
     - The SRAM views set no transition limit on their inputs, and the
       timer does not apply their library's default of 227 ps, where their
       setup and hold tables end. On route_8, 973 of the 2,412 SRAM inputs
       were slower than 227 ps at SS, the worst 434 ps, on the return data
       that fans out to the window columns.
     - medium
     - Every repair stage reads run-time copies of the SRAM views with the
       227 ps limit on each input (the constraints can't set a limit on a
       pin). The ECO holds them to its 12% margin too.
     - runs/route_9.rst: the worst SRAM input at 120 ps on the flow's
       extraction, at a cost of 24 ps of setup and about 1,900 cells.

Release review
==============

Release 1.0 (route_9, the bench and the hand-off views) was checked again
against the requirements, the review table and the sign-off reports. Each
finding below is covered in release 1.0.1, with the RTL and the layout
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-6
     - A counter read that waits on the core when core_rst_n falls must end
       with ERROR (DR-7), but no run reached the counter crossing's abort of
       such a read (``rtl/voq_cnt_sync.sv`` line 107). test=core_reset
       lowered core_rst_n before its read reached the crossing, so the read
       ended without waiting on the core. A mutant that holds the core's
       armed status high, with which such a read never ends, survived the
       default draw, and the error table gave no bound.
     - medium
     - test=core_reset also lowers core_rst_n in mid-traffic while a counter
       read waits on the core, and expects ERROR by the 8th fab_clk edge
       after the fall, the bound that the error table now gives. It then
       reads a counter in the core's first cycle after the reset.
     - test=core_reset: ERROR 6 edges after the fall, and the abort branch is
       reached (runs/mutants_seeds.rst). The default draw catches 20 of 20
       control mutants. ``make bench-bad-reset-bound`` fails on a bound of
       5.
   * - RV-7
     - The README showed the routed picture of route_9 at 360 pixels, where
       the M6 and M7 wires hide the macro columns, the retry macros, the
       units' placement, the pin edges and the reserved stripes.
     - low
     - The README shows a floorplan picture of route_9 drawn by
       ``make picture``: the macros with their names, the standard cells
       coloured by top-level unit, the pins by port prefix and the reserved
       M6 bands. The routed picture stays in the record of route_9.
     - runs/route_9.rst, "Floorplan picture": 661 of 44,078 cells (the
       clock tree) left without a unit.
   * - RV-8
     - The requirements' hand-off lists the rules report with the GDS, LEF,
       netlist and SDC, and ``make views`` did not write it.
     - low
     - ``make views`` writes the rules report of the final database into
       ``build/views/voq_slice_rules.rpt`` and fails when it does not pass.
       The README and the integration notes list it.
     - ``make views`` on route_9: 0 padding, 0 stripe and 0 clock-layer
       violations.
   * - RV-9
     - Sign-off counts 11,468 of 47,982 timed endpoints under a timing
       exception, and nothing said which paths those are or whether any lies
       inside core_clk. The figure adds each exception over both modes, so
       every bound counts twice (maximum delay and hold false path). The
       distinct endpoints are 216 of 23,991 in func and 5,518 of 23,991 in
       shift. In func three pairs reach paths that core_clk launches and
       captures, all at ports: scan_in[15:0] to the first scan input of each
       core chain, the last flop of each core chain to scan_out[15:0], and
       core_rst_n to its synchronizer.
     - low
     - None to the constraints. The timer holds SE at 0 on the 16 scan
       inputs by the case analysis on scan_en, scan_out is undefined in func
       (voq_slice ports and registers, "Scan"), and core_rst_n enters its two-flop
       synchronizer, which sign-off's crossings check holds. The
       specification lists every exception with its reason and reach.
     - ``make exceptions`` on route_9 against signoff_5: 216 and 5,518
       endpoints, with sums equal to sign-off's 11,468 and 47,982. ``make
       exceptions-bad`` fails on an unclassified command, a -rise_from bound
       and an exception whose pins match nothing.

Release 1.1 review
==================

Sign-off runs each bench test on one seed. The bench of release 1.1 was run
on seeds 1 to 16 of every test at 0.943 ns and at 0.833 ns, the period of the
faster grade planned next, and 16 of 384 runs failed in three tests. Each
of the three was traced in the waveform to its cause, and all three causes
lie in the bench, not in the RTL, which stays at commit 651bc77. The release
1.1 files were checked again at the same time (RV-13, RV-14), and the mutant
runs on the corrected bench found RV-15. runs/regress_1.rst gives the traces
and the pass tables before and after.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-10
     - test=window_full failed on 15 of 32 seeds at each period with "port
       N window holds only K cells at the edge test", K from 32 to 59
       against the bench's 60 (seed 3 at 0.943 ns: port 3 holds 52). The
       window's ready rule behaves as Flow control states. The stimulus let
       the port's receiver take a cell on 4% of cycles whatever the window
       held, while credit gaps slowed the reads that refill it, so some
       rounds never filled the window in their 1,200 cycles (seed 3, port 3:
       53 cells at most) and filled ones could be below 60 at the check
       (seed 6, port 0: 63 at most, 59 at the check). Those seeds did not
       test the port at the edge of its window.
     - low
     - The bench fault is fixed; the bar of 60 stays. Each round first fills
       the window with the receiver stopped and every command credit
       granted, and fails with its own message if 60 cells take more than
       1,000 cycles. Then the receiver takes a cell only while the window
       holds 62 or more and no credit of the port is held or on its way, so
       the slice frees one slot at a time from the edge while the credit
       gaps hold the refilling requests. A round that frees no slot fails.
     - ``make regress``: 32 of 32 at both periods, fills of 0 to 342
       cycles, 12 to 41 slots freed at the edge per round.
       ``make bench-bad-window-fill`` fails on a bound of 20 cycles.
   * - RV-11
     - test=core_reset seed 14 (and 18) at 0.943 ns: "read to tracked bank
       30 at 5115 inside the refresh window sampled at 5086". core_rst_n
       rose at 4799.3 ns, and the bench's controller model drove a refresh
       window that the slice sampled at the second core_clk edge after it,
       while the reset synchronizer still held the core in reset. The slice
       ignores a window there, and the bench counted it.
     - low
     - The controller model drives a refresh window from the slice's first
       cycle after the reset, the fourth core_clk edge after core_rst_n
       rises. voq_slice ports and registers, Resets, now says that credit
       pulses, returns and refresh windows are ignored up to the edge at
       which the core's reset ends.
     - ``make regress``: test=core_reset 32 of 32 at both periods.
   * - RV-12
     - test=overlap_reset seed 10 (and 25) at 0.943 ns and seed 2 at
       0.833 ns: "read of qid 62 seq 1754 to a free bank taken at 4309 was
       not sent within 6 cycles". A core reset during the register file's
       reload lost both copies of the configuration, so the core ran on the
       reset values (T_RFC 200 cycles) until it loaded again. The bench kept
       the written T_RFC of 90 cycles for the refresh window sampled at cycle
       4119, judged bank 18 free 90 cycles later, and gave the read a
       deadline that the slice, which keeps the bank busy for 200 cycles,
       rightly missed.
     - low
     - The bench allows the reset values of T_RC and T_RFC, as well as the
       written ones, until the core has loaded its configuration after a core
       reset. voq_slice ports and registers, Core reset alone, now says that
       the core runs on the reset values until the load ends, so a refresh
       window keeps its banks busy for 200 cycles.
     - ``make regress``: test=overlap_reset 32 of 32 at both periods.
   * - RV-13
     - eco/vt.tcl, eco/unbuffer.tcl and eco/hold.tcl opened with paragraphs
       that summarize their steps, where a source file of the project opens
       with a title alone.
     - low
     - The scripts open with their titles, and the reasons for the order of
       the threshold swaps are in the specification, Recovery ECO.
       ``make recovery`` rebuilt the ECO's DEF byte for byte.
     - runs/regress_1.rst, the DEF's sha256 before and after.
   * - RV-14
     - The README's Status section gave release 1.1 and then said that the
       design was released as 1.0.1.
     - low
     - Status leads with the newest release and its database, and then says
       which configuration signs off which database.
     - README, Status.
   * - RV-15
     - With the corrected bench, mutant 25 of the mutant check's draw 2,
       ``u_cfg_sync.settle_long`` stuck at 1, survived. A setting write that
       directly follows another then takes 10 wait states instead of 8, and
       nothing bounded that closer than 16. The earlier bench had caught it
       only through the refresh check that RV-11 corrects.
     - low
     - voq_slice ports and registers, Timing, gives the wait states of a
       setting write edge by edge: 8 with two-edge synchronizers, at most 10.
       test=registers pipelines four setting writes and expects 8 for each,
       since the simulation's synchronizers take two edges.
     - test=registers; the mutant copy fails with 10 wait states at both
       periods (runs/regress_1.rst). ``make bench-bad-write-waits`` fails on
       an expectation of 7.

Release 1.1.1 review
====================

The review of release 1.1.1 found two faults in the documents, both fixed in
release 1.2. The 1.2 GHz grade changes no RTL, so no pipeline change needed
a design review.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-16
     - The README's targets table gave route_9's figures, and recovery_4's
       only where they differed, further down. A chip team reads the table
       for the database that it integrates.
     - low
     - The targets table has a column of measured figures for each database
       to integrate, recovery_4 at 1.06 GHz and the grade at 1.2 GHz, each
       figure with its run. route_9's figures are in its release section,
       Release 1.0.1.
     - README, Targets and results.
   * - RV-17
     - Tags made in a checkout are not kept when the repository is handed
       on, and the README named releases by their tags.
     - low
     - The README and each release record name the release commit; a tag is
       never the only name of a release.
     - README, Status and release sections; runs/release_1_2.rst.

Release 1.2 review
==================

The review of release 1.2 found two faults in the repository's layout for
its users, both fixed in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-18
     - The README was 723 lines, most of them release sections, so a chip
       team had to read history to find the targets and the status.
     - low
     - The README keeps the design, the picture, the targets with a column
       for each database to integrate, the status, what is open, how to
       build and test, the views and the tools. The release sections moved
       to doc/release_notes.rst.
     - README; doc/release_notes.rst.
   * - RV-19
     - CI took 2,361 s beside the release run and about 1,540 s alone,
       against an aim of 20 minutes, because make ci ran its steps one
       after another on a 15-core machine.
     - low
     - make ci runs seven independent chains side by side with pinned
       thread counts (scripts/ci_chains.sh), prints each step's and chain's
       time, and keeps every check.
     - CI runs recorded in runs/release_1_3.rst.

Functional ECO 1 review
=======================

Functional ECO 1 changes the issue stage's guard and the configuration
crossing, so it was reviewed as an architecture change, against the
specification's section Functional ECO 1 and the RTL patch, by working
concrete cases through both. Four faults were found and fixed. The cases
that held are listed too, with what covers them.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Case
     - Severity
     - Fix or finding
     - Covered by
   * - E1-1
     - The ECO's bench was still the locked bench, whose registers test
       expects ERROR at 0x48. On the patched RTL the write is taken and the
       run fails.
     - medium
     - The patched bench (eco/eco1/tb.patch) probes unmapped offsets from
       0x4C and tests 0x48 as a setting.
     - make eco1-bench, test registers.
   * - E1-2
     - The Errors table said that the core refuses T_RC below 4, and the new
       row said that the register file refuses a limit of 0. Both are
       refused by the register file.
     - low
     - Both rows say the register file.
     - Patched registers test.
   * - E1-3
     - A write of 0x200 sets bits 8:0 to 0 and is refused, but the table
       named only 0.
     - low
     - The tables say that a value whose bits 8:0 are 0 is refused.
     - Patched registers test (write of 0x200).
   * - E1-4
     - The specification pointed to a derivation of the bound that it did
       not hold, and its issue rule still named 320 alone.
     - low
     - The ECO's section gives the derivation, and the issue rule names the
       setting of the ECO databases.
     - Patched bench, bound at limits 1, 40 and 511.
   * - E1-5
     - A limit lowered below the running count (326 counted at 511, then 50
       written, T_RC = 63, 833 ps).
     - sound
     - The guard closed in the first cycle after the core took 50, and a
       read followed 30 cycles later, within T_RC + 16. The release's
       compare at equality would have left the guard open.
     - Patched bench, write below the running count.
   * - E1-6
     - Limits of 0, 1 and 511.
     - sound
     - 0 never reaches the core's copy. At 1 the guard never holds on a
       leftover count, because the retry count reaches 0 at the edge at
       which the read clears the counter. At 511 the counter stops without
       wrapping.
     - Patched bench, registers and bound phases.
   * - E1-7
     - A write during a core reset, during the configuration load, and one
       ended by a core reset.
     - sound
     - ERROR without wait states in reset. Behind the load the write waits
       and is taken. A write ended by a core reset restores the view from
       the backup, and the core reloads it.
     - Patched bench, core_reset.
   * - E1-8
     - Each reset alone and overlapping, and a fab reset during a write of
       0x48.
     - sound
     - The copy returns to 320 and reloads from the view after a core reset.
       The view reloads from the core's copy after a fab reset, and holds the
       old or the new value as documented.
     - Patched bench, core_reset, fab_reset, overlap_reset.
   * - E1-9
     - Offset 0x48 shares index bits 2:0 with HASH_SEED0.
     - sound
     - The write index of 0x48 is STATUS's, which takes no write, so seeds,
       the seed rule and the other settings are untouched. 0x4C, 0x50,
       misaligned and wrong-size accesses get ERROR.
     - Patched bench, registers.
   * - E1-10
     - The reset value against the release.
     - sound
     - At a fixed limit the count never passes it, so the compare at or
       above acts as the release's compare at equality. The workload and
       latency figures repeat.
     - Patched bench, workload and latency.
   * - E1-11
     - The crossing and the timing of the compare at 833 ps.
     - sound
     - The new bits move inside the view, copy and reply registers behind
       their clock gates and handshake. The compare is about four levels
       between registers.
     - Sign-off crossings and slack on both ECO databases.

Release 1.4 plan review
=======================

The plan of release 1.4 adds spare cells to both ECO 1 databases and then
makes functional ECO 2 on them with metal alone. It was reviewed before the
work against the requirements, the interface and ECO 1's scripts and records.
Each finding below changed the plan, and the specification states the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-20
     - runs/release_1_3.rst named the folder of the clone in which the
       release run ran. That path holds on one machine only, and a record
       names what it ran by its commit.
     - low
     - The record names the release commit 9139c37 and the commit of the CI
       clone, 6d3df93, and no local path (commit 1646de3).
     - runs/release_1_3.rst, which names no local path.
   * - RV-21
     - The ECO stage timed its repair with the functional constraints alone.
       On ECO 1 of grade_3 the shift-mode setup fell from +81.5 ps to
       +9.5 ps on the path from ahb_hsel into u_ahb.error_q, and only
       sign-off's shift mode saw it (runs/eco1_1.rst).
     - medium
     - ``make spares`` and ``make eco2`` time the written database in func
       and shift at SS and FF (eco/time_modes.tcl, the timing rules of
       spares.mk and eco2.mk).
     - The four timing lines of spares_1, and its sign-off slack check on
       voq_slice-spares. The step reports and does not judge (E2-11).
       Sign-off voq_slice-1200-spares, voq_slice-eco2 and
       voq_slice-1200-eco2 (check slack).
   * - RV-23
     - A restart to 0 at the snapshot loses the sample that the snapshot
       edge compares. With the mark at 40 and the occupancy 40, 41 and 40 at
       the edges before, at and after the snapshot, both reads return 40
       and the 41 is never seen.
     - high
     - At the core_clk edge at which the core takes the snapshot, the mark
       loads the occupancy that this edge compares (specification,
       Functional ECO 2, Behaviour). No register is added.
     - ``make eco2-assert``, the assertion of tb/voq_mark_check.sv at the
       snapshot edge, and ``make eco2-assert-bad``, in which it fires on a
       restart to 0. test=latency moves a deferral across the snapshot edge
       one cycle a trial (61 trials in eco2_bench_1).
   * - RV-24
     - A plan over every end point with no scope lists the 17 scan_out
       ports, low in the RTL and a chain's last flop in the layout, and the
       7 u_retry.g_pool[0].available_pc bits. Mapping the cone of scan_out
       ties every chain's output low.
     - high
     - eco/metal/scope.py derives the scope from the patch: the units whose
       logic it changes and the readers of their new outputs. For ECO 2 it
       gives u_cnt_sync and u_counters alone.
     - The scan shift of all 17 chains on both ECO 2 databases in
       ``make signoff-eco2``, not run yet. Sign-off voq_slice-eco2 and
       voq_slice-1200-eco2 (check equiv).
   * - RV-25
     - ASAP7 pins are M1 bars reached by a V1 from M2. The spare stage
       routed only the tie nets, so an open spare output kept no access
       point. With every other net held, ECO 2 could not connect it without
       moving a held net.
     - high
     - The spare stage joins the open outputs of each group by probe nets
       that are routed with the ties, keeps a spare off a place whose pin
       the router can't reach, and records in the spare map whether each
       output was reached. ECO 2 takes only spares whose inputs are tied and
       whose output was reached.
     - The spare map's reachability column: 781 of 781 outputs reached on
       the spares_1 database, and 759 of 759 on the 1.2 GHz spare database
       built at commit ee9c169 (no record yet). The ECO 2 route at both
       grades in ``make eco2``, not run yet.
   * - RV-26
     - A spare flop of the flow's scan type outside the chains fails the
       floorplan check's rule that every scan flop is in a chain. Stitched
       into a chain, it gives the standing flop after it a new scan input,
       and frozen fails on a cell outside the except list.
     - high
     - The specification (Spare cells, Spare flop) keeps the scan flop
       outside the chains with its clock tied low. The floorplan check
       leaves out only a flop named spare\_ whose clock is still on its
       group's tie net.
     - The floorplan check and frozen passed on the 1.06 GHz spare database
       in spares_1. On the 1.2 GHz one, sign-off voq_slice-1200-spares
       (check frozen) and the floorplan check, not run yet.

Functional ECO 2 and spare cells review
=======================================

Functional ECO 2 changes the counters and the counter crossing, and the spare
cells change the base layers of both ECO 1 databases, so both were reviewed
as architecture changes. Each case was worked by hand through ECO 2's RTL
patch on top of ECO 1's, the specification's sections Spare cells and
Functional ECO 2, voq_slice ports and registers (Retry high-water mark,
Resets, Requests that meet), the integration notes (Release 1.4), the
patched bench and the scripts in eco/spares/ and eco/eco2/.

In the rows below, S is the snapshot edge, the core_clk edge that ends the
cycle in which the crossing's busy flop is high. A read deferred at decision
edge d raises the retry lists' occupancy register at d + 1 and its sample in
the counters at d + 2, and the mark compares that sample at d + 3.
test=NAME is a run of the patched bench, with the figures of eco2_bench_1
(commit 9fa11f1). spares_1 is the only record of a spare database so far.
The ECO 2 databases have no run record yet, so no sign-off check named for
them has run. E2-11 is a fault of the stage scripts, and E2-2, E2-7 and
E2-12 are faults of the documents. None of them is fixed yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Case
     - Severity
     - Fix or finding
     - Covered by
   * - E2-1
     - A read of RETRY_HIGH_WATER during a burst of deferrals, one decided
       at each edge from S - 5 to S + 1, with the occupancy at 40 and no
       retry.
     - sound
     - The samples compared at S - 2 to S + 4 are 41 to 47. At S the
       snapshot takes the mark of 42, which holds the deferrals of S - 5 and
       S - 4, and the mark loads 43, the sample of the deferral of S - 3.
       Read k returns 42 and read k + 1 at least 47, so each deferral raises
       exactly one read, as the interface's row for a deferral three edges
       before the snapshot says. A retry at S lowers the loaded sample
       instead, which is the restart itself.
     - test=latency (the RV-23 sweep). test=retry_full, three reads in one
       burst while 20 reads are deferred (18, 29 and 30, each pair explained
       by one snapshot edge). ``make eco2-assert``.
   * - E2-2
     - Two reads of RETRY_HIGH_WATER back to back.
     - low
     - Each read gets a snapshot of its own, because busy rises only while
       the acknowledge is low, and the crossing raises the second request
       only after the first acknowledge has fallen, several fab_clk cycles
       after S. The second read returns the peak from the first snapshot
       edge on, as Requests that meet says. The sentence of Retry high-water
       mark that two reads with no deferral or retry between them return the
       same value fails when the occupancy fell before the first read. With
       the mark at 40, retries that bring the occupancy to 10 before read k,
       and no deferral or retry after that, read k returns 40 and read k + 1
       returns 10. The sentence must say that such a second read returns
       the occupancy, and so does each further read until the next deferral
       or retry.
     - test=retry_full: two reads in one burst with 10 reads held deferred
       both read 10, and the second of two reads after a quiet interval
       must read 0. Both follow the corrected rule.
   * - E2-3
     - A read of RETRY_HIGH_WATER during which the core enters reset.
     - sound
     - The core's reset clears busy, the acknowledge, armed and the mark at
       one edge, and the snapshot register, which has no reset, keeps its
       value. A reset that takes effect before busy rises leaves no
       snapshot, and the read ends with ERROR when armed falls in the fab
       domain. If busy is high in the cycle that ends at the reset edge, the
       snapshot register still takes the mark, but the acknowledge never
       rises and the read ends with ERROR too. If the acknowledge was high
       and reaches the fab domain, the read ends with OKAY and the peak
       before the reset. In every case the mark starts again from 0, as the
       interface's table says.
     - test=core_reset: ERROR within 8 fab_clk edges of core_rst_n
       falling, and the next reads checked from the rise of core_rst_n.
   * - E2-4
     - A read that the core has answered, cut off by a fab reset alone.
     - sound
     - The snapshot edge has restarted the mark, and the fab reset drops the
       request and the read data, so the peak before that snapshot is never
       returned. The interface says so in the table of Retry high-water mark
       and under Fab reset alone, and the integration notes tell you to
       discard the first read after a fab reset. The crossing's fab side
       stays in its settle state until the acknowledge has been low for four
       fab_clk cycles, so the cut read's acknowledge is never taken as the
       answer to the next read, which would return the old snapshot without
       a restart. The fab reset also clears the index that the core takes
       into select, but the core takes it within four core_clk cycles
       (3.8 ns) of the request's rise, before the next fab_clk edge.
     - test=fab_reset: 20 trials, 14 answered and cut off, 2 not answered,
       4 completed before the reset. ``make eco2-bench-bad``, in which
       fab_reset fails on ECO 1's RTL.
   * - E2-5
     - The first access after each reset alone.
     - sound
     - After a core reset the fab domain sees the core out of reset two or
       three fab_clk edges after the core is, so a read in the core's first
       cycle after the reset gets ERROR without wait states while STATUS
       bit 1 still shows the reset. The occupancy, its sample and the
       deferral flag reset with the mark, so the first OKAY read returns the
       peak since the reset ended and no older sample. After a fab reset
       alone the first read waits in the settle state and then returns the
       peak from the last snapshot that the core took.
     - test=core_reset: ERROR, then OKAY with 2 after 7 wait states.
       test=fab_reset: OKAY with 10 after 12 wait states.
   * - E2-6
     - The wire that a spare can afford at 833 ps on the two grids
       (specification, Spare cells, Number and spacing).
     - sound
     - The table holds. 83 ps allow about 36 um of route each way on the
       24 um grid (48 ps for the spare and 36 ps added to the driving gate),
       and 18 um for each net on the 12 um grid with two spares in series
       (19 + 31 + 31 = 81 ps). The derivation puts each group in the middle
       of its bin, but place.tcl puts it at the mean place of the bin's
       cells and each spare within 12 um of that, at most 8.1 um away on the
       1.06 GHz spare database built at commit ee9c169 with spares_1's
       scripts. There the nearest reachable NAND2 spare lies within 7.8 um
       of 95% of the control and counter cells, 24.4 um at most
       (u_ahb.cmd_wdata[16]), and within 17.3 um of 95% of the other cells,
       61.3 um at most at the die's edge. The grids' distances are typical
       figures, and the ECO's own reach (E2-7) bounds what it uses.
     - ``make eco2`` at both grades, whose connect lines give the reach and
       each chosen spare's distance, not run yet.
   * - E2-7
     - How the ECO 2 stage derives its usable distance from the clock
       gates' slack (eco/metal/connect.tcl).
     - low
     - The end points are the enable pins of the mark's clock gates. A gate
       takes its clock from a leaf ahead of the registers that it clocks,
       so its enable has less time than a register input, and the slack
       read at the enable pin already holds that earlier clock and the
       gate's setup. The stage takes the worst of these slacks at SS, less
       a 20 ps margin and 25 ps for each level of the longest spare chain,
       at 1.0 ps for each um of new wire in and out, which matches the
       slope of the specification's table (45 ps for 48 um more) and errs
       towards less reach. The enable net feeds four clock gates spread
       over 26 um at 1.06 GHz and 35 um at 1.2 GHz, so the spare that drives
       the new enable drives that whole net. A spare beyond the linear reach
       is still used when every end point keeps the margin with the new
       nets' wire estimated. The specification says instead that an ECO
       uses no spare beyond its derived distance, and must say that the
       estimated timing decides.
     - ``make eco2`` at both grades, not run yet. Sign-off voq_slice-eco2
       and voq_slice-1200-eco2 (check slack).
   * - E2-8
     - A spare flop's clock and scan.
     - sound
     - The spare flop is an RVT SDFHx1, the chains' type, with CLK, D, SI
       and SE on its group's tie net, so it loads no clock leaf and shifts
       nothing. The floorplan check leaves out only a flop named spare\_
       whose clock is still on a spare_gNN_low net, so a spare flop that an
       ECO clocks counts again and must be in a chain. ECO 2 uses no flop,
       and spare_plan.py stops on a plan that adds a flop or a clock gate.
     - spares_1: the floorplan check, the scan shift of all 17 chains, and
       sign-off's frozen and crossings checks passed. Sign-off
       voq_slice-1200-spares (check frozen) and the same checks at 1.2 GHz,
       not run yet.
   * - E2-9
     - Padding, and the reserved M6 and M7 tracks around the spares.
     - sound
     - place.tcl takes the fill site beside a padded standing cell off the
       free runs, and places each spare with one free site on each side,
       which also pads the spare flop. The ties route on M2 to M4. ECO 2
       routes its changed nets on M2 to M7, and the spare databases' DEF
       keeps only 48 of every 64 M6 tracks and 9 of every 12 M7 tracks in
       its track grid, without the reserved ones, so the router can't use
       them.
     - The rules report on the spares_1 database. The rules report on both
       ECO 2 databases in ``make signoff-eco2``, not run yet.
   * - E2-10
     - No usable spare near enough for ECO 2.
     - sound
     - The stage stops with an error when the end points leave no slack for
       new wire, when no usable spare of a kind is left, when an end point
       keeps less setup slack than the 20 ps margin or any negative hold
       slack with the new nets' wire estimated, when a net stays unrouted,
       and after 8 routes with rule markers or on a marker at no used spare.
       Each error ends the layout tool with a failing status, which stage.sh
       turns into a FAILED line and a failing make. That status was seen
       working when the 1.2 GHz spare stage's route stopped and kept 29
       places free. The routed timing is not judged by the stage (E2-11).
     - ``make eco2`` at both grades, not run yet.
   * - E2-11
     - The timing step of ``make spares`` and ``make eco2`` after the route.
     - medium
     - eco/time_modes.tcl reports setup and hold of both modes at both
       corners and never fails. ``make GRADE=1200 spares`` at commit ee9c169
       (build/1200/spares, no record yet) read -16.5 ps of setup at SS in
       shift, on the 833 ps bound from ahb_hsel into u_ahb.error_q, and still
       wrote its timing stamp. Sign-off gave this path +9.5 ps on ECO 1 of
       grade_3 (eco1_grade_signoff_1), and whether the flow's extraction or
       the spares make the difference is not known. ECO 2's timing rule
       runs the same script, and connect.tcl judges only the changed end
       points, in func and on the placement estimate before the route. A
       path through a net that gains a spare input, such as the crossing's
       busy flop, which also enables the snapshot register's clock gate, is
       first judged by sign-off. The timing step must fail on negative setup
       or hold in either mode at either corner, or allow a stated and
       reasoned difference to sign-off's extraction.
     - Sign-off voq_slice-1200-spares (check slack), voq_slice-eco2 and
       voq_slice-1200-eco2 (check slack), none run yet.
   * - E2-12
     - The mark's registers behind their clock gates.
     - low
     - The specification (Functional ECO 2, Logic of the change) speaks of
       the mark's nine registers. In both spare databases the mark is 32
       flops, u_counters.counts[224] to [255], because synthesis kept bits
       31:9, which always load 0, behind four clock gates on one enable
       net. frozen_except.py lists every register behind each changed gate
       from the plan, so ECO 2's except list follows the database. The
       specification must give 32 registers behind four clock gates.
     - ``make eco2-except``. Sign-off voq_slice-eco2 and
       voq_slice-1200-eco2 (check frozen).
