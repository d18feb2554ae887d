==========================================
ECRU-VOQ buffer steering slice (voq_slice)
==========================================

The switch carries sixteen identical slices, one in front of each HBM channel
controller. A slice takes 512-bit cells from the ingress side and writes them
across the 32 banks of its channel's two pseudo-channels. It takes read
requests from the egress scheduler, defers the reads that meet a busy bank,
and returns the cells to four egress ports, each in the order of its requests.
The controller sees one command per core_clk cycle, sustained, which is 542.9
Gb/s at 943 ps against a target of 540 Gb/s.

The block is one flat level, voq_slice, on ASAP7, with 44,078 placed cells
(taps and fill not counted) and ten SRAM macros, as sign-off run signoff_4
measured on run route_9, and that is its planned size. The size was first
estimated at about 47,000 instances before synthesis. NUM_BANKS = 32 is the setting of the accepted range (16 to
64) nearest that estimate. At 16 the block is smaller still (24,805 cells
after synthesis against 29,259), and a value above 32 tracks nothing on this
channel, which has 32 banks. Nothing is padded to reach the estimate and no
function is cut to stay under it. The ports, registers and every rule that
you can see at the pins are given in interface.rst. This document describes
how the block is built and derives its sizes and margins.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - func
     - shift
     - Logic
   * - core_clk
     - 0.943 ns
     - 10 ns
     - datapath, credits, counters and all ten macros
   * - fab_clk
     - 4.0 ns
     - 10 ns
     - AHB-Lite slave and register file

The two clocks are asynchronous. Timing is signed off at SS (0.63 V, 100 C)
and FF with 5% OCV, 28 ps setup and 8 ps hold uncertainty on every clock.

There are two modes. In func, scan_en is 0. In shift, scan_en is 1 and both
clock pins carry the 100 MHz tester clock. No scan chain mixes the domains, so
no lockup latch is needed. Every clock gate is an ICG (ICGx1_ASAP7_75t_R)
whose test enable is scan_en.

core_rst_n and fab_rst_n are asynchronous at the pins. Each passes a two-flop
synchronizer of its own domain and is then used as a synchronous reset,
because the ASAP7 scan flops have no reset pin. The core holds the live
configuration, and the register file on fab_clk holds its programming view.
Each copy carries a valid flag, so that a reset of one domain, or of both in
either order, ends with a defined configuration and never in a wait on the
other side. voq_slice ports and registers gives the outcome of every case.

Only three things cross the clock domains:

- The configuration, by a request and acknowledge handshake whose data is
  held stable until the acknowledge, so that no side sees a value
  half-written. A register write carries one setting to the core. The
  register file itself refuses a T_RC below 4 and, from ECO 1 on, a
  READ_WAIT_LIMIT of 0. The core refuses a seed write that is not allowed,
  and in ECO 3 also any write that reaches it after a core reset before the
  load has filled its copy again. After a core reset the core loads the
  whole configuration this way, and after a fab reset the register file
  reloads its view from the core.
- Counter snapshots, from the core to the register file, by the same kind of
  handshake. The core copies the counter at the request. In ECO 3 the fab
  side refuses a read while the synchronized loaded bit is low, so that a
  read never returns a snapshot taken after a core reset that began after
  its address phase.
- STATUS bits (core in reset, configuration loaded, idle), through two-flop
  synchronizers. Each comes from one flop.

Every crossing is bounded by one core_clk period (0.943 ns) of maximum delay,
as the specification's limits require.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Job
   * - Ingress
     - voq_ingress
     - ing\_ port flops, write hash, write queue of 4 entries {bank, addr, data}
   * - Request port
     - voq_request
     - req\_ port flops, read hash, window slot allocation
   * - Hash
     - voq_hash
     - bank and address of a cell (two instances)
   * - Bank state
     - voq_bank_state
     - one busy timer and one pending-write count per tracked bank
   * - Issue
     - voq_issue
     - one-cycle conflict check and choice among retries, new reads and writes
   * - Retry queue
     - voq_retry
     - deferred reads linked per tracked bank, heads in flops, two SRAMs
   * - Controller port
     - voq_ctl_port
     - command and write data flops, command credits, return flops, tag check
   * - Reorder window
     - voq_window
     - one per egress port, 64 slots in two SRAMs, in-order release, egress credits
   * - Control
     - voq_ahb, voq_regs
     - AHB-Lite slave and registers on fab_clk
   * - Crossings
     - voq_cfg_sync, voq_cnt_sync
     - configuration into core_clk, counter snapshots into fab_clk
   * - Counters
     - voq_counters
     - event counters on core_clk
   * - Wrappers
     - voq_sram_64x256, voq_sram_128x64_2p, voq_clock_gate, voq_sync
     - SRAMs, ICG and synchronizers

The issue stage, with the bank state and the retry heads that it reads, is the
hardest unit and sets the clock. It is written and timed first.

The only parameter is NUM_BANKS, the number of tracked banks (32 or 16). The
channel always has 32 banks and the address map always uses them all. At 16,
one timer and one retry list cover a bank pair (bank[4:1]), which adds false
conflicts and nothing else. NUM_BANKS is chosen after the first synthesis to
bring the placed size nearest 47,000 instances plus the ten macros.

Placement of cells in the channel
=================================

A cell's index {qid, seq} is 24 bits. The address {qid, seq[13:5]} goes to the
controller unchanged, and the bank is seq[4:0] XOR a five-bit fold of the
address keyed by the two hash seeds (interface.rst gives the formula). The 32
cells of one queue that share seq[13:5] land in 32 different banks, and the
seeds give different queues different permutations. This is the interleaving
argument of the thesis "Implementation of a Continuous Storage System Based on
FPGA" (abstract and chapter 3, the ping-pong and interleaved storage schemes),
applied across banks so that the row cycle and refresh of one bank stay hidden
behind accesses to the others.

The seeds may change only while the core is disabled and empty, because new
seeds would move every stored cell. The core, not the register file, decides
this against its own ENABLE and idle state.

Pipeline
========

Edges are counted from the edge that takes a transfer at its port.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Read
     - Write
   * - 1
     - req\_ port flops
     - ing\_ port flops
   * - 2
     - hash, window slot allocated in request order
     - hash, entry written into the write queue, tracked bank's pending-write
       count raised
   * - 3
     - conflict check and issue decision
     - issue decision (oldest write only), pending-write count lowered
   * - 4
     - command on ctl_cmd\_
     - command on ctl_cmd\_, data on ctl_wdata

Because the write queue sits after the hash, a write raises its pending-write
count at edge 2 even when issue is stalled. A read taken on the same edge as a
write is ordered after it, because the write's count is visible at the read's
edge 3. The conflict check and issue decision take exactly one cycle against
all NUM_BANKS timers and are never split. An issued command writes its tracked
timer at the edge of its decision, and the next decision already sees the bank
busy.

Issue rules
-----------

One command issues per cycle, and only while the command credit count is above
zero.

1. A read, new or deferred, is eligible when its tracked timer is 0 and its
   tracked pending-write count is 0. A deferred read is eligible only as the
   head of its tracked list.
2. A new read whose tracked bank is busy, has a pending write, or has a
   non-empty retry list (head valid or refill in flight) is appended to that
   list. A new read that lacks only a credit, or loses the cycle to another
   command, waits at the issue stage and stalls edges 1 and 2 behind it. It
   is not deferred for that, but it is checked again in the next cycle and
   deferred then if its bank has become busy or has a pending write.
3. The read side offers an eligible retry head (round-robin over the tracked
   banks), else the eligible new read. When the read side and the oldest
   write both have a candidate they alternate, by a toggle that records the
   winner of every issue, also of an issue without contest. After a core
   reset it starts as if a write had won last, so the first contest goes to
   the read side.
4. An issued command makes its tracked bank busy for T_RC cycles from the
   edge of its decision, so the next read of that bank is decided T_RC edges
   later at the earliest. A refresh window makes the covered banks busy for
   T_RFC cycles from the edge at which it is applied, one edge after its port
   flop. A busy time never shortens one that is running (each timer takes the
   larger of what remains and the new value). A refresh and an issue to one
   tracked bank in one cycle both act, and the bank stays busy for the
   largest of the three times. Timers count down by one per cycle, and the
   value loaded is the one that gives these spacings (T_RC - 1 when the
   decision reads the stored timer).
5. A write is never deferred. Its pending-write count holds every read of its
   tracked bank until the write has issued, so a read never overtakes the
   write of its cell.
6. A read-starvation guard counts the cycles in which some deferred read exists
   and no read issues. At READ_WAIT_LIMIT = 320 it holds ing_ready low until a
   read issues, and the counter then clears. Writes already taken still drain.
   In the databases of functional ECO 1 the limit is the READ_WAIT_LIMIT
   setting (Functional ECO 1: read wait limit as a setting).

Rule 6 is needed because writes ignore the timers but restart them. At T_RC =
63 with one write per cycle of consecutive cells, every bank is written again
before its timer runs out, so no read would ever become eligible. Holding
ing_ready lets the taken writes drain and the timers expire.

READ_WAIT_LIMIT is 320 cycles, longer than the longest time that a refresh
window and a row cycle can hold a bank (255 + 63 cycles), so a refresh window
alone never trips the guard.

Because a new read joins a non-empty list, and a list issues from its head,
the reads of one tracked bank issue in request order. Reads of different
banks, and the returns, may come in any order. The windows restore the order
of each port.

Retry queue
-----------

Each pseudo-channel has one fakeregfile_128x64 (one read port and one write
port) for the deferred reads of its L tracked lists (L = NUM_BANKS / 2). An
entry is
{tag 8, addr 19, next 7} in the low 34 bits. The oldest deferred read of each
tracked list is held in flops (the head), where a freed bank can issue it at
once. The rest of the list is linked through the next field.

An empty list owns no SRAM entry. A read deferred into an empty list goes
into the head flops, takes no SRAM write, and reserves one free entry as the
list's tail. An append to a list that has a head writes the new read into the
reserved entry, with a newly reserved entry as its next pointer. An append is
therefore exactly one SRAM write, and no entry is ever rewritten. When a list
empties, its reserved entry returns to the free pool. At most one read reaches
the issue stage per cycle, which makes at most one append per cycle for the
single write port.

Each non-empty list holds its head in flops and one reserved entry in the
SRAM, so the heads pay for the reserved entries. A pseudo-channel therefore
holds 128 deferred reads however they are spread over its lists, and one
tracked bank can hold all 128. req_ready counts the free entries of each
pseudo-channel against every read that may still be appended.

A refill starts when the issued head has a linked entry behind it, or when a
read is appended to the same list at the same decision edge. The next entry is
then read into the head flops while the bank is busy, and the entry read is
freed at the end of that cycle. In the second case the append writes that same
entry in the same cycle, and the write lands in an entry that is then free,
which is harmless. The refill takes an SRAM read and a flop stage, and it is
complete before the bank's timer can expire when T_RC is at least 4, the floor
of T_RC. At most one head issues per cycle, and one read port suffices. Only a
refill that starts with an append in the same cycle reads the entry being
written. It takes the write data, because the macro returns the old contents
in that case.

Reorder windows
---------------

Each egress port has a window of 64 slots. A read takes the next free slot of
its port at edge 2, in request order, and the slot number is its tag. The slot
data lives in two fakeram7_64x256 macros (bits 255:0 and 511:256), written at
return and read at release through their single port. When a return write and
a release meet on one window in one cycle, the write goes first and the
release waits one cycle. A port releases its slots in allocation order once
the data is present and it holds an egress credit.

Because every read owns its slot before it issues, the controller's return
port is never stalled. A return whose tag is not outstanding is dropped and
counted.

Flow control
============

The controller's commands and the four egress ports are credited. Each credit
count starts at 0 after a core reset, and the partner grants its free buffers
with credit pulses. The counts saturate at a fixed hardware maximum of 63 and
do not depend on the registers. CTL_CREDITS and EGR_CREDITS hold the partners'
expected buffer counts and serve only to report excess pulses. Because the
bound is fixed, credits granted right after a reset, before the core has
loaded its configuration, are never lost.

req_ready[p] is high when port p has a free slot, and both pseudo-channels'
retry lists have room, for every request that can still be in flight. A full
retry list in one pseudo-channel stops every port, because any new read may
need it. ing_ready is high when the write queue has room, and the starvation
guard is off. Both are low while ENABLE is 0, while the core is in reset, and
until the core has loaded its configuration.

A cell index may be written again only after the data of its earlier read has
left on the egress port. Writes are never deferred, so a later write of the
same index could otherwise overtake a deferred read of the old cell.

Read rate and throughput
========================

A read issues only when its tracked bank is free, and each command holds its
tracked bank for T_RC cycles. Reads therefore issue at most NUM_BANKS / T_RC
per cycle. Writes do not wait for timers. They fill every cycle in which no
read is eligible, and the command rate stays at one per cycle as long as
writes are offered. Only the share of reads moves with T_RC.

The target is 540 Gb/s. One 512-bit command per cycle at 943 ps is 542.9
Gb/s, and the command port must be busy in at least 99.46% of the cycles of
the measuring window. The workload run offers writes and reads evenly, and it
fails if reads are under 45% of the commands.

The target holds up to T_RC = NUM_BANKS / 2. At one command per cycle spread
over the tracked banks, each tracked bank receives a command about once every
NUM_BANKS cycles. With T_RC at most half of that, every bank is free for at
least half of each such interval, and a deferred read finds its bank free
before the next command to it restarts the timer. The retry lists then drain
as fast as they fill, and reads keep their share. Between NUM_BANKS / 2 and
NUM_BANKS the free part shrinks and the retry lists fill. req_ready then falls
and the read share drops. Above NUM_BANKS a stream of writes can keep every
timer busy, and the starvation guard then trades write cycles for reads. This
argument is a bound on the average, not a proof. The workload run at the
default timing and the run at T_RC = 63 show where the block stands.

At NUM_BANKS = 32 the limit is T_RC = 16, the reset value, which sits at the
edge of the range. At NUM_BANKS = 16 the limit is T_RC = 8, and the reset
value of 16 lies well above it. The throughput target therefore applies at
T_RC up to NUM_BANKS / 2. The workload run uses the reset value at NUM_BANKS =
32 and programs T_RC = 8 at NUM_BANKS = 16.

A DRAM row cycle of 45 ns (48 cycles) cannot be hidden by 32 banks at one
access per cycle. T_RC is therefore the controller's bank occupancy per
64-byte access, which its open-row scheduling keeps short, and not the full
row cycle. The controller keeps the exact DRAM timing.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 32 20 16 32

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - u_window_N.u_data_lo, u_data_hi (N = 0 to 3)
     - fakeram7_64x256, 1RW
     - 33.25 x 46.8
     - window data, bits 255:0 and 511:256
   * - u_retry.u_list_pc0, u_list_pc1
     - fakeregfile_128x64, 1R1W
     - 8.36 x 33.6
     - deferred reads and links

The macros cover 12,449 um2 (window) and 562 um2 (retry), 13,011 um2 in all.
Neither ships a usable simulation model, and the project writes its own in
sim/ with the kit's pin names. Every macro clock is gated by its enable
through voq_clock_gate. The Liberty views are typical only. Their timing
carries a 10% derate at every corner, which gives a clock-to-out of 240 ps and
a setup of 55 ps, and every figure that rests on them is an estimate.

Timing budget
=============

Port budgets count from the mean clock arrival at the port registers. The
internal share is the period less the outside share and the 28 ps setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Port
     - Outside
     - Inside
     - Path inside
   * - ing\_ in, ing_ready out
     - 380 ps
     - 535 ps
     - input buffer to the port flop, flop to pin
   * - req\_ in, req_ready out
     - 380 ps
     - 535 ps
     - input buffer to the port flop, flop to pin
   * - egrN\_ out, egrN_credit in
     - 420 ps
     - 495 ps
     - egress flop to pin, pin to the credit flop
   * - ctl\_ out and in
     - 470 ps
     - 445 ps
     - command and write data flops to the south pins, pins to the return flops
   * - ahb\_ in and out
     - 2.0 ns
     - 1.97 ns
     - address and data flops, read multiplexer behind a registered address
   * - scan\_ (shift)
     - 3.0 ns
     - 6.97 ns
     - chain ends

Every port path is a single flop stage next to its pins, which leaves the
whole internal share for wire and buffers. The paths that set the clock
are inside:

- The issue decision, about 20 gate levels against NUM_BANKS timers, pending
  counts and retry heads, in 915 ps.
- SRAM reads (estimate). A window read or a retry refill has 240 ps of
  clock-to-out, which leaves 675 ps for the bypass multiplexer and the wire to
  the egress or head flops.
- The return fan-out from the return flops in the south band to all eight
  window macros, up to about 250 um of buffered wire along the south band and
  up a column, which has 860 ps after the 55 ps setup (estimate).

Flat timing across a hierarchy does not apply, because this block is
implemented flat as one level.

Timing exceptions
-----------------

The timing exceptions bound the paths that have no budget against a clock:
the scan pins in func, the functional pins in shift, the resets and the
crossings between the clocks. Every bound is a pair over the same points, a ``set_max_delay
-ignore_clock_latency`` of one core period for setup and a ``set_false_path
-hold``. There are no multicycle paths, minimum delays or clock groups. The
table gives the timed endpoints that each exception reaches on run route_9,
that is the endpoints where a path under it meets a setup or hold check, from
``make exceptions`` (build/exceptions/exceptions.rpt names every pin). The
line is the exception's line in its mode's constraints.

.. list-table::
   :header-rows: 1
   :widths: 8 7 33 40 12

   * - Mode
     - Line
     - Exception
     - Reason
     - Endpoints
   * - func
     - 92
     - ``set_max_delay 943 -from scan_in[*]``
     - scan pins have no budget in func, where scan_en holds the chains
     - 17
   * - func
     - 93
     - ``set_false_path -hold -from scan_in[*]``
     - as line 92
     - 17
   * - func
     - 94
     - ``set_max_delay 943 -to scan_out[*]``
     - as line 92
     - 17
   * - func
     - 95
     - ``set_false_path -hold -to scan_out[*]``
     - as line 92
     - 17
   * - func
     - 103
     - ``set_max_delay 943 -from`` both resets
     - asynchronous resets into their own two-flop synchronizers
     - 2
   * - func
     - 104
     - ``set_false_path -hold -from`` both resets
     - as line 103
     - 2
   * - func
     - 109
     - ``set_max_delay 943`` core_clk to fab_clk
     - asynchronous clocks, every crossing ends at a synchronizer or at data held by the handshake
     - 107
   * - func
     - 110
     - ``set_max_delay 943`` fab_clk to core_clk
     - as line 109
     - 73
   * - func
     - 111
     - ``set_false_path -hold`` core_clk to fab_clk
     - as line 109
     - 107
   * - func
     - 112
     - ``set_false_path -hold`` fab_clk to core_clk
     - as line 109
     - 73
   * - func
     - 36
     - ``set_case_analysis 0 scan_en``
     - holds scan shift off
     - not counted
   * - shift
     - 67
     - ``set_max_delay 943 -from`` functional inputs
     - the tester holds them still while it shifts, no budget in shift
     - 2,699
   * - shift
     - 68
     - ``set_false_path -hold -from`` functional inputs
     - as line 67
     - 0 (2,699 unchecked)
   * - shift
     - 69
     - ``set_max_delay 943 -to`` functional outputs
     - the tester ignores them while it shifts, no budget in shift
     - 2,637
   * - shift
     - 70
     - ``set_false_path -hold -to`` functional outputs
     - as line 69
     - 0 (2,637 unchecked)
   * - shift
     - 78
     - ``set_max_delay 943 -from`` both resets
     - as func line 103
     - 2
   * - shift
     - 79
     - ``set_false_path -hold -from`` both resets
     - as func line 103
     - 2
   * - shift
     - 83
     - ``set_max_delay 943`` core_clk to fab_clk
     - the functional crossings keep their func bound
     - 107
   * - shift
     - 84
     - ``set_max_delay 943`` fab_clk to core_clk
     - as line 83
     - 73
   * - shift
     - 85
     - ``set_false_path -hold`` core_clk to fab_clk
     - as line 83
     - 107
   * - shift
     - 86
     - ``set_false_path -hold`` fab_clk to core_clk
     - as line 83
     - 73
   * - shift
     - 36
     - ``set_case_analysis 1 scan_en``
     - holds scan shift on
     - not counted

In func 216 of the 23,991 timed endpoints (0.9%) have a path under some
exception, and in shift 5,518 of 23,991 (23.0%), because the bounds on the
functional pins reach all 2,699 endpoints behind the functional inputs and all
2,637 functional outputs. No endpoint is reached by two exceptions of one
check. The two hold false paths on the functional pins in
shift cut nothing: those pins have no port delays in shift, so their paths
meet no hold check with the false paths or without them (unchecked in the
table).

Sign-off gives 11,468 excepted endpoints of 47,982 timed ones for the same
layout (signoff_5). It adds each exception's endpoints over all exceptions and
both modes, and counts the unchecked ones too, so each endpoint above counts
once for its maximum delay and once for its hold false path, and 11,468 is
twice the 5,734 endpoints of the two modes. Its 47,982 is the two modes'
23,991 timed endpoints added.
``make exceptions`` checks both sums against sign-off's report.

No path from one core_clk register to another is under an exception in func.
Three pairs reach paths that core_clk launches and captures at a port, where
an input launches on the clock of its input delay and an output captures on
the clock of its output delay:

- Lines 92 and 93 reach the scan input of the first flop of each of the 16
  core_clk chains from scan_in[15:0]. The timer holds the scan enable of all
  16 flops at 0 from the case analysis on scan_en, so those inputs are
  deselected in func.
- Lines 94 and 95 reach scan_out[15:0] from the last flop of each core_clk
  chain. scan_out is undefined in func (voq_slice ports and registers,
  "Scan"), so the chip must not sample it.
- Lines 103 and 104 reach the first flop of the core reset synchronizer from
  core_rst_n, which is asynchronous at the pin. Sign-off's crossings check
  holds that input to its two-flop synchronizer.

Repair margins
--------------

Repair runs on estimates of the wires until the ECO, and sign-off judges its
own extraction. The margins below come from ``make extraction-compare`` on
route_7 against sign-off 2's parasitics at SS, over 166,242 pins.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Parasitics
     - Slew error, pins at half their limit or more (95th percentile, max)
     - Capacitance error, nets of 5 fF or more (95th percentile, max)
     - Margin taken
   * - Global-route estimate
     - 14.4%, 49.3%
     - 5.6%, 57.0%
     - slew 15% in global-route repair
   * - Flow's extraction
     - 0.1%, 12.2%
     - -0.3%, 12.5%
     - slew 12% in the ECO

A positive error means sign-off reads more than the flow. Global-route repair
keeps the 95th percentile. The ECO keeps the largest error of the flow's own
extraction, so every pin that it leaves below 88% of its limit is within the
limit at sign-off, and it repairs every pin above. No capacitance margin is
taken, because slew binds first. The smallest capacitance slack of route_7 is
20.2 fF, on a pin that loads 2.9 fF of its 23.0 fF limit. A 15% capacitance
margin at the clock tree stage cost 50 ps of setup at SS (runs/route_8.rst).

On route_9, where the SRAM inputs count against their views' 227 ps, the
flow's extraction read the three pins at 70% of their limit or more at least
4% above sign-off 4. Its largest error among pins at half their limit or
more was 19.7%, on a hold cell input at 68% of its limit (runs/route_9.rst).

Hold cells on long nets
~~~~~~~~~~~~~~~~~~~~~~~

The largest errors of the flow's extraction lie behind hold cells that drive
long nets, where the weakest output of the library meets the most wire. On
the 1.2 GHz grade's first database with RVT flops, an HB1xp67 port buffer
drove 87 um of M7 from a return data pin to its port register; the flow read
244 ps at its load and sign-off 338 ps, over the 320 ps limit (38% low; the
net's capacitance 28% low). Over the grade's pins at half their limit or
more the error was 10.2% at the 99th percentile (runs/grade_1.rst). The ECO
therefore holds a hold cell that drives a net of 40 um or more (half
perimeter of its pins) to 70% of the limit, 224 ps, which stays within
320 ps at the largest error seen. Over it, the cell becomes a BUFx2 that
hold repair may not touch, so that the hold delay moves to the loads, and
the search runs again on what hold repair sized (three times at most). The
stage fails if any such cell is left. route_9's worst was 208 ps, so the
rule changes nothing there.

Floorplan
=========

Core size
---------

The core is sized at 56% utilization as sign-off counts it (cells, taps and
macros over the core, padding not counted) on a 1.6:1 rectangle with its long
edges north and south. The estimate is 13,000 um2 of macros and about 6,500
um2 of cells, 19,500 um2 in all, which needs 34,800 um2 of core, about 236 by
147.5 um. Padding adds about 0.029 um2 per padded cell, about 580 um2 in all,
and the padded density is checked separately.

The first placements measured 4,586 um2 of synthesized cells, which the flow
sizes with their scan twins and a 7% allowance for placement repair. That
gives a core of 231.876 by 144.720 um (1.602:1) inside a die of 236.196 by
147.420 um, 34,820 um2, at 56.2% after placement (runs/place_2.rst). This
outline is fixed from the RTL freeze on.

RTL freeze
----------

The RTL is frozen at commit 651bc77. The first whole sign-off run on its
layout called for no RTL change (runs/signoff_1.rst). From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, named in
its commit, and line and branch coverage is part of CI.

Macro placement
---------------

The eight window macros stand in four columns, one per egress port, each under
its port's pins on the north edge, the low-half macro below the high-half one.
They face east (MY), so each column's pins open into a channel east of it that
holds the port's window logic and egress flops. The column of port 0 starts
east of the ingress and AHB logic. A band of about 10 um is left between the
macros and the north edge.

A column is 93.6 um tall. With the 10 um band this leaves a south band of
about 44 um. It holds the controller interface, the issue logic and the two
retry macros (33.6 um tall), which stand in the south centre facing each other
across the retry logic. The four columns take 133 um of the 236 um width,
which leaves about 103 um for the west logic and the four channels, about 20
um each.

The macros block M1 to M4 only, and the 512-bit buses cross them on M5 to
M7.

Pin plan
--------

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North
     - egr0\_ to egr3\_ (4 x 514), req\_ (31)
     - 2,087
     - M3 and M5, alternating
   * - South
     - ctl\_ (command 34, write data 512, credit 1, return 521, refresh 7)
     - 1,075
     - M3 and M5, alternating
   * - West
     - ing\_ (538), ahb\_ (82), clocks and resets (4), scan (35)
     - 659
     - M4
   * - East
     - none
     - 0
     - 

North and south pins need vertical layers, and ASAP7's are M3 (36 nm pitch)
and M5 (48 nm pitch). Along the 236 um north edge there are 6,555 M3 tracks
and 4,916 M5 tracks. Alternating puts 1,044 pins on M3 and 1,043 on M5. At two
tracks a pin (the pin and a free track beside it) that is 32% of the edge on
M3 and 42% on M5, so each layer stays under half. Each egress port's 514 pins
sit over its own column, about 53 um wide, where they need 18.5 um on M3 and
24.7 um on M5. The request pins sit between the columns of ports 1 and 2, and
that path runs down the centre to the issue logic.

On the south edge ctl_wdata lies on the west part, nearest the ingress, the
command pins in the middle over the issue logic, and ctl_rtn\_ under the
window columns. Alternating as on the north edge, the 1,075 pins use 16% of
the edge on M3 and 22% on M5.

The west edge is 147.5 um long and needs a horizontal layer. On M4 (48 nm
pitch, 3,073 tracks) its 659 pins at two tracks each take 43% of the edge. The
ingress pins take the lower 110 um at 47%, and the AHB, clock, reset and scan
pins the upper part.

Routing layers and track budget
-------------------------------

Signals route on M1 to M7, and M8 and M9 carry power only. 25% of the M6 and
M7 tracks are reserved, in a fixed stripe pattern across the block, for the
chip's feedthrough routing.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 34

   * - Layer
     - Pitch
     - Tracks
     - Reserved
     - Free
     - Main users
   * - M6 (horizontal)
     - 64 nm
     - 2,305
     - 576
     - 1,729
     - return bus along the south band, clock trunks
   * - M7 (vertical)
     - 64 nm
     - 3,687
     - 922
     - 2,765
     - column buses, clock trunks

The largest demand is in each window column, about 53 um wide. The return bus
goes up and the egress data comes down, 1,024 vertical wires. The column has
1,109 M5 tracks and 624 free M7 tracks (832 less the reserved quarter), 1,733
in all, and the buses take 59% of them before the power straps. Along the
south band the 512 return wires run east to all four columns. On M4 and M6,
half each, they take 12.3 um of M4 and 21.8 um of M6 (16.4 um of free tracks
with the reserved quarter around them) in the 44 um band.

M6 and M7 carry no power straps, only the via stacks from M5 to M8. A stack
blocks about two tracks of each layer at each crossing of an M5 and an M8
strap. Counting a blocked track as lost over its whole length, a strap pair
every 10 um costs about 2.5% of the tracks of each layer. The stripe pattern
and the strap pitches are chosen together, so that no stack lands on a
reserved track.

Clock
-----

Both clocks enter on the west edge, and their trees are built from there.
Every clock net above the leaf buffers routes on M6 and M7 only. The SRAM
clock pins hang on the register tree through their clock gates, not on a
separate macro tree. fab_clk serves only the control logic in the west.

Power grid
==========

M1 and M2 rails follow the rows. M5 straps cross the cells and the macros' M4
pins. M8 and M9 form the main mesh. M6 and M7 carry only the via stacks from
M5 to M8. Their tracks stay free for the clock trunks, the reserved quarter
and the buses.

The static IR limit is 3% per rail, 21 mV at 0.7 V. Sign-off adds 3.5 mW per
macro to what the placeholder Liberty gives, so the analysis is pessimistic
and the grid is designed for it. The ten macros draw 35 mW, 50 mA. The cells'
power is taken from the workload run.

The retry macros are the hot spot. 3.5 mW on 8.36 by 33.6 um is 12.5 W/mm2
before the placeholder's own clock power (1.345 pJ per edge on each of its two
clock pins), against about 2.2 W/mm2 for a window macro. Stock M5 straps over
the macro drop about 28 to 33 mV there, more than the limit. Each retry macro
therefore gets its own grid of M5 straps at 1 um or less per net, with M8
straps across both macros, and the macro clocks are gated by their enables.

The drop is shared between the layers of the grid as a planning budget:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Budget
   * - feed points to M9 and M8 mesh
     - 7 mV
   * - via stacks and M5 straps
     - 7 mV
   * - M2 and M1 rails to the cells
     - 7 mV

The IR check is fed at points that model the chip's bumps over the block,
not at every strap. The feed points lie on M9 at a regular pitch over the
whole block, VDD and VSS alternating, and the pitch is fixed with the grid.

Manufacturability rules
=======================

The product line's yield rules are applied by script from the installed kit at
build time. They only tighten.

- Clock nets above the leaf buffers route on M6 and M7 only.
- Every flop, clock gate and cell with five or more signal pins gets one site
  of padding on each side.
- 25% of the M6 and M7 tracks are reserved, in a fixed stripe pattern, for the
  chip's feedthrough routing.

A rules report on the routed database prints each violation and a count, and
must show zero. It judges the clock rule on every net of a clock tree, traced
from a clock port through buffers, inverters and clock gates, that connects to
no register, clock gate or SRAM clock pin directly. Every wire and via of such
a net lies on M6 or M7, except wires and vias below M6 that lie entirely
within 1.0 um of one of the net's pins. It judges padding on the actual gaps to
the row neighbours, and the stripes on every wire, via, fill and pin shape of
M6 and M7, reading the stripe pattern from the flow's own definition.

Scan
====

The block is full scan. Scan flops are swapped in after the floorplan, and
the chains are stitched by location after a first global placement. There are
16 chains on core_clk (scan_in[15:0]) and one on fab_clk (scan_in[16]), sized
for about 600 flops each, which gives a shift of 6 us per load at 100 MHz.
The chain lengths are balanced from the first flop count, and the fab_clk
chain takes every fab_clk flop. No chain mixes the domains or ends on the
first stage of a synchronizer. scan_en gets a buffer tree. scan_out stays low
in the RTL until the chains are stitched.

Verification
============

This specification and a reference model (tb/voq_ref_model.sv) come before
the RTL. The self-checking testbench tb/voq_slice_tb.sv is written from
interface.rst by an engineer other than the RTL's author, and checks every
cell that leaves against the model.

Because deferral, replay and in-order release are the block's main job, two
small Murphi models in model/ are checked before the issue, retry and window
RTL, at the smallest size at which requests collide (two banks, two ports,
two slots, a short list). One models the messages (request, deferral,
replay, return, release and credits), where a message that a state does not
expect is an error. The other models the issue pipeline cycle by cycle with
its tables and only the stalls and bypasses stated here. They check that
every taken request is released once and in order, that no return meets an
unexpected tag, that a read never overtakes the write of its cell, that a
write waits a bounded time, that an append is one SRAM write, and that nothing
deadlocks. Each counterexample becomes a bench run. ``make model`` runs both
outside CI, and models.rst gives their sizes, what each leaves out, and their
results. The rules that their writing settled are stated in this document
(toggle after reset, refill start, reserved entries).

The bench runs are listed with the review findings that they cover in
design_review.rst. The workload run offers writes and reads evenly, spreads
the reads over the four ports, keeps refresh on, prints the throughput over a
steady window and fails if reads are under 45% of the commands. It also gives
the activity for the power analysis.

Sign-off runs each bench test on one seed. ``make regress`` runs every test
on seeds 1 to 32 at the release's 0.943 ns and at 0.833 ns, the period of
the 1.2 GHz grade (Speed grade 1.2 GHz), eight runs at once. It prints the
passes per test and period and the first error of each run that did not
pass, and fails on a failure or on a run with no verdict: a time-out (300 s), a crash, or a log
whose last line is not BENCH PASS. CI runs seeds 1 to 8 at both periods.
``make regress-bad`` sees it fail on a copy of the RTL with one egress data
bit inverted, and report no verdict for runs cut short.

Short scripts of the project cover what sign-off does not: a scan shift
simulation through every chain, a four-state reset simulation in which no
control output is unknown after reset, the SLVT share (at most 25% of cells),
the floorplan and scan targets, and the rules report. Each is seen to fail
once on a bad input.

Known risks, measured
=====================

Four risks were named when the block was planned. This section gives the
measured answer to each on the routed layout of run route_9 (flow commit
0212501), with slack from that layout's whole sign-off run signoff_4. ``make
measure`` takes every figure again from the routed database and the sign-off
reports, and prints these tables. It times the layout at SS and at FF, each corner in a session of its
own, on sign-off's parasitics, and checks that its worst setup slack equals
sign-off's.

Return data to all eight window macros
--------------------------------------

The 512 return flops sit in the south band behind the ctl_rtn\_ pins. Each
return bit drives one data pin on each of four window macros, the low or high
half of every port, so the bus reaches all eight macros. A bit's tree is
counted from the return flop's output through every buffer and inverter to
its four macro pins. Its length is compared with the shortest rectilinear
spanning tree over the same pins, so 1.00 would be a route without a detour.

.. list-table::
   :header-rows: 1
   :widths: 50 32 18

   * - Figure
     - Measured
     - Run
   * - Return bits, macro pins reached
     - 512 bits, 2048 pins
     - route_9
   * - Routed length of a bit's tree, mean / longest
     - 287 / 378 um
     - route_9
   * - Routed length against the shortest spanning length
     - 1.22 (worst bit 1.70)
     - route_9
   * - Buffers and inverters, in all / most on one bit
     - 2911 / 10
     - route_9
   * - Layers of the trees (5% and more)
     - M3 8%, M4 12%, M5 22%, M6 42%, M7 12%
     - route_9
   * - Setup slack, return flop to macro, SS (estimate)
     - 176.7 ps, 7 cells
     - signoff_4
   * - Hold slack, return flop to macro, FF (estimate)
     - 19.8 ps
     - signoff_4
   * - Setup slack, ctl_rtn_data pin to return flop, SS
     - 164.9 ps
     - signoff_4
   * - Hold slack, ctl_rtn_data pin to return flop, FF
     - 22.7 ps
     - signoff_4

The trees run mostly on M5 and M6, over the macros, which block M1 to M4
only. They carry about six buffers or inverters a bit, because repair holds
every macro input to the 227 ps that the SRAM views allow. The slack into the
macros is an estimate, because it ends at a pin of the typical-only SRAM view
(see Memories).

The 512-bit buses across the edges
----------------------------------

Seven stages of 512-bit connections carry the data between the west, south and north
edges: ingress to the write queue, the write queue to the command data flops
and the ctl_wdata pins, the return pins to the return flops and on to the
macros, and the macros to the egress flops and the egrN_data pins. A
connection is one bit of one stage, traced from its starting flop, macro pin
or input through buffers, inverters and the write queue's multiplexer to its
ending flop, macro pin or output. Its routed length is compared with the
shortest rectilinear spanning tree over its pins. The queue stage is a few
microns of multiplexer, so its ratio is large on very short wires.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 16 12 16

   * - Connection
     - Bits
     - Routed mean / longest (um)
     - Against spanning length, all / worst
     - Buffers and inverters
     - Main layers
   * - ing_data pins to the write queue
     - 512
     - 21 / 50
     - 1.00 / 1.37
     - 1345
     - M4, M2
   * - write queue to the command data flops
     - 512
     - 12 / 75
     - 1.92 / 9.94
     - 512
     - M3, M2
   * - command data flops to the ctl_wdata pins
     - 512
     - 44 / 118
     - 1.01 / 1.81
     - 1248
     - M5, M3
   * - ctl_rtn_data pins to the return flops
     - 512
     - 22 / 79
     - 1.04 / 2.42
     - 1415
     - M3, M5
   * - return flops to the eight window macros
     - 512
     - 287 / 378
     - 1.22 / 1.70
     - 2911
     - M6, M5
   * - window macros to the egress flops
     - 2048
     - 82 / 151
     - 1.06 / 1.53
     - 0
     - M5, M7
   * - egress flops to the egrN_data pins
     - 2048
     - 13 / 83
     - 1.08 / 9.27
     - 4097
     - M3, M4

These buses fit at 56% utilization (56.6% placed and 58.5% routed on
route_9) with every padding rule applied and a quarter of the M6 and M7
tracks reserved. The rules report on route_9 shows 0 padding, stripe and
clock-layer violations. Global routing of route_9 ended with no overflow,
after 44,487 tracks of overflow in its first routes. Its demand was 22.25% of
all free resources, and its tightest area, at (100.3, 18.2) um in the south
band, needed 121% of what detailed routing can fill, with 3.2% of the die
above 100%. Detailed routing left 3 markers, which the ECO routed anew, and
signoff_4 judged no DRC marker in three draws of windows.

The table gives the track use per layer after detailed routing, as routed
wire length over the length of the free tracks in the region (the reserved
tracks of M6 and M7 are not counted). The south band lies below the window
macros, and a window column is the width of its two macros over the full
height above the band. The global route demand is the router's own count
over its free resources.

.. list-table::
   :header-rows: 1
   :widths: 8 12 11 15 15 15 20

   * - Layer
     - Direction
     - Free tracks
     - Global route demand
     - Routed, whole block
     - Routed, south band
     - Routed, over the window columns
   * - M2
     - horizontal
     - 3821
     - 8.46%
     - 4.8%
     - 7.8%
     - 0.9 to 1.3%
   * - M3
     - vertical
     - 6561
     - 23.80%
     - 11.5%
     - 15.7%
     - 2.5 to 2.8%
   * - M4
     - horizontal
     - 3071
     - 18.60%
     - 10.5%
     - 15.7%
     - 2.4 to 3.7%
   * - M5
     - vertical
     - 4921
     - 24.30%
     - 25.7%
     - 15.4%
     - 31.2 to 35.1%
   * - M6
     - horizontal
     - 1728
     - 32.12%
     - 25.9%
     - 13.8%
     - 24.9 to 53.1%
   * - M7
     - vertical
     - 2770
     - 23.46%
     - 10.3%
     - 4.4%
     - 9.1 to 15.9%

M6 carries the most wire, most of all over the window columns. No layer fills
its free tracks in any of these regions.

One-cycle conflict check against 32 timers
------------------------------------------

The bank state tests every timer and pending-write count one edge ahead, and
registers the result in eligible_ahead and blocked_ahead. The issue decision
then masks these flags with the banks issued at the last edge (issued_banks),
checks the new read, picks a retry head round-robin, and chooses between the
read side and the oldest write, all within one cycle against all 32 tracked
banks. The worst setup paths at SS are:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Path
     - Slack at SS
     - Logic levels
     - From
     - To
   * - timers to the eligible and blocked flags, a cycle ahead
     - 392.5 ps
     - 6
     - u_bank_state.g_bank[0].row_timer[5]
     - u_issue.blocked_ahead[0]
   * - issue decision, from the flags and issued banks
     - 91.8 ps
     - 18
     - u_bank_state.issued_banks[1]
     - u_window_0.alloc_slot[5]
   * - issue decision into the command registers
     - 179.5 ps
     - 15
     - u_bank_state.issued_banks[1]
     - u_issue.cmd_addr[12]
   * - worst core_clk path
     - 91.8 ps
     - 18
     - u_bank_state.issued_banks[1]
     - u_window_0.alloc_slot[5]

The issue decision is the worst path of core_clk and meets the 943 ps clock
at SS. It was not split.

Read latency of a free bank
---------------------------

The bench's latency run asserts that every read that it judges free reaches
the controller within 5 cycles, counted from the edge that takes the request
to the edge at which the controller samples the command. A monitor of the
ports, built around the same bench by ``make measure``, counts those cycles
for every read of that run (+test=latency +seed=2). A read to a free bank
takes 4 cycles, which 45 of its 73 reads took. Another 4 took 5 cycles, which
the bench allows for a read that loses one turn to a write. The bench's bound of 5 cycles held on all 37
reads that it judged free, and the run passed. Reads that met a busy bank
waited longer, as the issue rules intend.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Value
     - Measured by
   * - core_clk
     - 943 ps at SS with 5% OCV, 28 ps setup and 8 ps hold uncertainty
     - sign-off slack
   * - Port budgets
     - as in Timing budget
     - sign-off sdc and slack
   * - Throughput
     - at least 540 Gb/s, one command per cycle
     - bench figure throughput_gbps
   * - Read latency
     - at most 5 cycles to a free bank
     - bench assertion
   * - SLVT share
     - at most 25% of cells
     - own script
   * - Static IR drop
     - 3% per rail
     - sign-off ir
   * - Utilization and outline
     - 56% at the start, 1.6:1, fixed at RTL freeze
     - own script, then a die-area goal
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - sign-off routing
   * - Manufacturability
     - zero violations of the three rules
     - own rules report
   * - Size
     - 44,078 placed instances and 10 macros, measured at NUM_BANKS = 32
       (first estimated at about 47,000)
     - sign-off placed_cells

Targets of release 1.1
----------------------

Release 1.1 takes power and area back from the routed release database by an
ECO that changes cell thresholds and hold buffers only (Recovery ECO,
below). Its targets start from release 1.0.1's sign-off figures and
the power baseline of the same database, and each is derived below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Measured by
   * - Workload power at TT, with the SRAMs' fixed 35 mW
     - 55.08 mW
     - at most 54.67 mW
     - sign-off power_mw, a goal
   * - Standard-cell power at TT
     - 13.91 mW
     - at most 13.50 mW
     - sign-off power_mw less the macros' power, a goal
   * - Standard-cell leakage at SS, 0.63 V, 100 C
     - 0.362 mW
     - at most 0.200 mW
     - own power baseline
   * - Placed cells
     - 44,078
     - at most 41,000
     - sign-off placed_cells, a goal
   * - Standard-cell area
     - 6,458.0 um2
     - at most 6,300 um2
     - sign-off cell_area_um2, a goal
   * - Setup slack at SS, both modes
     - +91.8 ps
     - at least +20 ps
     - sign-off setup_slack_ns, a goal
   * - Hold slack at FF, both modes
     - +9.5 ps
     - at least 0
     - sign-off hold_slack_ns, a goal

- Power: the flops in RVT save 0.28 mW at TT in the baseline's what-if step,
  and the hold buffers that they free save at least 0.13 mW of the 0.11 to
  0.19 mW that the baseline estimates, so the total falls by 0.41 mW to
  54.67 mW and the standard cells' share to 13.50 mW.
- Leakage at SS: the flops leak 0.207 mW less in RVT, which leaves 0.155 mW,
  and 0.045 mW is kept for the cells that hold and slew repair may add back,
  so the bar is 0.200 mW.
- Placed cells: 3,208 hold buffers are not needed at a 5 ps margin on
  route_9's wires, and 130 of them are allowed back for the rejoined nets,
  so 3,078 go and 41,000 remain.
- Area: those 3,208 buffers hold 189.1 um2, of which 158 um2 must go,
  which leaves 6,300 um2.
- Setup: 20 ps are kept beyond the 28 ps setup uncertainty, because the SRAM
  views are typical only and every path through a macro is an estimate.
- Hold: sign-off's bar of 0 stands. The ECO keeps its own margin on the
  flow's extraction, derived in Hold margin of the ECO, below.

Every other target above holds for release 1.1 unchanged: ports and port
skew, slews (SRAM inputs within their views' 227 ps), capacitance, fanout,
IR drop, routing, DRC and LVS, the SLVT share, the rules report at zero and
at least 540 Gb/s on the netlist.

Recovery ECO
~~~~~~~~~~~~

The ECO starts from route_9's routed database as ``make final`` rebuilds it,
runs as make stages into a build folder of its own (``make recovery``), and
adds no logic. Macros, pins, rows, the grid and the outline stay where they
are. Its stages, in order:

1. Threshold swaps by slack, timed on the flow's extraction: every flop from
   LVT to RVT, with the flops at both ends of any path under the ECO's setup
   aim at SS (30 ps) taken back to LVT, then the SLVT clock gates to RVT one
   at a time, each kept only while setup stays at the aim and hold at FF
   above a floor that the hold stage can repair. The flops go first because
   they hold two thirds of the standard cells' leakage at SS, and because
   they launch later in RVT, which frees hold buffers for the next stage. A
   swap keeps the footprint and pins, so no wire moves. The clock buffers
   stay in LVT, because in RVT they moved the port registers' clock arrivals
   past the ports' skew limit.
2. Hold buffer removal: a hold buffer goes where every load that it serves
   would still meet the hold margin without it; its nets are joined.
3. Hold repair back to the margin: the joined nets are routed
   incrementally and extracted, slews are repaired to 88% of their limits
   (Repair margins, above), and a buffer is put back only at an endpoint
   that misses the margin. The new cells are legalized with every other cell
   locked, routed, and the layout is filled again.

The ECO's sign-off configuration holds it to route_9's ports, pins, outline,
placement and clock tree, and proves its netlist equal to the release's; the
removed hold buffers and the swapped clock gates are its only exceptions.

Hold margin of the ECO
~~~~~~~~~~~~~~~~~~~~~~

The ECO times hold with the flow's extraction, and sign-off with its own. On
route_9, endpoint by endpoint at FF, the flow read at most 7.9 ps more hold
slack than sign-off over the endpoints that are under 30 ps or served by hold
cells (a window SRAM write data input); scan hops differed by at most 3.9 ps
and port registers by 3.8 ps, and no endpoint met hold on the flow's
extraction while failing at sign-off. The ECO therefore keeps 8 ps of hold
slack at FF on its own extraction, so that every endpoint it passes meets 0
at sign-off. The 5 ps of the release's flow would have left the window SRAM
inputs up to 2.9 ps short.

Speed grade 1.2 GHz
===================

The 1.2 GHz grade (voq_slice-1200) is the same slice at a core_clk period of
833 ps at SS (0.63 V, 100 C), with the same 5% OCV, 28 ps setup and 8 ps
hold uncertainty, function, outline, pins and hand-off as the 1.06 GHz
slice. It is a second implementation from the same RTL, beside the released
databases, which do not change.

Clocks and bounds
-----------------

core_clk is 833 ps in func. fab_clk keeps 4.0 ns, and scan shift keeps the
100 MHz tester clock on both clock ports. Every bound of one core period, the
crossings, the resets and the ports that have no budget in a mode, becomes
833 ps in both modes (constraints/voq_slice_1200_func.sdc and
constraints/voq_slice_1200_shift.sdc). The grade's limits give 0.833 ns as
the largest delay of a crossing or an asynchronous input.

Port budgets of the grade
-------------------------

The blocks on the other side of each core_clk port run in the same grade, so
each outside share keeps its share of the period: the 1.06 GHz budget times
833/943, to the picosecond. The inside share is the period less the outside
share and the 28 ps setup uncertainty, as in Timing budget.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Port
     - Outside at 943 ps
     - Outside at 833 ps
     - Inside at 943 ps
     - Inside at 833 ps
   * - ing\_ in, ing_ready out
     - 380 ps
     - 336 ps
     - 535 ps
     - 469 ps
   * - req\_ in, req_ready out
     - 380 ps
     - 336 ps
     - 535 ps
     - 469 ps
   * - egrN\_ out, egrN_credit in
     - 420 ps
     - 371 ps
     - 495 ps
     - 434 ps
   * - ctl\_ out and in
     - 470 ps
     - 415 ps
     - 445 ps
     - 390 ps
   * - ahb\_ in and out (fab_clk)
     - 2.0 ns
     - 2.0 ns
     - 1.97 ns
     - 1.97 ns
   * - scan\_ (shift, tester clock)
     - 3.0 ns
     - 3.0 ns
     - 6.97 ns
     - 6.97 ns

Every port path is a single flop stage next to its pins, so the smallest
inside share, 390 ps on the controller port, is still several times a flop's
clock-to-output and a buffered wire across the south band.

Timing exceptions of the grade
------------------------------

The grade keeps every exception of the release, each at the grade's period
where it bounds a path by one core period, and adds none. The table gives
the timed endpoints that each reaches on run grade_3, from ``make GRADE=1200
exceptions`` (build/1200/exceptions/exceptions.rpt names every pin), with
the exception's line in the grade's constraints.

.. list-table::
   :header-rows: 1
   :widths: 8 7 33 40 12

   * - Mode
     - Line
     - Exception
     - Reason
     - Endpoints
   * - func
     - 95
     - ``set_max_delay 833 -from scan_in[*]``
     - scan pins have no budget in func, where scan_en holds the chains
     - 17
   * - func
     - 96
     - ``set_false_path -hold -from scan_in[*]``
     - as line 95
     - 17
   * - func
     - 97
     - ``set_max_delay 833 -to scan_out[*]``
     - as line 95
     - 17
   * - func
     - 98
     - ``set_false_path -hold -to scan_out[*]``
     - as line 95
     - 17
   * - func
     - 106
     - ``set_max_delay 833 -from`` both resets
     - asynchronous resets into their own two-flop synchronizers
     - 2
   * - func
     - 107
     - ``set_false_path -hold -from`` both resets
     - as line 106
     - 2
   * - func
     - 112
     - ``set_max_delay 833`` core_clk to fab_clk
     - asynchronous clocks, every crossing ends at a synchronizer or at data held by the handshake
     - 107
   * - func
     - 113
     - ``set_max_delay 833`` fab_clk to core_clk
     - as line 112
     - 73
   * - func
     - 114
     - ``set_false_path -hold`` core_clk to fab_clk
     - as line 112
     - 107
   * - func
     - 115
     - ``set_false_path -hold`` fab_clk to core_clk
     - as line 112
     - 73
   * - func
     - 39
     - ``set_case_analysis 0 scan_en``
     - holds scan shift off
     - not counted
   * - shift
     - 69
     - ``set_max_delay 833 -from`` functional inputs
     - the tester holds them still while it shifts, no budget in shift
     - 2,699
   * - shift
     - 70
     - ``set_false_path -hold -from`` functional inputs
     - as line 69
     - 0 (2,699 unchecked)
   * - shift
     - 71
     - ``set_max_delay 833 -to`` functional outputs
     - the tester ignores them while it shifts, no budget in shift
     - 2,637
   * - shift
     - 72
     - ``set_false_path -hold -to`` functional outputs
     - as line 71
     - 0 (2,637 unchecked)
   * - shift
     - 80
     - ``set_max_delay 833 -from`` both resets
     - as func line 106
     - 2
   * - shift
     - 81
     - ``set_false_path -hold -from`` both resets
     - as func line 106
     - 2
   * - shift
     - 85
     - ``set_max_delay 833`` core_clk to fab_clk
     - the functional crossings keep their func bound
     - 107
   * - shift
     - 86
     - ``set_max_delay 833`` fab_clk to core_clk
     - as line 85
     - 73
   * - shift
     - 87
     - ``set_false_path -hold`` core_clk to fab_clk
     - as line 85
     - 107
   * - shift
     - 88
     - ``set_false_path -hold`` fab_clk to core_clk
     - as line 85
     - 73
   * - shift
     - 38
     - ``set_case_analysis 1 scan_en``
     - holds scan shift on
     - not counted

Every count equals the release's on route_9 (Timing exceptions): in func
216 of the 23,991 timed endpoints have a path under some exception, in shift
5,518, and sign-off's sums (11,468 excepted endpoints of 47,982 timed) agree
with the table, as ``make GRADE=1200 exceptions`` checks against the grade's
sign-off run grade_signoff_3. The exceptions that reach paths launched and
captured by core_clk are the same three pairs as in the release, with the
same grounds, none of which depends on the period: lines 95 and 96 reach the
scan input of the first flop of each core_clk chain, which the case analysis
on scan_en deselects in func; lines 97 and 98 reach scan_out, which is
undefined in func; lines 106 and 107 reach the first flop of the core reset
synchronizer from core_rst_n, which is asynchronous at the pin and which
sign-off's crossings check holds to its two-flop synchronizer. There are no
multicycle paths.

Throughput and power of the grade
---------------------------------

The workload issues one command a cycle, so throughput scales with the
clock: 540 Gb/s at 943 ps is 611 Gb/s at 833 ps, the grade's goal. The bench
applies 0.834 ns for 0.833 ns (its time step is 1 ps and the period must be
even).

Power on the workload at TT scales with the clock too. Release 1.1's
54.57 mW at 943 ps is 61.8 mW at 833 ps, since every part of it, the SRAMs'
fixed 3.5 mW each (3.96 mW at 1.2 GHz) as well, follows the clock but the
standard cells' leakage, which is under 1.4 mW. The faster grade may need
larger drives and faster thresholds on its longest paths, for which about
2 mW is allowed: the grade's goal is at most 64 mW.

Implementation of the grade
---------------------------

- The grade builds from the same flow scripts in build/1200 (``make
  GRADE=1200 ...``), with its own constraints, design description
  (design_1200.json, every bench run at ``+period_ns=0.833``) and sign-off
  configuration (signoff/voq_slice_1200.toml). A stage's settings are the
  release's unless this section gives others.
- Synthesis maps for 833 ps with RVT flops and LVT and RVT logic
  (``SYNTH_FLAVOURS = R L``). The release maps LVT flops, and release 1.1
  took them to RVT by an ECO after routing, which freed hold buffers
  (Recovery ECO). The grade starts with RVT flops instead, so hold repair
  never pads for the faster flops. Layout repair may take a flop back to
  LVT where its path needs it, and may use SLVT logic within the 25% share.
- The hold margins of repair are the release's (10 ps at the clock tree and
  global route, 5 ps in the ECO, on the flow's estimates and extraction).
- The floorplan is the release's: outline, rows, macro placement, power
  grid, pins and pin order. The configuration's frozen table holds the
  grade's ports, pins, pin order and outline to route_9's, which release
  1.1's recovery_4 keeps.
- The RTL is the frozen RTL of the release, unpatched.

Functional ECO 1: read wait limit as a setting
==============================================

Functional ECO 1 makes the read-starvation guard's limit a setting,
READ_WAIT_LIMIT at offset 0x48 (doc/interface.rst, Read wait limit), so that
a product can trade read latency against write bandwidth under write-heavy
traffic. The RTL of the release stays frozen. The change is a patch
(eco/eco1/rtl.patch) that make applies to a copy in build/eco1/src, and it
is put into both routed databases that ship, recovery_4 at 1.06 GHz and
grade_3 at 1.2 GHz, by a scripted ECO that keeps every cell that the change
does not need.

Logic of the change
-------------------

- The configuration gains a 9-bit field, read_wait_limit, with the reset
  value 320. It leads the configuration word, so the fields of the release
  keep their bit positions and their registers keep their names. Like every
  field it is held in the register file's view, the core's copy and the
  reply to a fetch, each behind the clock gate of its word, and the
  crossing's valid flags decide the reload after either reset.
- The slave maps offset 0x48 as a setting. Reads are served from the view
  without wait states, writes go through the crossing, and offsets above
  0x48 get ERROR.
- STATUS takes no write, so its index (1) carries READ_WAIT_LIMIT through
  the crossing's three-bit write index. The register file maps offset 0x48
  to that index, which keeps a write of 0x48 clear of HASH_SEED0 (index 2),
  whose low index bits it shares, and of the seed rule that index 2 has.
- The register file refuses a value whose bits 8:0 are 0 with ERROR, as it
  refuses T_RC below 4.
- The guard's counter counts while it is below the core's limit, and the
  guard holds ing_ready low while the count is at or above it. With the
  release's compare (hold at equality), a count above a lowered limit would
  stop there and leave the guard open until some read was sent, which takes
  away the bound. At a fixed limit the count never passes the limit, so at
  the reset value the compare at or above acts exactly as the release's
  compare at equality.

Values
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - READ_WAIT_LIMIT
     - Guard
   * - 0 (bits 8:0 of the write all 0)
     - refused, because the guard would hold ing_ready low with no deferred
       read to send
   * - 1
     - holds ing_ready after one cycle of waiting, so ingress waits for
       nearly every deferred read
   * - 320 (reset)
     - as released, longer than a refresh window and a row cycle together
       (255 + 63 cycles), so a refresh window alone never trips it
   * - 511 (largest)
     - the longest wait, for the most write bandwidth

Below 319 a refresh window and a row cycle together can trip the guard. That
costs write cycles during the window and is the trade that such a limit
asks for.

Starvation bound
----------------

The interface's Issue order gives the bound as READ_WAIT_LIMIT + T_RC + 16
cycles, and this is its derivation, which holds for any limit. The counter
reaches the limit after that many cycles without a read. ing_ready falls at
the next edge. At most the four queued writes and the one at the port stage
are then sent, each taking turns with the read side, and no new write
restarts a timer, so the oldest deferred read's bank becomes eligible within
T_RC cycles of its last command. A limit lowered below the running count
closes the guard in the first cycle after the core takes it, so the bound
from then on is T_RC + 16 cycles. A limit raised while the guard is closed
lets the count go on from the old limit, so the read that waits then may
also wait the cycles for which the guard was closed (503 cycles measured at
a raise from 100 to 400, against 479 for the new limit alone, in the
patched bench's trc63 run, eco1_bench). The patched testbench measures the bound
under write-heavy traffic at T_RC = 63 for a low and a high limit.

Timing of the compare
---------------------

The release compared the counter with a constant. The patch compares two
9-bit registers, the counter and the core's copy of the limit. The result
feeds the ingress unit's ing_ready flop and the enable of the counter's
clock gate, about four levels of logic. The copy changes only
when the crossing loads it, so the path is an ordinary register-to-register
path of one core_clk period, without an exception, at 943 ps and at 833 ps.

Implementation of the ECO
-------------------------

The ECO is one scripted stage on each routed database (``make eco1`` on
recovery_4 in build/eco1, ``make GRADE=1200 eco1`` on grade_3 in
build/1200/eco1), from the same scripts in eco/eco1/. The base's RTL, flow
scripts and constraints are not touched, so make still rebuilds route_9,
recovery_4 and grade_3 byte for byte.

1. Synthesis of the patched copy, with the grade's own settings.
2. The plan (eco/eco1/graft_plan.py) simulates the base's netlist and the
   patched synthesis on the same random values of their registers, ports
   and macro outputs, and compares every end point: register inputs, clock
   gate enables, macro inputs and outputs. The end points of the units that
   the patch changes, and the two that read their changed outputs
   (u_ingress.ing_ready and ahb_hrdata), are in the scope. An end point in
   the scope that simulation finds unchanged is proved unchanged by ABC's
   combinational equivalence check, because a difference may need values
   that simulation does not draw. Outside the scope an end point may differ
   where each synthesis uses states that never occur. Those keep their
   routed logic, and the equivalence check of the result judges them.
3. The plan copies the fan-in cone of each changed end point from the
   patched synthesis, down to nets that a net of the base is proved to
   equal, and lists the base's cells that the change leaves without loads.
4. The graft (eco/eco1/graft.tcl) adds the new cells under the prefix
   eco1\_, and the new registers under their RTL names as scan flops of
   their neighbours' master. Each new register takes the clock net of the
   register bit beside it, or of a new clock gate placed beside that bit
   where synthesis gates the new field on its own, as it gates every field
   of the view. Each new register is stitched into its neighbour's chain
   just ahead of it, and the chain list is written anew. The graft then
   moves the changed end points to the new logic, removes the dead cells,
   and places each new cell at the mean of the cells that it connects, with
   every standing cell locked during legalization.
5. The route stage (eco/eco1/route.tcl) routes the graft's nets
   incrementally, repairs slew, capacitance, setup and hold with every
   standing cell and net held, so that only the changed paths change,
   routes the repair, fills and checks the rules and the antennas.

The equivalence check proves each ECO netlist equal to the patched RTL, and
sign-off's frozen table holds every other cell of the base to its master,
place, logic and clock.

Timing exceptions of the ECO
----------------------------

The ECO adds no timing exception. Each database keeps its base's
constraints, and the new register bits fall under the crossing bounds that
already cover their words. ``make exceptions`` on each ECO database
(eco1_signoff_1 and eco1_grade_signoff_1 in runs/eco1_1.rst) gives the same
counts for both grades. Only the crossing lines change against route_9
(Timing exceptions), each by the nine bits of the new field:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Exceptions
     - route_9
     - ECO 1, 1.06 GHz
     - ECO 1, 1.2 GHz
   * - core_clk to fab_clk (reply into the view), both modes
     - 107
     - 116
     - 116
   * - fab_clk to core_clk (view into the copy), both modes
     - 73
     - 82
     - 82
   * - every other line
     - as in Timing exceptions
     - the same
     - the same
   * - union in func, of all timed endpoints
     - 216 of 23,991
     - 234 of 24,047
     - 234 of 24,047
   * - union in shift
     - 5,518 of 23,991
     - 5,536 of 24,047
     - 5,536 of 24,047

Sign-off's sums agree on both databases: 11,540 excepted endpoints of
48,094 timed over both modes. The endpoints of paths inside core_clk
under an exception are 16 for each scan line and 1 for each reset line, as
on route_9.

Spare cells
===========

Release 1.4 adds groups of spare cells to both ECO 1 databases, so that a
fix found later can be made on the metal and via masks alone. Adding them is
a base-layer ECO of its own: ``make spares`` runs it on ECO 1 of recovery_4
into build/spares, and ``make GRADE=1200 spares`` on ECO 1 of grade_3 into
build/1200/spares, from the same scripts in eco/spares/. ECO 1's databases
are not touched and rebuild byte for byte. The two spare databases are the
bases of every later metal-only ECO, of which Functional ECO 2 is the first.
Their sign-off configurations, voq_slice-spares and voq_slice-1200-spares,
keep the limits, modes and power goals of their grades (54.67 mW and 64 mW),
and their frozen tables hold ports, pins, pin order, outline, logic,
placement and clock tree to ECO 1, except for the spares, their tie cells
and the fill cells that they replace. No standing cell may move or change
its master.

Group content
-------------

A fix in this design most often adds an enable or a restart term, which is
an AND or an OR of a few signals that already exist. ECO 1's guard and ECO
2's restart are both of that kind. Inverters and the AND-OR and OR-AND pair
give such a term either polarity, and a second level without a second cell.
An XOR covers a compare or a parity fix, the buffer a long wire or a hold
fix, and the flop a pipeline stage or a register that is missing. Each group
holds these cells:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Cells
     - Master
     - Use
   * - 2
     - INVx1_ASAP7_75t_SL
     - polarity of a term or of an input
   * - 2
     - NAND2x1_ASAP7_75t_SL
     - two-input AND and OR terms
   * - 2
     - NOR2x1_ASAP7_75t_SL
     - two-input AND and OR terms
   * - 1
     - AO21x1_ASAP7_75t_SL
     - a two-level term, (a and b) or c
   * - 1
     - OA21x2_ASAP7_75t_SL
     - a two-level term, (a or b) and c
   * - 1
     - XOR2x1_ASAP7_75t_SL
     - a compare, a parity fix or an inversion under control
   * - 1
     - BUFx2_ASAP7_75t_SL
     - a long wire or a hold fix
   * - 1
     - SDFHx1_ASAP7_75t_R
     - a pipeline stage or a missing register, of the flow's scan flop type
   * - 1
     - TIELOx1_ASAP7_75t_L
     - ties every input of the group, the flop's CLK, D, SI and SE included

A group is therefore 11 spare cells and one tie cell. Its instances are named
spare\_ with the group's number and the cell's kind (spare_g07_nand2_1, for
example), and every one of them is dont_touch, so that no repair sizes,
moves or removes it. The tie cell is LVT, like the design's own tie cells.

Threshold voltage and leakage
-----------------------------

A cell's threshold voltage is set by its implant, a base layer, so a
metal-only ECO can't swap the master of a spare. The logic spares are SLVT
because a fix lands on a path of one core_clk period, 833 ps in the 1.2 GHz
grade, which has no margin for slower gates. At SS with 20 ps input slew,
NAND2x1 driving about 5 fF rises in 33 ps as SLVT, 39 ps as LVT and 49 ps as
RVT (the kit's Liberty). The flop is RVT, the type that the flow's scan flops
have at both grades, so that a used spare flop meets hold and joins a chain
as its neighbours do.

Leakage decides the cost of the choice. The kit's Liberty at TT gives the
mean leakage over the input states as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Leakage (nW)
     - In a group
     - Group (nW)
   * - INVx1, SLVT
     - 2.6
     - 2
     - 5.1
   * - NAND2x1, SLVT
     - 4.3
     - 2
     - 8.5
   * - NOR2x1, SLVT
     - 4.1
     - 2
     - 8.3
   * - AO21x1, SLVT
     - 5.9
     - 1
     - 5.9
   * - OA21x2, SLVT
     - 8.5
     - 1
     - 8.5
   * - XOR2x1, SLVT
     - 11.5
     - 1
     - 11.5
   * - BUFx2, SLVT
     - 6.8
     - 1
     - 6.8
   * - SDFHx1, RVT
     - 0.14
     - 1
     - 0.14
   * - TIELOx1, LVT
     - 0.001
     - 1
     - 0.001
   * - group
     - 
     - 12
     - 54.8

A group leaks about 55 nW. The 1.06 GHz database has 0.16 mW of headroom
under its power goal (54.51 mW measured against 54.67 mW on ECO 1 of
recovery_4, run eco1_signoff_1), and 100 groups would take 5.5 uW of it,
about 3%. The 1.2 GHz database has 2.29 mW (61.71 mW against 64 mW, run
eco1_grade_signoff_1). RVT logic spares would save almost all of the 55 nW,
which neither grade needs. Each group adds ten SLVT cells, against the limit
of 25% of the cells.

Spare flop
----------

The spare flop is a scan flop of the flow's type that sits outside every
scan chain, with its clock tied low like its other inputs. A clocked spare
flop would cost clock power, about 1.2 to 1.7 uW each at 1.06 GHz, so that
about 100 of them would take the 1.06 GHz database's whole headroom, and
each would add a load to a leaf of the clock tree. With the clock tied the
flop costs only its leakage, and the tree is unchanged, which the frozen
clock tree of the spare databases requires. An unused spare flop belongs to
no clock domain.

Stitching the spare flops into the chains would move the scan input of a
standing flop in every chain, which the frozen logic would then have to
except, and a flop with a tied clock could not shift anyway. The floorplan
check's rule that every scan flop is in a chain therefore has an exception
for instances named spare\_, because such a flop has a constant clock and no
pattern can load it. A scan flop that is not a spare and not in a chain
still fails the check. A non-scan flop was not chosen, because once used it
could never join a chain without a master swap, and the block is full scan.

An ECO that uses a spare flop connects its clock pin to the nearest leaf net
of the clock domain of the logic that it serves, and its scan enable to
scan_en. It stitches the flop into a chain of that domain beside it, lists
the standing flop whose scan input moves under the except list of its frozen
table, and passes the new chain list to the checks.

Number and spacing
------------------

The groups stand on two grids. The standard-cell area that holds logic gets
one group in each 24 um bin that holds 150 standing cells or more, so a bin
at the edge of a macro or with little logic gets none. The control and
counter logic (the AHB slave, the register file, the configuration and
counter crossings, the counters and the issue unit) gets one more group in
each 12 um bin that holds 12 registers or more of those units. A group
stands at the mean place of the cells of its bin, and each of its cells
takes the free site nearest to that place, within 12 um. The number is

.. code-block:: text

   groups      = logic bins + control bins
   spare cells = 11 x groups
   share       = spare cells / placed cells

The die holds 10 by 7 bins of 24 um, and the four window columns cover
about 22 of them, which leaves about 48 logic bins. 48 groups are 528 spare
cells, 1.3% of the 40,300 placed cells of ECO 1 on recovery_4. The control
bins add to this, and the share stays within 1 to 2% of the placed cells.
The table at the end of this section gives the counts of each database.

The spacing comes from the wire that a fix can afford on a one-cycle path
at 833 ps. A fix is allowed one tenth of the period, 83 ps at SS, for one
spare gate together with its wire in and its wire out. An x1 SLVT gate at SS
(NAND2x1, rising output, 20 ps input slew, from the kit's Liberty) drives a
wire of M2 and M3 at 0.0413 kohm/um and 0.170 fF/um, the mean of the two
layers in the platform's RC settings (M2 0.0462 kohm/um and 0.185 fF/um, M3
0.0363 kohm/um and 0.154 fF/um). The spare's delay includes its wire and the
next input pin (1 fF). The gate that drives the tapped net is taken as x1
too, already loaded with 1.4 fF, and the spare's wire and input pin add to
its delay:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Routed wire each way (um)
     - Spare with its wire (ps)
     - Added to the driving gate (ps)
     - Total (ps)
     - Slew at the spare's load (ps)
   * - 12
     - 25
     - 14
     - 39
     - 41
   * - 18
     - 31
     - 19
     - 50
     - 51
   * - 24
     - 36
     - 25
     - 61
     - 60
   * - 36
     - 48
     - 36
     - 84
     - 80
   * - 48
     - 61
     - 49
     - 110
     - 100

83 ps thus allow about 36 um of routed wire each way. A group that stands
in the middle of a bin of pitch P is at most P away from any point of its
bin, counted as x plus y, and a route runs longer than that distance. With
half as much again for detours, P = 24 um gives 36 um of route. Over the
control and counter logic a fix often needs two spares in series, a term and
its inversion or an enable and its register, and there three nets share the
83 ps. With 12 um bins each net is at most about 18 um of route, and the
driving gate's 19 ps with two spares of 31 ps each make 81 ps. These units
are also the ones that ECO 1 and ECO 2 changed.

The grids are a planning figure. An ECO derives a linear reach from the
slack of the path that it changes: the slack less 20 ps of margin and 25 ps
for each gate level, at 1 ps per um of new wire. It takes the nearest usable
spares, and it may take one whose wire runs beyond that reach, since the
reach is a straight-line budget; it then keeps the spares only if the changed
end points' slack, timed with the new wire estimated, still keeps the 20 ps
margin, and otherwise stops with a failure. Slews stay far below the limits
at these lengths.

Placement
---------

The stage places the groups with every standing cell fixed, by these rules:

- A spare takes only free sites, which are sites of fill cells. It replaces
  the fill cells that it covers, and the sites of those fill cells that it
  leaves are filled again. No standing cell moves or changes its master.
- A fill site beside a padded standing cell is that cell's padding and is not
  free. Padded cells are the flops, clock gates and cells with five or more
  signal pins, as flow/rules.tcl lists them.
- Every spare keeps one free site on each side. The flop needs it by the
  padding rule, and the gates keep it so that their pins stay reachable and
  a later ECO may use them as they are.
- The reserved M6 and M7 tracks matter only for wires. Cells lie below M6,
  so the tracks don't restrict where a spare stands, and the tie wires stay
  on M2 to M4.

Access to the pins
------------------

ASAP7 pins are M1 bars, reached by a V1 from M2. Once every other net is
held, a pin whose M2 tracks are taken by other nets can't be reached, and a
spare with such a pin is useless. Every input of a spare is connected to its
group's tie wire, so the route of that wire proves the input's access, and a
later ECO reuses it when it cuts the input free. Every output gets a
pin-access check on the final wiring: an M2 track over the output pin with
no wire of another net at the via point. A spare whose pin the router can't
reach is kept off that place, and the groups are placed again. The spare map
(spare_cells.tsv in the stage's folder) lists each spare's group, master,
place and nearest unit, and records whether its output can be reached. ECO 2
counts only those spares as usable. The floorplan picture of each spare
database marks the spares.

Routing
-------

The stage routes only the tie nets, on M2 to M4, with every other net held,
so no standing wire changes. The thinnest paths keep their wires, the 1.2
GHz grade's shift-mode path from ahb_hsel into u_ahb.error_q at +9.5 ps
among them, and a tie wire can change their timing only by its coupling.
``make spares`` then times both modes at SS and FF on the spare database.

Measured figures
----------------

The stage figures come from run spares_2 (``make spares`` and ``make
GRADE=1200 spares`` from an empty build at commit ee9c169), the others from
the whole sign-off runs spares_signoff_1 and spares_grade_signoff_1 on the
same databases (runs/spares_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - 1.06 GHz
     - 1.2 GHz
     - Run
   * - groups on the logic grid and on the control grid
     - 52 and 19
     - 48 and 21
     - spares_2
   * - spare cells, and their share of the placed cells
     - 781, 1.9% of 41,151
     - 759, 1.7% of 43,602
     - spares_2, sign-off
   * - fill cells replaced
     - 3,554
     - 3,465
     - spares_2
   * - places kept free after a rule marker at a spare
     - 0 (one round)
     - 29, in nine rounds; the tenth routed clean
     - spares_2
   * - spare outputs that can be reached
     - 781 of 781
     - 759 of 759
     - spares_2 (spare map)
   * - SLVT share
     - 2.4%
     - 2.2%
     - own check in the sign-off step
   * - setup at SS, func and shift; hold at FF
     - +32.0 and +183.0 ps; +7.9 ps
     - +80.1 and +9.5 ps; +6.9 ps
     - spares_signoff_1, spares_grade_signoff_1
   * - workload power at TT (goals 54.67 and 64 mW)
     - 54.51 mW
     - 61.71 mW
     - spares_signoff_1, spares_grade_signoff_1
   * - manufacturability rules violations
     - 0
     - 0
     - own check in the sign-off step

Functional ECO 2: retry high-water mark per read
================================================

Functional ECO 2 restarts RETRY_HIGH_WATER at each read of it, so that
software can take the peak of the retry lists for each interval between its
reads without resetting the core (interface.rst, Retry high-water mark).
Before the change the mark kept the largest occupancy since the core reset,
which gives one peak for each reset. The RTL stays frozen. The change is a
patch (eco/eco2/rtl.patch) that make applies on top of ECO 1's patches to a
copy in build/eco2/src (``make eco2-src``), and it goes into both spare
databases as a metal-only ECO, with every base layer held. It is release
1.4.

Behaviour
---------

The core never sees the AHB read, only the snapshot that the counter
crossing's handshake asks for, so the restart is defined at the core_clk
edge at which the core takes the snapshot of RETRY_HIGH_WATER (counter index
7). At that edge the snapshot register takes the mark as it stands, and the
mark loads the occupancy that this edge compares instead of keeping the
larger value. Read k then returns the peak of the samples before that edge,
and read k + 1 the peak from that edge on, so no sample is lost or counted
twice.

A restart to 0 at the snapshot would lose the sample that the snapshot edge
compares. With the mark at 40 and the occupancy 40, 41 and 40 around the
snapshot, both reads would return 40 and the 41 would never be seen. Loading
the compared sample puts the 41 into the next read.

A restart at the AHB read in the fab_clk domain would need a crossing of its
own, and its edge would not line up with the snapshot, so a sample could
fall into both reads or into neither. The snapshot is already the one point
at which the two domains agree on the read.

Logic of the change
-------------------

- The counter crossing (voq_cnt_sync) gives the counters two signals of its
  core side: core_snapshot, the flop that enables the snapshot register's
  clock gate at this edge, and core_snapshot_index, the flop that holds the
  requested index. Both are core_clk registers that the handshake already
  has, and nothing new crosses the clock domains.
- The counters (voq_counters) restart the mark when the snapshot is taken at
  index 7. The mark's load condition becomes that restart or an occupancy
  above the mark. The mark's D input, the registered occupancy, is
  unchanged, and no register is added.
- Synthesis gates the mark's registers by their load condition, so the
  change reaches the enables of their clock gates and the logic in front of
  them, and no data input. The mark has nine bits in the RTL, but counter 7
  keeps 32 flops in both spare databases (counts[224] to counts[255]), the 23
  upper ones loading zero with the mark, behind four clock gates on one
  enable net. All 32 and the four gates change their logic, and the except
  list of each ECO 2 configuration names them.
- The snapshot register and the mark act at the same edge, both enabled by
  the same flop, so they can't disagree about which samples a read covers.

A core reset clears the mark whatever the load condition is, because the
counters and the crossing's core side share the core's reset. A fab reset
alone does not stop a handshake that the core has started, so a read that
the fab reset cuts off after the core took its snapshot still restarts the
mark, and the peak before it is never returned. interface.rst gives these
cases.

Timing of the change
--------------------

The new term is the AND of one flop with a compare of four flops to the
constant 7, ORed into the enable of the mark's clock gates. All five flops
are on core_clk and change only with the handshake, so the path is an
ordinary register-to-register path of one core_clk period, without an
exception, at 943 ps and at 833 ps. The ECO adds no timing exception.

Implementation
--------------

ECO 2 is a metal-only change on the spare databases of both grades, made by
``make eco2`` (``GRADE=1200`` for the grade) from the scripts in eco/metal/.
The RTL and the bench change only as patches (eco/eco2/rtl.patch and
eco/eco2/tb.patch), applied on top of ECO 1's in a copy (``make eco2-src``),
so rtl/ and tb/ stay as released. The stage runs these steps, each from the
database or files that the step before wrote:

#. Scope. eco/metal/scope.py reads the patch and the patched RTL and takes
   the units whose logic the patch changes and the readers of their new
   outputs: u_cnt_sync and u_counters. The inserted scan ports and the
   ``spare_*`` cells are outside it (RV-24).
#. Plan. The patched copy is synthesized with the grade's settings, and the
   plan of ECO 1 (eco/eco1/graft_plan.py) compares it with the spare
   database's netlist without its spares, by simulation and the equivalence
   check, end point by end point within the scope. Differences outside the
   scope keep their routed logic. At both grades the plan finds four changed
   end points, the enables (ENA) of the clock gates clockgate$_19 to $_22
   that gate counter 7, and no new register or clock gate.
#. Mapping. eco/metal/spare_plan.py maps the plan's new cells onto the spare
   masters (inverter, NAND2, NOR2, AO21) and proves each mapped cell equal
   to the plan's cell.
#. Choice of spares. eco/metal/connect.tcl reads the spare map of the spare
   stage and counts as usable only spares whose every pin was reached there
   and that no earlier route marked. From the changed end points' setup
   slack at SS, which already holds the clock gate's earlier clock, it
   derives the linear reach (Spare cells, Number and spacing), takes the
   nearest usable spares, frees their inputs from the tie nets, joins them to
   the plan's nets and rewires the end points. It then times the end points
   with the new nets' wire estimated and stops with a failure if any keeps
   less setup slack than the 20 ps margin.
#. Route. eco/held_route.tcl routes only the changed nets, on M2 to M7, with
   every other net's wiring held as fixed shapes, and eco/splice_def.py
   splices their wiring into the database. A used spare at a rule marker is
   left out and the choice and route run again, up to eight rounds.
#. Database. eco/metal/finish.tcl holds the spares and ties, writes the
   database and netlist and checks antennas. make then times both modes at
   SS and FF (RV-21) and fails on any new or deeper violation against the
   spare database timed the same way (eco/time_compare.py), and streams the
   GDS.

A metal-only change can't remove a cell, so the cells whose function the plan
takes out stay placed, their outputs unconnected and their inputs on their
nets (two at each grade). The equivalence check proves the ECO's routed
netlist equal to the patched RTL (``make eco2-equivalence
ECO2_NETLIST=build/eco2/eco2.v``), and sign-off's equiv check does the same.

Masks
-----

Each ECO 2 configuration's [frozen] table starts from the grade's spare
database, keeps ports, pins, pin order, outline, base layers, placement,
clock tree and logic, and excepts only the used spares, the four clock gates
and the 32 registers of counter 7 behind them (``make eco2-except``). Its
``layers`` list holds V7, M8, V8 and M9, the power grid's, which no signal
route uses. The changed nets run on M2 to M7 through V1 to V6, since a net
that gains or loses a pin is routed again whole. M1 carries the cell pins and
the followpin rails, and no route runs on it; every cell keeps its place and
master, so the pin bars and rails stay. Each new or moved V1 still puts its
M1 enclosure on a pin bar, and the frozen check counts that as an M1 change,
so M1 is listed among the masks that change. The M2 rails are held as they
are. The masks that ECO 2 changes are therefore M1 (V1 enclosures only), V1
to V6 and M2 to M7. A trial configuration with keep reduced to base layers
and placement and an empty except list (``make eco2-frozen-trial``) passes the
frozen check at both grades, so the ECO added, removed, moved and resized no
cell and changed no base layer.

Functional ECO 3: short core resets at the crossings
====================================================

Functional ECO 3 repairs the configuration and counter crossings for a core
reset that is over before the fab domain sees it. The status that the fab
domain decides on follows a core reset through the core's reset synchronizer
and two or three fab_clk edges, so a reset of 8 to 10 core_clk cycles can
start and end inside that delay. Before the change such a reset could leave
the core's copy of the configuration apart from the register file's view,
and a counter read could return a snapshot taken after the reset. The RTL
stays frozen. The change is a patch (eco/eco3/rtl.patch) that make applies on
top of ECO 2's patches to a copy in build/eco3/src (``make eco3-src``), and
it goes into both ECO 2 databases as a metal-only ECO.

Behaviour
---------

- The core refuses a setting write whose request reaches it while its copy
  is invalid. After a core reset only the load that the fab domain starts
  once it sees the copy invalid fills the copy. Before the change the core
  took the write's request as its load and kept the written value, while the
  fab domain, seeing the reset late, ended the write with ERROR and put the
  old value back into the view.
- The counter crossing refuses a read while the core is in reset or has not
  loaded its configuration since (STATUS bit 2 low). The loaded flag falls
  with every core reset and rises only after a load that starts once the fab
  domain has seen the reset, so a reset too short for the reset status to
  still show it is caught too.
- A setting write that waits for the view's reload or behind the core's
  load is refused when a core reset cuts that handshake off, or follows it
  before the fab domain has closed it. The view never takes such a write.

voq_slice ports and registers gives the outcomes and their bounds (Errors,
Timing, Overlapping resets).

Logic of the change
-------------------

- voq_cfg_sync, core side: the refusal term gains the write flag of the
  request ANDed with the inverted copy-valid flag. The write flag is a fab_clk
  register that holds the kind of request while the request is up, like the
  view, and the core reads it only in the cycle after it takes the
  synchronized request. The signoff configurations list it as a qualified
  crossing.
- voq_cfg_sync, fab side: the abort flag is also set when the fab domain sees
  the core in reset while it closes a reload or load, and a waiting write is
  refused in IDLE when the core is in reset or such a handshake was cut off,
  ahead of the load. The flag clears in IDLE while no write waits.
- voq_cnt_sync: the read is refused in IDLE unless the core is out of reset
  and loaded. The loaded status comes from the configuration crossing's
  synchronizer, so no new signal crosses the clock domains.
- No register is added. The synthesized netlist changes at 25 end points:
  registers of both crossings' state machines, the enables of the view's
  clock gate, the copy's clock gate and the three clock gates of the write's
  backup register.

Timing of the change
--------------------

The fab side's new terms are fab_clk paths of 4 ns. The core side's new term
reads the write flag, which is stable from the request's rise until the fab
domain has seen the acknowledge, so the path from it is a qualified crossing
and needs no exception; the rest of the term is core_clk logic in front of the
copy's clock gate and the refusal register. The ECO adds no timing exception.

Implementation
--------------

ECO 3 runs the metal-only stage of ECO 2 (Functional ECO 2, Implementation)
on the ECO 2 database of each grade (``make eco3``, ``GRADE=1200`` for the
grade), with these differences:

- The spares that ECO 2 uses are working logic. They stay in the netlist that
  the plan compares, and the choice leaves them out.
- The plan changes 25 end points at both grades and maps onto 140 spare gates
  at 1.06 GHz and 156 at 1.2 GHz, each on the nearest usable spare of its
  kind.
- Before the connection, both modes are timed on the ECO 2 database. A routed
  net with under 100 ps of setup slack at its driver in either mode feeds its
  new spare inputs through the usable spare buffer nearest its driver. A
  changed net whose slew, with the new wire estimated from the placement,
  exceeds 220 ps moves its spare inputs onto a spare buffer halfway to them,
  for up to three rounds. The limit sits below Liberty's 320 ps because the
  estimate read routed nets up to 70 ps low. ECO 3 uses 19 spare buffers at
  1.06 GHz and 23 at 1.2 GHz this way.
- The router takes only the changed nets, with both corners and the func
  constraints loaded, and the AHB-Lite port paths weighed at one core_clk
  period as shift mode has them. The other nets keep their wires but may make
  way, except those of under 100 ps of setup slack in either mode, which are
  held as they are.
- The stage's timer judges the result against the ECO 2 database. At 1.2 GHz
  it reads the shift-mode AHB port path from ahb_hsel to u_ahb.error_q at
  -18.8 ps against -16.5 ps on ECO 2, although that path's nets keep their
  wires. A written waiver in eco3.mk lets that one figure pass down to
  -19.0 ps. Sign-off judges the database in its own run.

runs/eco3_2.rst gives the runs and the sign-off figures, and runs/eco3_1.rst
the routes that did not close.

Masks
-----

Each ECO 3 configuration's [frozen] table starts from the grade's ECO 2
database, keeps ports, pins, pin order, outline, base layers, placement,
clock tree and logic, and excepts the registers whose logic the plan
changes (``make eco3-except``). Its ``layers`` list
holds V7, M8, V8 and M9, so the masks that ECO 3 may change are M1 (V1
enclosures only), V1 to V6 and M2 to M7, as for ECO 2.
