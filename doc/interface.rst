=============================
voq_slice ports and registers
=============================

voq_slice sits in front of one HBM channel controller. It takes 512-bit cells
from the ingress side and writes them across the 32 banks of the channel's two
pseudo-channels. It takes read requests from the egress scheduler, holds back
reads that meet a busy bank, and returns the cells to four egress ports, each
port in the order of its requests. This document gives what you see at the
pins and in the registers, so that you can drive the block and check it
without reading the RTL. The design itself is described in spec.rst.

Four kinds of database are delivered. The databases of releases 1.0 to 1.2
(route_9, recovery_4 and the 1.2 GHz grade's grade_3), called the released
databases below, have a fixed read wait limit of 320 cycles. The databases of
functional ECO 1 (voq_slice-eco1 and voq_slice-1200-eco1, release 1.3) make
that limit a setting, READ_WAIT_LIMIT at offset 0x48. The databases of
functional ECO 2 (voq_slice-eco2 and voq_slice-1200-eco2, release 1.4) keep
that setting and restart RETRY_HIGH_WATER at each read of it (Retry high-water
mark). The databases of functional ECO 3 (voq_slice-eco3 and
voq_slice-1200-eco3, release 1.5), a change of metal alone on the ECO 2
databases, keep both and change only how the configuration and counter
crossings meet a core reset (Errors); they are the ones that a chip
integrates. The spare databases of release 1.4, on which ECO 2 is made, add
only unused spare cells to the ECO 1 databases and behave exactly as those do.
Everything else is the same in all of them, and the places where they differ
say so.

Clocks and parameters
=====================

Two clocks enter the block, and they are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period (func)
     - Logic
   * - core_clk
     - 0.943 ns
     - datapath, credits, counters and the ten SRAM macros
   * - fab_clk
     - 4.0 ns
     - AHB-Lite slave and register file

In scan shift both clock pins carry the 100 MHz tester clock.

The only parameter that may be overridden is NUM_BANKS (default 32, legal
values 16 and 32). It sets how finely the banks are tracked, not how cells
are placed. At 32 every bank has its own busy timer and retry list. At 16 one
timer and one list cover a bank pair (bank[4:1]). Both banks of a pair lie in
one pseudo-channel. In this document a *tracked bank* means the bank at 32
and the pair at 16.

Ports
=====

All signals are active high unless the name ends in ``_n``. Every port is
sampled or driven on the rising edge of its clock. Every output that signals
acceptance (ing_ready, req_ready) or carries data (egrN\_, ctl_cmd\_,
ctl_wdata, ahb_hreadyout, ahb_hresp) is driven straight from a flop.
ahb_hrdata is a read multiplexer of flops behind a registered address.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     - 
     - core clock
   * - fab_clk
     - in
     - 1
     - 
     - fabric clock
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low, synchronized inside to core_clk
   * - fab_rst_n
     - in
     - 1
     - async
     - fabric reset, active low, synchronized inside to fab_clk
   * - scan_en
     - in
     - 1
     - both
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 17
     - both
     - chain inputs (bit 16 is the fab_clk chain, bits 15..0 the core_clk chains)
   * - scan_out
     - out
     - 17
     - both
     - chain outputs, same numbering (low until the chains are stitched)
   * - ing_valid
     - in
     - 1
     - core_clk
     - a write is offered
   * - ing_ready
     - out
     - 1
     - core_clk
     - the slice takes a write at this edge if ing_valid is high
   * - ing_qid
     - in
     - 10
     - core_clk
     - queue ID of the cell
   * - ing_seq
     - in
     - 14
     - core_clk
     - sequence number of the cell in its queue
   * - ing_data
     - in
     - 512
     - core_clk
     - cell data
   * - req_valid
     - in
     - 1
     - core_clk
     - a read request is offered
   * - req_ready
     - out
     - 4
     - core_clk
     - bit p: the slice takes a request for egress port p at this edge
   * - req_qid
     - in
     - 10
     - core_clk
     - queue ID of the requested cell
   * - req_seq
     - in
     - 14
     - core_clk
     - sequence number of the requested cell
   * - req_port
     - in
     - 2
     - core_clk
     - egress port that receives the cell
   * - egrN_valid (N = 0 to 3)
     - out
     - 1
     - core_clk
     - a cell leaves on port N in this cycle
   * - egrN_data
     - out
     - 512
     - core_clk
     - the cell's data, valid with egrN_valid
   * - egrN_credit
     - in
     - 1
     - core_clk
     - one egress credit for port N in each cycle in which it is high
   * - ctl_cmd_valid
     - out
     - 1
     - core_clk
     - a command to the controller in this cycle
   * - ctl_cmd_write
     - out
     - 1
     - core_clk
     - 1 write, 0 read
   * - ctl_cmd_bank
     - out
     - 5
     - core_clk
     - bank of the channel (bit 4 is the pseudo-channel)
   * - ctl_cmd_addr
     - out
     - 19
     - core_clk
     - {qid, seq[13:5]} of the cell
   * - ctl_cmd_tag
     - out
     - 8
     - core_clk
     - {port[1:0], slot[5:0]} for a read, 0 for a write
   * - ctl_wdata
     - out
     - 512
     - core_clk
     - write data of the last write command, held until the next one
       (undefined from a core reset to the first)
   * - ctl_cmd_credit
     - in
     - 1
     - core_clk
     - one command credit in each cycle in which it is high
   * - ctl_rtn_valid
     - in
     - 1
     - core_clk
     - read data returns in this cycle (never stalled)
   * - ctl_rtn_tag
     - in
     - 8
     - core_clk
     - tag of the returning read
   * - ctl_rtn_data
     - in
     - 512
     - core_clk
     - returned data
   * - ctl_ref_valid
     - in
     - 1
     - core_clk
     - a refresh window starts
   * - ctl_ref_bank
     - in
     - 5
     - core_clk
     - bank under refresh
   * - ctl_ref_all
     - in
     - 1
     - core_clk
     - the window covers all 32 banks (ctl_ref_bank is then ignored)
   * - ahb_hsel
     - in
     - 1
     - fab_clk
     - slave select
   * - ahb_haddr
     - in
     - 8
     - fab_clk
     - byte address of the register
   * - ahb_htrans
     - in
     - 2
     - fab_clk
     - transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ahb_hwrite
     - in
     - 1
     - fab_clk
     - 1 write, 0 read
   * - ahb_hsize
     - in
     - 3
     - fab_clk
     - transfer size (only 2, a 32-bit word, is accepted)
   * - ahb_hwdata
     - in
     - 32
     - fab_clk
     - write data, in the data phase
   * - ahb_hready
     - in
     - 1
     - fab_clk
     - the previous transfer on the bus has ended
   * - ahb_hreadyout
     - out
     - 1
     - fab_clk
     - this slave ends its data phase
   * - ahb_hrdata
     - out
     - 32
     - fab_clk
     - read data
   * - ahb_hresp
     - out
     - 1
     - fab_clk
     - 0 OKAY, 1 ERROR

Ingress writes
==============

A write is taken at every rising edge of core_clk at which ing_valid and
ing_ready are both high. ing_ready does not depend on ing_valid in the same
cycle, so you may decide ing_valid from ing_ready. An offer that was not
taken may be withdrawn or changed.

Every write that is taken is sent to the controller exactly once, and writes
reach the controller in the order in which they were taken. A write is never
held back by a busy bank.

ing_ready is low in every cycle in which any of these holds:

- the core is in reset (core_rst_n or its synchronizer asserted),
- the core has not loaded its configuration since its last reset,
- CTRL.ENABLE is 0,
- the read-starvation guard is active (see Controller commands),
- the write queue has no room for every write that may still arrive.

The room margin is small. With the first four conditions clear, ing_ready is
high in every cycle in which at most two writes have been taken and not yet
sent on ctl_cmd\_ (a write counts as sent from the cycle in which it is on
ctl_cmd\_).

Read requests
=============

A read request is taken at every rising edge of core_clk at which req_valid
and req_ready[req_port] are both high. The other bits of req_ready do not
matter for that request. As for writes, you may decide req_valid from
req_ready and withdraw an offer that was not taken.

Each port p owns a reorder window of 64 slots. A request for port p takes the
next slot in request order, and its cell leaves on port p in that same order.
After a core reset the first request of each port takes slot 0, and each later
one the next slot, modulo 64. Every request that is taken leaves exactly once.
At most 64 requests of one port are taken and not yet released.

req_ready[p] is low in every cycle in which the core is in reset, has not
loaded its configuration, or has CTRL.ENABLE at 0. It is also low while port
p lacks a free slot, or either pseudo-channel's retry list lacks room, for
every request that may still arrive. A full retry list in one
pseudo-channel therefore stops every port. The margin is bounded: with the
first three conditions clear, req_ready[p] is high in every cycle in which
port p has at most 56 requests taken and not released, each pseudo-channel
holds at most 104 deferred reads, and at most two reads are taken and not
yet decided. A read is decided when it is deferred or sent, and it is on
ctl_cmd\_ two edges after its decision. A read stays undecided at the issue
stage only while it lacks a credit or loses the cycle to another command.
Under a load of one command per cycle with credits present, req_ready
therefore falls for a cycle at a time.

Index reuse
-----------

A cell's index is {qid, seq}. Since seq has 14 bits, cell s and cell s + 16384
of one queue share an index and an address. You may write an index again only
after the data of every earlier read of that index has left on egrN\_. A read
of an index returns the data of the last write of that index that was taken
before the read, or on the same edge. A read of an index that was never
written returns whatever the controller holds.

Placement of a cell
===================

The address of a cell is x = {qid[9:0], seq[13:5]} (19 bits), sent as
ctl_cmd_addr. Its bank is computed from x, the low five bits of seq and the
two hash seeds:

.. code-block:: text

   fold5(v)  = v[4:0] ^ v[9:5] ^ v[14:10] ^ {1'b0, v[18:15]}
   H(x)      = fold5((x & HASH_SEED1[18:0]) ^ HASH_SEED0[18:0])
   bank      = seq[4:0] ^ H(x)

Bank bit 4 is the pseudo-channel. The map is one to one, because x is sent
and seq[4:0] can be recovered from the bank. Any 32 consecutive cells of a
queue that share seq[13:5] fall into 32 different banks. The map does not
depend on NUM_BANKS. With the reset seeds (HASH_SEED0 = 0, HASH_SEED1 =
0x7FFFF) you get for example:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - qid
     - seq
     - HASH_SEED0
     - ctl_cmd_addr
     - ctl_cmd_bank
   * - 0x000
     - 0x0000
     - 0
     - 0x00000
     - 0
   * - 0x001
     - 0x0000
     - 0
     - 0x00200
     - 16
   * - 0x005
     - 0x0025
     - 0
     - 0x00A01
     - 22
   * - 0x005
     - 0x0025
     - 0x12345
     - 0x00A01
     - 3
   * - 0x3FF
     - 0x3FFF
     - 0
     - 0x7FFFF
     - 15

Controller commands
===================

The slice sends at most one command per core_clk cycle, and only while it
holds a command credit. ctl_cmd_valid is high for exactly one cycle per
command, and every command uses one credit. ctl_wdata carries the cell in the
cycle of a write command and holds it until the next write command, so it
changes only with a write command. From a core reset until the first write
command after it, ctl_wdata is undefined. A read's tag {port, slot} is unique
among the reads that are outstanding.

Latency
-------

Edges are counted from the edge that takes a transfer at its port (edge 1).
A read to a tracked bank that is free is on ctl_cmd\_ after edge 4, and the
controller samples it at edge 5. The read counts as free when its tracked
bank's timer is 0, no write to the tracked bank is pending, its retry list is
empty, the slice holds a credit, and no retry head or write competes for the
cycle. You may rely on at most 5 cycles from edge 1 to the edge at which the
controller samples the command. A write with no competing read and a credit
is on ctl_cmd\_ after its edge 4 as well.

Order
-----

These orders hold at the controller port:

- Writes are sent in the order in which they were taken.
- A write of a cell is sent before every read of that cell that was taken on
  the same edge or later.
- Reads to one tracked bank are sent in the order in which they were taken.
- Reads to different tracked banks may be sent in any order, and returns may
  come back in any order.

Bank timers and refresh
-----------------------

Each tracked bank has a busy timer. Every command, read or write, makes its
tracked bank busy for T_RC cycles from the edge of its issue decision, and a
busy time never shortens one that is running. A read is sent only when its
tracked bank is free and no write to it is pending. Two commands to one
tracked bank of which the later is a read therefore reach the controller at
least T_RC cycles apart, and a read that waits for nothing else is sent
exactly T_RC cycles after the earlier command. Writes do not wait for the
timer.

A refresh window is given by ctl_ref_valid with ctl_ref_bank, or with
ctl_ref_all for all 32 banks. ctl_ref_all and ctl_ref_bank are ignored while
ctl_ref_valid is low. A window sampled at edge r makes the banks that it
covers busy for T_RFC cycles from edge r + 1, as a command decided at that
edge would with T_RFC in place of T_RC. A read to a covered bank whose issue
decision falls on edge r + 1 still goes out, and the bank then stays busy for
the longest of the remaining time, T_RC and T_RFC. No read to a covered bank
is sampled by the controller from edge r + 4 through edge r + T_RFC + 2, and
a read that waits for nothing else is sampled at edge r + T_RFC + 3.

The timers model the banks only to avoid conflicts. The controller keeps the
exact DRAM timing and must accept any command for which it granted a
credit.

Issue order
-----------

A read that meets a busy tracked bank, a pending write to it, or a non-empty
retry list of it is deferred into that tracked bank's retry list. A read that
lacks only a command credit, or loses the cycle to another command, waits at
the issue stage and is not deferred for that. It is checked again in the next
cycle. Each pseudo-channel holds up to 128 deferred reads, and one tracked
bank can hold all of them.

In each cycle with a credit the slice chooses one command:

1. The read side offers an eligible retry head, chosen round-robin over the
   tracked banks, else the new read if it is eligible.
2. When the read side and the oldest waiting write both have a candidate, they
   take turns. The turn follows the winner of every command, also of one sent
   without contest, and after a core reset the first contest goes to the read
   side. While a write waits at the issue stage, two reads are never sent
   one after the other.

A write that has n older writes not yet sent is sent within 2 (n + 1)
commands after its edge 3.

A read-starvation guard keeps reads moving when writes alone would keep every
timer busy (for example at T_RC = 63 with one write per cycle). A counter
counts the cycles in which some deferred read exists and no read is sent, and
stops once it reaches the read wait limit. The count rises at every rising
edge of core_clk at which the retry lists hold a read deferred at least two
edges before and no issue decision sent a read at the edge before, and a read
sent by the issue decision at edge e clears it at edge e + 1. A deferral does
not clear it. ing_ready is low at edge m when the count at edge m - 2 is at or
above the limit, and may rise again once a read has cleared the count. Writes
already taken are still sent. The limit is 320 cycles in the released
databases and READ_WAIT_LIMIT in the ECO 1 to ECO 3 databases (320 after
reset).

While the controller grants a credit in every cycle and sends no refresh
window, a read is sent at least once in every READ_WAIT_LIMIT + T_RC + 16
cycles in which a deferred read exists. The 16 cycles cover the writes that
were taken before ing_ready fell and the turns that they take with the reads.
When the core takes a new limit that is below the running count, the guard
closes at once, so a read is then sent within T_RC + 16 cycles. When it takes
a higher limit while the guard is closed, the guard opens and the counter
counts on towards the new limit from the count at which it stopped. The
read that is waiting then may wait the new bound plus the cycles for which
the guard was closed, and the bound holds again from the next read on.

Returns
=======

The controller returns each read once, with its tag, in any order, at most
one per cycle. ctl_rtn_valid is never stalled, because every read owns its
window slot before it is sent. A return whose tag is not outstanding (the slot
was never sent, or has already returned) is dropped and counted in
DROPPED_RETURNS. It does not disturb any other slot.

Egress release
==============

Port N releases its slots in allocation order. A slot is released once its
data has returned and the port holds an egress credit. The release drives
egrN_valid high for one cycle with the cell on egrN_data and uses one credit.
A port releases at most one cell per cycle. Its window's SRAMs have one
port, so a return for the port, even one that is then dropped, delays a
release due in the same cycle by one cycle.

Credits
=======

The slice keeps a command credit count and one egress credit count per port.
Every count starts at 0 after a core reset, and the partner grants its free
buffers by pulsing its credit input, one credit for each cycle in which the
input is high. Resets gives the first edge after a core reset at which a
credit pulse counts.

A pulse and a use of one count in the same cycle both take effect, and no
credit is lost. Every count saturates at a fixed maximum of 63. A pulse that
would take a count above 63 is dropped and counted in DROPPED_CREDITS. A pulse
that takes the command count above CTL_CREDITS, or an egress count above
EGR_CREDITS, is counted in EXCESS_CREDITS and kept. A pulse is counted when
the count at the end of its cycle, after any use in that cycle, is above
CTL_CREDITS (EGR_CREDITS). That check starts once the core has loaded its
configuration. These two registers are the partners' expected buffer counts
and serve only this error report.

Control port
============

The control port is an AHB-Lite slave on fab_clk with pipelined address and
data phases, as described in the thesis "Design and VLSI Implementation of a
General Memory Controller", section 2.1 (the AHB bus protocol). A transfer
starts when ahb_hsel, ahb_hready and ahb_htrans[1] are high at a rising edge.
IDLE and BUSY transfers get a zero-wait OKAY and change nothing.

Registers
---------

Every register is one 32-bit word at a word-aligned offset. Bits outside a
register's field are ignored on a write and read as 0. Counters count on
core_clk, wrap at 2^32, and clear at a core reset. RETRY_HIGH_WATER holds a
peak instead of a count and clears at a core reset too.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Field and meaning
   * - 0x00
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE: the readies may rise
   * - 0x04
     - STATUS
     - RO
     - see text
     - bit 0 idle, bit 1 core in reset, bit 2 configuration loaded in the core
   * - 0x08
     - HASH_SEED0
     - RW
     - 0
     - bits 18:0, XOR key of the bank hash
   * - 0x0C
     - HASH_SEED1
     - RW
     - 0x7FFFF
     - bits 18:0, AND mask of the bank hash
   * - 0x10
     - T_RC
     - RW
     - 16
     - bits 5:0, busy time of a bank after a command, 4 to 63 cycles
   * - 0x14
     - T_RFC
     - RW
     - 200
     - bits 7:0, busy time of a bank after a refresh window, in cycles
   * - 0x18
     - CTL_CREDITS
     - RW
     - 32
     - bits 5:0, controller's expected command buffers
   * - 0x1C
     - EGR_CREDITS
     - RW
     - 8
     - bits 5:0, each egress receiver's expected buffers
   * - 0x20
     - WRITES
     - RO
     - 0
     - write commands sent
   * - 0x24
     - READS
     - RO
     - 0
     - read commands sent, new and retried
   * - 0x28
     - DEFERRED
     - RO
     - 0
     - reads appended to a retry list
   * - 0x2C
     - RETRIES
     - RO
     - 0
     - read commands sent from a retry head
   * - 0x30
     - ING_STALLS
     - RO
     - 0
     - cycles with ing_valid high and ing_ready low
   * - 0x34
     - REQ_STALLS
     - RO
     - 0
     - cycles with req_valid high and req_ready[req_port] low
   * - 0x38
     - DROPPED_RETURNS
     - RO
     - 0
     - returns whose tag was not outstanding
   * - 0x3C
     - RETRY_HIGH_WATER
     - RO
     - 0
     - bits 8:0, largest number of deferred reads (heads and linked entries)
       in both pseudo-channels together since the core reset, or in the
       ECO 2 and ECO 3 databases since the last read of this register (see
       Retry high-water mark)
   * - 0x40
     - DROPPED_CREDITS
     - RO
     - 0
     - credit pulses dropped at the maximum of 63
   * - 0x44
     - EXCESS_CREDITS
     - RO
     - 0
     - credit pulses above CTL_CREDITS or EGR_CREDITS
   * - 0x48
     - READ_WAIT_LIMIT
     - RW
     - 320
     - bits 8:0, cycles that a deferred read may wait before ing_ready is
       held low, 1 to 511 (ECO 1 to ECO 3 databases only, see Read wait
       limit)

STATUS follows the core through synchronizers and lags it by at most 4 fab_clk
cycles. The core is idle when no write waits to be sent and no read waits to
be sent, is outstanding at the controller, or waits in a window. A write on
ctl_cmd\_ or a cell on egrN\_ in the current cycle counts as gone.

The core holds the live configuration, and the register file holds a view of
it. A write to CTRL through EGR_CREDITS, or to READ_WAIT_LIMIT, completes only
after the core has taken the value, so the view and the core's copy agree
after every completed write, and a read that follows returns the new value.
In this document the settings are CTRL to EGR_CREDITS and, in the ECO 1 to
ECO 3 databases, READ_WAIT_LIMIT.

Clearing ENABLE stops new transfers at ing\_ and req\_. Work already taken is
still sent and released, and STATUS bit 0 rises once all of it has left. A
write of HASH_SEED0 or HASH_SEED1 is taken only while ENABLE is 0 and the core
is idle, because new seeds would move every stored cell. To change the seeds,
clear ENABLE, wait for STATUS bit 0, write the seeds and set ENABLE again.

Read wait limit
---------------

READ_WAIT_LIMIT exists only in the ECO 1 to ECO 3 databases. In the
released databases offset 0x48 is unmapped, and the limit is fixed at 320
cycles.

READ_WAIT_LIMIT sets the read-starvation guard of Issue order. A low limit
sends deferred reads sooner under write-heavy traffic and takes write
bandwidth for it. A high limit does the opposite. At the reset value, 320,
the block behaves as the released databases do.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value written
     - Outcome
   * - bits 8:0 all 0 (0, 0x200 and so on)
     - ERROR, and the limit keeps its value, because a limit of 0 would hold
       ing_ready low whenever no deferred read exists
   * - 1 to 511
     - OKAY once the core has taken it. ing_ready is held low while the count
       is at or above the value
   * - bits 31:9
     - ignored, and read as 0

The limit is a setting like T_RC. It is held in the register file's view and
in the core's copy, reloaded after either reset as Resets describes, written
with wait states until the core has taken it, refused with ERROR while
STATUS bit 1 shows the core in reset, and ended by a core reset with the
bounds of a setting write in Errors. The core uses a new limit from the first
core_clk cycle after it has taken it, which is before the write completes.

Retry high-water mark
---------------------

RETRY_HIGH_WATER shows how full the retry lists have been. The occupancy is
the number of deferred reads that the lists hold, heads and linked entries of
both pseudo-channels together, from 0 to 256. It rises by one for each read
that is deferred and falls by one for each read that is sent from a retry
head, so it equals DEFERRED less RETRIES since the last core reset. The core
compares a sample of the occupancy with the mark at every core_clk edge, and
the mark keeps the largest. A read that is deferred or sent from a head at
one decision edge changes the sample that the mark compares three edges
later. The mark is bits 8:0, and bits 31:9 read as 0.

In the released and ECO 1 databases the mark keeps the largest sample since
the last core reset, and a read does not change it. You then see one peak
for each core reset.

In the ECO 2 and ECO 3 databases the mark restarts at each read of
RETRY_HIGH_WATER, so that you can take the peak of each interval between your
reads without resetting the core. The core never sees the AHB read itself,
only the snapshot that the counter read handshake asks for (Timing), so the
restart is tied to that snapshot. At the core_clk edge at which the core takes
the snapshot of RETRY_HIGH_WATER, the snapshot takes the mark as it stands,
and the mark loads the sample that this edge compares instead of keeping the
larger value. From the next edge on the mark keeps the largest sample again.
Number the snapshots of RETRY_HIGH_WATER in the order in which the core takes
them, and call the read that asked for snapshot k read k. Then:

- read k returns the peak of the samples compared from the edge of snapshot
  k - 1 up to the edge before snapshot k,
- read k + 1 returns the peak of the samples compared from the edge of
  snapshot k on, up to the edge before snapshot k + 1.

Every sample therefore counts in exactly one read, and none is lost at a
restart. A level that lasts across a snapshot is seen by both reads, because
both intervals hold samples of it. Because the mark restarts at the sample
and not at 0, read k + 1 returns at least the occupancy at snapshot k. Two
reads with no deferral or retry between them return the same value only if
the occupancy did not fall before the first: with the mark at 40 and the
occupancy down to 10 by snapshot k, read k returns 40 and read k + 1 returns
10. For example, with the mark at 40 and the samples 40, 41 and 40 at the edges
before, at and after snapshot k, read k returns 40 and read k + 1 returns at
least 41.

Only a snapshot of RETRY_HIGH_WATER restarts the mark. Reads of the other
counters and of the settings, writes, and accesses that get ERROR before
they reach the core leave it as it is. These are the outcomes in the ECO 2
and ECO 3 databases:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a read under deferral traffic
     - OKAY with the peak of the samples since the previous snapshot, and
       the mark restarts at this read's snapshot
   * - a read deferred at the decision edge three edges before the
       snapshot edge, so that the snapshot edge compares the sample that
       holds it
     - the sample goes into the restarted mark, so read k + 1 counts the
       deferral and read k does not. A deferral decided one edge earlier
       counts in read k. Either way it counts in one read
   * - two reads back to back
     - each read has a snapshot of its own and restarts the mark at it. The
       second returns the peak of the samples between the two snapshot
       edges, at least the occupancy at the first
   * - a read while STATUS bit 1 shows the core in reset
     - ERROR without wait states and no snapshot. The core's reset has
       cleared the mark
   * - a read during which the core enters reset
     - ERROR within the bound that Errors gives for a counter read, or OKAY
       with the snapshot when the core had answered before its reset took
       effect. The reset clears the mark in both cases, so the peak of the
       samples before the reset is returned only by such an OKAY
   * - a read that the core has answered, cut off by a fab reset alone
     - no defined read data, because the slave is in reset. The mark has
       restarted at the read's snapshot, so the peak of the samples before
       that snapshot is never returned. The next read returns the peak from
       that snapshot on
   * - a read cut off by a fab reset alone before the core took its
       snapshot
     - no defined read data and no restart. The next read returns the peak
       from the last snapshot before, which covers the interval of the lost
       read too
   * - the first read after a core reset
     - OKAY with the peak of the samples since the core's reset ended. The
       readies stay low until the core has loaded its configuration, so the
       value is 0 if no read has been deferred since. A read that you start
       while STATUS bit 1 still shows the core in reset gets ERROR, and in
       the ECO 3 databases so does one started before STATUS bit 2 rises
   * - the first read after a fab reset alone
     - wait states until the view has been reloaded (Fab reset alone), then
       OKAY with the peak from the last snapshot that the core took, which
       may be the snapshot of a read that the fab reset cut off
   * - a write of RETRY_HIGH_WATER
     - ERROR, and the mark is unchanged

You can't tell at the pins whether the core had answered a read that a fab
reset cut off. The first read after a fab reset therefore covers either the
interval from that read's snapshot or the longer one from the read before.
If you need intervals whose start you know, read RETRY_HIGH_WATER once after
each fab reset and discard the value.

The snapshot edge itself can't be seen at the pins either. It lies after the
address phase of its read and before the end of the read's data phase, with
many core_clk cycles to both, because the request crosses into core_clk and
the answer crosses back. A testbench that follows the occupancy from the
reads that it sees deferred and sent can therefore check every read k of
RETRY_HIGH_WATER that ends with OKAY against two bounds:

- the value is at least the largest occupancy from the latest of these
  points up to the address phase of read k: the end of the data phase of
  the last earlier read of RETRY_HIGH_WATER that ended with OKAY, the rise
  of fab_rst_n after a fab reset, and the rise of core_rst_n after a core
  reset,
- the value is at most the largest occupancy from the address phase of that
  last earlier OKAY read, or from the rise of core_rst_n if that came later,
  up to the end of the data phase of read k.

The first bound spans an interval inside read k's own, and the second an
interval that contains it. In the released and ECO 1 databases both bounds
start at the rise of core_rst_n.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Data phase
   * - read of a setting, or STATUS
     - no wait state, served from the register file's view
   * - write of a setting
     - wait states until the core has answered, then OKAY or ERROR
   * - read of a counter
     - wait states until the core has answered, then OKAY with a snapshot taken
       by the core at the request, or ERROR

ahb_hwdata is taken in the first cycle of the data phase.

A setting write to a core that is out of reset and has loaded its
configuration takes 8 wait states when each synchronizer takes two edges and
core_clk's period is less than a quarter of fab_clk's, as in the bench:

- 1 cycle in which the slave passes the write on,
- 1 in which the register file raises it to the configuration crossing,
- 1 in which the crossing raises its request; the core answers within four
  core_clk cycles, before the next fab_clk edge,
- 2 of the two-flop synchronizer that brings the core's acknowledge into
  fab_clk,
- 1 in which the crossing takes the acknowledge and lowers its request,
- 1 in which it reports the write done,
- 1 in which the slave raises ahb_hreadyout.

A write that directly follows another takes no longer. The crossing sees the
core's acknowledge fall at the edge at which the slave raises
ahb_hreadyout for the earlier write, is ready for the next request one edge
later, and the next write reaches it three edges after that. A third edge of
the core's request synchronizer or of the acknowledge synchronizer adds one
wait state each, so a setting write takes at most 10. A counter read takes
7, and at most 9, because the counter crossing reports the read done at the
edge at which it takes the acknowledge.

In the bounds below, a handshake is the run from the edge at which a crossing
raises its request to the edge at which it takes the acknowledge. It takes 3
edges, and up to 5 with third edges. After it takes an acknowledge, the
configuration crossing raises its next request 4 edges later, or 5 with a
third edge of the acknowledge synchronizer, because it first waits for the
acknowledge to fall.

The first transfer after a fab reset waits for the view's reload, and a
setting write after a core reset waits for the core's load (Requests that
meet). With the core out of reset and staying out, these accesses take the
following wait states. For the first transfer after a fab reset they count
from an address phase at the fourth fab_clk edge after fab_rst_n rises. The
reload's request is raised at that edge, or one edge later with a third edge
of the fab reset's synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Access
     - Wait states
     - At most
     - Made up of
   * - read of a setting or STATUS, first after a fab reset
     - 5
     - 8
     - 0 or 1 edge to the reload's request, the reload's handshake, 1 edge
       in which the view is marked valid, 1 in which the slave takes the
       read up
   * - read of a counter, first after a fab reset
     - 12
     - 17
     - as above, then 1 in which the slave passes the read on, 1 in which
       the register file raises it, 1 in which the counter crossing raises
       its request, the read's handshake, 1 in which the slave raises
       ahb_hreadyout
   * - write of a setting, first after a fab reset
     - 13
     - 18
     - as for the counter read, and 1 more in which the crossing reports
       the write done
   * - write of a setting while the core loads after a core reset
     - 13
     - 19
     - 1 edge, or 2 with third edges, from the address phase to the load's
       request (the slave takes the write once it sees the core out of
       reset, and the crossing starts the load once it sees the core's side
       of the handshake up), the load's handshake, 4 or 5 edges to the
       write's request, the write's handshake, 1 in which the crossing
       reports the write done, 1 in which the slave raises ahb_hreadyout
   * - write of a setting, first after a fab reset while the core is out of
       reset without a valid copy (Overlapping resets)
     - 19
     - 28
     - 0 or 1 edge to the reload's request, the reload's handshake, 4 or 5
       edges to the load's request, the load's handshake, 4 or 5 edges to
       the write's request, the write's handshake, 2 as above

While the core is out of reset and stays out of reset, an access that needs
the core therefore ends within 28 wait states. A counter read that is the
first transfer after overlapping resets gets ERROR instead (Errors).

Errors
------

An ERROR response takes two cycles, as AHB-Lite defines it. ahb_hresp is high
in both, with ahb_hreadyout low in the first and high in the second. An access
that gets ERROR changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Response
   * - ahb_hsize other than 2
     - ERROR
   * - offset above 0x44 (above 0x48 in the ECO 1 to ECO 3 databases), or
       ahb_haddr[1:0] not 0
     - ERROR
   * - write to STATUS or a counter
     - ERROR
   * - write of T_RC below 4
     - ERROR (refused by the register file)
   * - write of READ_WAIT_LIMIT whose bits 8:0 are 0 (ECO 1 to ECO 3
       databases)
     - ERROR (refused by the register file)
   * - write of a seed while ENABLE is 1 or the core is not idle
     - ERROR (refused by the core)
   * - write of a setting, or read of a counter, while STATUS bit 1 shows the
       core in reset
     - ERROR without wait states, or after 1 wait state (2 with a third edge
       of the fab reset's synchronizer) as the first transfer after a fab
       reset
   * - read of a counter while STATUS shows the core out of reset (bit 1
       low) but its configuration not loaded (bit 2 low), in the ECO 3
       databases
     - ERROR after 4 wait states, refused by the counter crossing, or after
       9 (12 with third edges) as the first transfer after a fab reset
   * - the core enters reset while a setting write or a counter read waits
     - ERROR by the edge that the next table gives, or OKAY in the cases
       given below it

For an access that waits when core_rst_n falls, the table gives the latest
rising edge of fab_clk, counted from that fall, at which the second ERROR
cycle ends. The bounds hold with a third edge in any of the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Access that waits
     - ERROR by edge
   * - read of a counter
     - 8
   * - write of a setting
     - 11
   * - read of a counter that waits for the view's reload after a fab reset
     - 13
   * - write of a setting that waits for the view's reload after a fab
       reset
     - 12
   * - write of a setting that waits behind the core's configuration load
     - 12

The bound of a counter read adds up as follows:

- 1 edge, because the core drops its side of the handshake within four
  core_clk cycles (3.8 ns) of core_rst_n falling, which is less than one
  fab_clk cycle,
- 2 or 3 edges of the two-flop synchronizer into fab_clk,
- 1 edge at which the fab domain ends the wait,
- 1 edge at which the slave raises ahb_hresp,
- 2 edges of the ERROR response.

A counter read that the core had already answered when its reset took effect
may end with OKAY and the snapshot instead, within the same bound.

In the ECO 2 and ECO 3 databases a read of RETRY_HIGH_WATER that gets ERROR
does not restart the retry high-water mark by itself. When the ERROR comes
from a core reset, the reset clears the mark as it clears every counter
(Retry high-water mark).

A setting write that waits on the core's answer takes one edge more, because
the fab domain ends the wait at one edge and reports the ERROR to the slave at
the next:

- 1 edge, as for the counter read,
- 2 or 3 edges of the two-flop synchronizer into fab_clk,
- 1 edge at which the fab domain ends the wait,
- 1 edge at which it reports the ERROR to the slave,
- 1 edge at which the slave raises ahb_hresp,
- 2 edges of the ERROR response.

A setting write that the core had already taken when its reset took effect
may end with OKAY instead, within the same bound, and the core then loads the
written value after the reset. In the ECO 3 databases the core refuses a
setting write whose request reaches it after its reset has ended but before
the fab domain has seen that reset, because only the load that follows the
reset may fill its copy. Such a write also ends with ERROR within the bound.

An access that waits for the view's reload after a fab reset may still be
taken up by the slave at the last edge before the fab domain sees the core in
reset. A crossing then refuses it:

- 1 edge, as for the counter read,
- 2 or 3 edges of the two-flop synchronizer into fab_clk, at the last of
  which the slave can still take the access up,
- 1 edge at which the slave passes it on,
- 1 edge at which the register file raises it to a crossing,
- 1 edge at which the crossing refuses it, because it sees the core in
  reset,
- 1 edge at which the slave raises ahb_hresp,
- 2 edges of the ERROR response.

A short core reset can be over before the reload ends, so that the slave
takes the access up as usual. The counter crossing then refuses a counter
read because STATUS bit 2 is low, three edges later:

- 1 edge, as for the counter read,
- 2 or 3 edges of the two-flop synchronizer into fab_clk,
- 1 edge at which the fab domain ends the reload without a result,
- 1 edge at which it marks the view valid,
- 1 edge at which the slave takes the read up,
- 1 edge at which it passes the read on,
- 1 edge at which the register file raises it to the counter crossing,
- 1 edge at which the crossing refuses it,
- 1 edge at which the slave raises ahb_hresp,
- 2 edges of the ERROR response.

A setting write that you offer while the core loads its configuration after a
reset waits until the load ends (Requests that meet). When the core enters
reset during the load, the fab domain ends the load without a result and
notes the reset. It refuses the waiting write once it is idle again:

- 1 edge, as for the counter read,
- 2 or 3 edges of the two-flop synchronizer into fab_clk,
- 1 edge at which the fab domain ends the load,
- 1 edge at which it closes the load,
- 1 edge at which it sees the acknowledge low,
- 1 edge at which it refuses the write and reports the ERROR to the slave,
- 1 edge at which the slave raises ahb_hresp,
- 2 edges of the ERROR response.

When the core had answered the load just before its reset took effect, the
fab domain takes the acknowledge at the last edge of the synchronizer and
closes the load as usual. It notes the reset while it closes the load or
waits for the acknowledge to fall, and refuses the write one edge earlier.

The copy's valid flag falls with the core's reset but reaches the fab domain
through a synchronizer of its own. When that synchronizer takes two edges and
those of the core's reset and of its side of the handshake take three, the
fab domain sees the copy invalid one edge before it sees the core in reset.
It then starts a load ahead of a setting write that waits for it, and a reset
of a few core_clk cycles can be over in time for the core to answer that
load. The write is refused as follows:

- 1 edge, as for the counter read,
- 2 edges of the valid flag's synchronizer,
- 1 edge at which the fab domain starts the load,
- 1 edge at which it ends the load, because the core's side of the handshake
  has fallen, after a third edge of its synchronizer,
- 1 edge at which it closes the load and notes the reset,
- 2 edges in which it waits for the acknowledge of that load to fall,
- 1 edge at which it refuses the write and reports the ERROR to the slave,
- 1 edge at which the slave raises ahb_hresp,
- 2 edges of the ERROR response.

This gives the 12th edge for a write that waits behind the core's load,
because the fab domain can have closed that load just before it sees the
copy invalid. It gives the same for a write that waits for the view's reload
and that the slave takes up at the first edge after core_rst_n falls, as the
reload ends, because that write reaches the fab domain at the 4th edge. One
that the slave takes up later reaches the fab domain after it has seen the
core in reset. A setting write that waits on the core's answer has reached
the fab domain by the 3rd edge. The load can start ahead of it only when the
valid flag fell before the first edge, so the write ends one edge earlier, by
the 11th edge.

A short core reset can also be over before a setting write reaches the fab
domain. This can happen to a write that waits for the view's reload, because
the slave holds it until the reload ends, and to a write whose address phase
comes after core_rst_n falls but before the fab domain sees the reset. The
write then waits for the load that follows the reset and is taken after it,
so it ends with OKAY, and both copies hold the written value. This needs a
core reset shorter than about 20 core_clk cycles. A write that waits on the
core's answer or behind the core's load when the core enters reset never
waits for a later load. For a reload that the reset cut off, the fab domain
starts that load by the 9th edge after core_rst_n falls, and a reload that
the core had answered just before its reset gives the same bound:

- 1 edge, as for the counter read,
- 2 or 3 edges of the two-flop synchronizer into fab_clk,
- 1 edge at which the fab domain ends the reload and lowers its request,
- 2 or 3 edges of the synchronizer, because the core takes its side of the
  handshake up again within four core_clk cycles of seeing the request low,
- 1 edge at which the fab domain starts the load.

A reload that the fab domain starts as it leaves its own reset can instead
reach the core after a short core reset has ended, and the core then answers
it without a valid copy. The fab domain then starts the load by the 10th
edge:

- 1 edge, as for the counter read,
- 2 or 3 edges of the two-flop synchronizer into fab_clk,
- 1 edge at which the fab domain ends the reload and lowers its request,
- 2 or 3 edges of the acknowledge synchronizer, because the core lowers its
  acknowledge within four core_clk cycles of the request falling,
- 1 edge at which the fab domain sees the acknowledge low,
- 1 edge at which it starts the load.

The write then takes the load's handshake, 4 or 5 edges to its own request,
its own handshake, and 3 edges in which the crossing reports it done, the
slave raises ahb_hreadyout and the data phase ends. It ends by the 28th edge
(21 when each synchronizer takes two edges). A write whose address phase
comes after core_rst_n falls ends within the same bound.

Databases before ECO 3 can leave the core's copy apart from the register
file's view after a core reset of under about 10 core_clk cycles that meets a
setting write, and can return a counter snapshot taken after such a reset
(Release notes give the cases).

Resets
======

core_rst_n and fab_rst_n are asynchronous at the pins. Each passes a two-flop
synchronizer of its own domain and then acts as a synchronous reset. Hold each
reset low for at least 8 cycles of its own clock, with both clocks running.
Inside the block a reset takes effect, and ends, two or three rising edges of
its clock after the pin changes. The first cycle after a reset is therefore
the cycle that starts at the fourth rising edge of the domain's clock after
its pin rises. While a domain's reset is in effect, no port of that domain
takes a transfer: ing_ready, req_ready, ctl_cmd_valid and egrN_valid are low
on the core side, and the AHB slave ignores ahb_hsel and holds ahb_hreadyout
high and ahb_hresp at OKAY. Credit pulses, returns and refresh windows sampled
at the first two rising edges of core_clk after core_rst_n rises are ignored,
those at the third may be, and from the fourth on every one counts. Send no
credit pulse that is sampled before the fourth.

Each copy of the configuration, the core's and the register file's, carries
a valid flag. That flag decides which side reloads from which.

Core reset alone
----------------

The core drops everything it holds: writes not yet sent, deferred and
outstanding reads, and cells waiting in the windows, and its bank timers
clear. Its credit counts and counters go to 0, and its copy of the
configuration becomes invalid. The controller and the egress receivers share
core_rst_n. They drop their queued work too, and grant their credits again
after the reset.

After core_rst_n rises, the core loads the whole configuration from the
register file, and STATUS bit 2 rises. Only then can ing_ready and req_ready
rise (with ENABLE at 1). A transfer offered in the first cycle after the reset
is therefore taken at the first edge with ready high. When the fab
domain is out of reset, the readies rise no later than 32 fab_clk cycles
after core_rst_n rises. Reads of the settings and STATUS keep working
during the core reset, and STATUS then reads 3 (idle and in reset).
In the ECO 1 to ECO 3 databases the read wait counter clears, and the
guard uses the reset value 320 until the load ends and then the register
file's READ_WAIT_LIMIT. The retry high-water mark starts again from the
samples after the reset, in every database.

Until the load ends, the core runs on the reset values of the settings. A
refresh window sampled before then keeps its banks busy for 200 cycles (the
reset value of T_RFC), whatever the register file holds.

Fab reset alone
---------------

The core keeps running on its configuration, and its counters keep counting.
The retry high-water mark keeps its peak. In the ECO 2 and ECO 3 databases
it has restarted if the fab reset cut off a read of RETRY_HIGH_WATER that the
core had already answered, and the peak before that read's snapshot is then
never returned (Retry high-water mark).

After fab_rst_n rises, the register file reloads its view from the core's
valid copy. Start the first AHB transfer (address phase) no earlier than the
fourth fab_clk edge after fab_rst_n rises, because an earlier one may meet the
slave still in reset and get a zero-wait OKAY that does nothing. That first
transfer waits until the view is loaded and then completes normally, within
the wait states that Timing gives (at most 18). A configuration write that was
waiting when the fab reset began may or may not have reached the core. The
reloaded view shows which.

Overlapping resets
------------------

When the fab domain leaves reset while the core is in reset, the register
file takes the reset values in its first cycle. The first transfer then gets
1 wait state, or 2 with a third edge of the fab reset's synchronizer, whether
it reads a setting or STATUS or gets the ERROR of an access that needs the
core. When the core is out of reset but holds no valid copy, the register
file first asks the core, gets no valid copy and then takes the reset values.
The first transfer then waits as Timing gives, and a setting write also waits
for the core's load. When the core leaves reset while the fab domain is in
reset, the core waits with its readies low until the register file is out of
reset and can answer its load. In either order the core then loads from the
register file, so the two resets together never deadlock. If neither copy
stayed valid (for example a fab reset during the core's load), both sides end
with the reset values, and STATUS bit 2 rises once the core has loaded them.
A fab reset that meets the end of the core's load, or a core reset that meets
the view's reload, leaves either the settings from before or the reset
values, the same in both copies. Read them back before you rely on them.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a write and a read of one cell taken on the same edge
     - the write is sent first, and the read returns the new cell
   * - a read taken one cycle or more after the write of its cell
     - the write is sent first, and the read returns the new cell
   * - a write of a cell taken before an earlier read of it has left on egrN\_
     - not allowed (index reuse), and the read may return either cell
   * - a new read and a retry head of one tracked bank
     - the retry head goes first, and the new read joins the list behind it
   * - a new read and retry heads of other tracked banks
     - an eligible retry head goes first, and the order across banks is free
   * - a read and the oldest write in one cycle
     - they take turns, starting with the side that did not win last
   * - a return write and a release on one window SRAM in one cycle
     - the return write goes first, and the release follows one cycle later
   * - a credit pulse in the cycle in which a credit is used
     - both count, and the count is unchanged
   * - a credit pulse when the count is 63 and none is used
     - the pulse is dropped and counted in DROPPED_CREDITS
   * - a refresh window and an issue to one tracked bank in one cycle
     - the command is sent, and the timer takes the largest of the remaining
       value, T_RC and T_RFC
   * - an AHB write to a setting while the core loads its configuration
     - the write waits until the load ends (Timing gives the wait states) and
       is then taken as a normal write, so the core ends with the written
       value. A core reset during the wait ends it as Errors gives
   * - an AHB read of a counter while the core loads its configuration
     - ERROR in the ECO 3 databases (Errors), and OKAY with a snapshot in
       the earlier ones
   * - a seed write while the core loads its configuration
     - decided after the load, against the loaded ENABLE
   * - a write of ENABLE = 0 and transfers at ing\_ or req\_
     - transfers taken before the AHB write completes are served normally,
       and none is taken after it completes
   * - a write of T_RC or T_RFC while timers run
     - running timers keep counting, and the new value applies to every timer
       set after the core has taken it
   * - a write of READ_WAIT_LIMIT while the read wait counter runs (ECO 1
       to ECO 3)
     - the count is kept. A value above the count lets it count on to the
       new value. A value at or below the count holds ing_ready low from the
       next cycle until a read is sent
   * - a write of READ_WAIT_LIMIT while the guard holds ing_ready low (ECO 1
       to ECO 3)
     - a value above the count lets ing_ready rise again and the counter
       count on. A value at or below it keeps ing_ready low until a read is
       sent
   * - a counter read while the counter counts
     - the value is the snapshot that the core took at the request
   * - a read of RETRY_HIGH_WATER and a deferral whose sample the snapshot
       edge compares (ECO 2 and ECO 3)
     - the read returns the peak before that edge, and the next read counts
       the deferral, because the mark restarts at that sample
   * - two reads of RETRY_HIGH_WATER back to back (ECO 2 and
       ECO 3)
     - each restarts the mark at its own snapshot, and the second returns
       the peak from the first snapshot on
   * - a read of RETRY_HIGH_WATER and a core reset or a fab reset (ECO 2
       and ECO 3)
     - as the table of Retry high-water mark gives
   * - a return for a tag that is not outstanding
     - dropped and counted in DROPPED_RETURNS

Scan
====

In func scan_en must be 0, scan_in is ignored and scan_out is undefined. In
shift scan_en is 1 and both clock pins carry the tester clock. scan_in[15:0]
feed the 16 core_clk chains and scan_in[16] the fab_clk chain. No chain mixes
the clock domains. After scan use, apply both resets before functional
traffic.
