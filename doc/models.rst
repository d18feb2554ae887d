Protocol models
===============

Deferral, replay and in-order release are the main job of the slice, so the
protocol behind them is checked with two small Murphi models before the issue,
retry and window RTL. The message model follows every message between the
slice, the controller and the egress receivers. The issue pipeline model
follows the issue stage, the bank timers and the retry lists cycle by cycle.
Both run at the smallest size at which requests collide.

Running the models
------------------

The models need the Debian package rumur. From the repository root you run:

.. code-block:: sh

   make model          # both models, each must print PASS
   make model-faults   # plants each known fault and requires it to be caught

``make -f model/model.mk model`` works without the top-level Makefile.
Generated C, binaries and logs go to ``build/model/``. The C is compiled with
``-O2 -mcx16``, and each verifier runs on two threads (``MODEL_THREADS``).
A verifier that runs longer than 300 seconds (``MODEL_SECONDS``) is stopped,
and the check fails. The models are not part of CI.

Idle fields (empty queue entries, free slots and free retry entries) are
undefined, so that states which differ only in stale contents are one state.
The verifier's own deadlock detection is off. Each model instead has a
liveness property, which rumur checks as follows: from every reachable state,
some state in which all traffic has drained must be reachable.

Message model
-------------

``model/voq_messages.m`` treats each step of the protocol as one atomic
action. It has no clock, so any interleaving of the actions below is explored.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Behaviour in the model
   * - Ingress
     - A write is taken into a two-entry write queue and raises its bank's
       pending-write count at once. ing_ready falls when the queue is full or
       the read-starvation guard has tripped.
   * - Request port
     - A read request takes the next window slot of its port in order and
       enters a one-entry issue stage. It is taken only while the retry queue
       has room for it.
   * - Issue
     - A read in the issue stage that meets a busy bank, a pending write or a
       non-empty retry list is deferred. One command issues per step, only with
       a command credit: the read side (an eligible retry head, round-robin,
       else the eligible new read) alternates with the oldest write.
   * - Bank state
     - A busy flag per bank, set by an issue or a refresh window and cleared
       at any time.
   * - Controller
     - Two command buffers. It executes buffered commands in any order, except
       that two commands to one cell keep their order when one of them is a
       write. A read's data goes straight into the window slot named by its
       tag, and each executed command returns one credit.
   * - Reorder window
     - Two slots per port. The oldest slot is released when its data is
       present and the port holds an egress credit.
   * - Egress receiver
     - One buffer per port. It drains at any time and then returns a credit.
   * - Scoreboard
     - The cells requested on each port, in order, with the age of the data
       that each read must return.

Data is the cell number and an age. Each new write of a cell makes every older
copy of that cell one step older, so a read must deliver age 0 and any stale or
later copy has a different age.

The model starts where a core reset leaves the slice and both partners: the
datapath empty, every credit counter at zero, the configuration not loaded,
and the controller and receivers holding all their buffers ungranted. Because
the partners are reset with the core, a core reset in mid-traffic leads back to
exactly this state, and a reset rule would add no state. It would also make the
liveness check empty, because a reset drains everything from any state.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Value
   * - Banks, cells
     - 2 banks, 2 cells, with each cell in its own bank or both in bank 0
   * - Egress ports, window slots
     - 2 ports (symmetric), 2 slots each
   * - Write queue, retry queue
     - 2 writes, 2 deferred reads in one pseudo-channel
   * - Credits
     - 2 controller buffers, 1 buffer per egress receiver, counters saturate
       at 3
   * - READ_WAIT_LIMIT
     - 2 steps

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Kind
   * - Every request is released once, in request order per port, with the
       data of the last write taken before it
     - errors at release: release never requested, out of request order,
       stale or later data
   * - No message arrives that its receiver does not expect
     - errors: a return whose tag is not outstanding, a read issued for a slot
       that is not allocated, a command without a credit, a controller or
       receiver overrun, a credit pulse beyond the hardware maximum
   * - Credits are conserved from zero after a core reset
     - invariant: counter, ungranted and held buffers add up to the
       partner's buffers
   * - A write waits for at most one read
     - invariant on the reads issued while the write queue is not empty
   * - Writes cannot starve a deferred read
     - invariant: at most READ_WAIT_LIMIT plus the write queue depth writes
       issue while a deferred read exists and no read issues
   * - No deadlock
     - liveness: from every state, a state in which every taken write and
       request has drained can be reached

The model leaves out the hash, data width, the register file and the fab_clk
domain, and the pipeline timing (the issue pipeline model covers it). Timers
are busy flags, so a refresh window is a busy flag too, and the starvation
guard counts write issues instead of cycles. Both banks share one retry pool,
and a retry list is a plain queue here, because the linked lists are in the
issue pipeline model. The environment obeys two rules of its own. A cell is
not written again while a read of it is outstanding (the index reuse rule),
and at most two writes of one cell are taken and not yet executed.

Issue pipeline model
--------------------

``model/voq_issue_pipe.m`` advances one core_clk cycle per rule. Each cycle
the environment offers a write, a read, both or neither, and between cycles it
may return a command credit or register a refresh window at its port flop.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Behaviour in the model
   * - Edge 2
     - A write enters the write queue and raises its bank's pending-write
       count, even when issue is stalled. A read enters the issue stage with a
       tag when the stage is free or leaves in this cycle.
   * - Edge 3
     - The conflict check and issue decision of the specification, including
       the alternation toggle, the round-robin pointer over retry heads and
       the command credit count. A conflicting read is appended to its list.
       A new read that is eligible but does not issue waits in the stage.
   * - Bank timers
     - T_RC = 2 and T_RFC = 3. Two decisions for one bank are at least T_RC
       edges apart. A refresh window is applied one edge after its port flop,
       and the bank's reads are not decided at the T_RFC edges after that.
       An issue and a refresh at one edge both act.
   * - Retry lists
     - Head in flops, the rest linked in a three-entry SRAM with one read port
       and one write port. The pseudo-channel keeps one spare entry taken from
       the free pool. A read deferred into an empty list goes into the head
       flops, and the spare becomes the list's reserved tail. A later append
       writes the read into the reserved tail with the spare as its next
       entry, so it is one SRAM write, registered at the decision and written
       in the next cycle. After a head issues, the next entry is read in the
       next cycle and loaded into the head, and the entry returns to the pool.
       A refill that reads the entry being written in that cycle takes the
       write data. When the last read of a list issues, its tail returns to
       the pool.
   * - Starvation guard
     - Counts cycles in which a deferred read exists and no read issues, and
       holds ing_ready low at READ_WAIT_LIMIT = 2 until a read issues.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Value
   * - Banks, cells
     - 2 tracked banks of one pseudo-channel, 2 cells, with each cell in its
       own bank or both in bank 0
   * - Reads
     - 4 tags, so at most 4 reads in the issue stage and the lists
   * - Retry SRAM
     - 3 entries, one spare
   * - Write queue, credits
     - 2 writes, 2 controller buffers
   * - Timing
     - T_RC = 2, T_RFC = 3, READ_WAIT_LIMIT = 2

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Kind
   * - Every SRAM entry has exactly one owner (the free pool, the spare or
       one list), so no entry is on two lists and free plus used is the total
     - invariant
   * - Each list holds its bank's deferred reads, oldest first, counting the
       head, the linked entries and the write in flight
     - invariant against a record of the deferral order
   * - A retry issues only as the oldest read of its bank, and a new read
       never passes a deferred read of its bank
     - errors at issue
   * - A read never issues while a write of its cell is queued
     - error at issue
   * - An append always finds a spare entry, never goes to a list that the
       same edge emptied, and no entry is written after it was freed
     - errors
   * - A write waits for at most one read, and writes cannot starve a
       deferred read
     - invariants, as in the message model
   * - Pending-write counts match the write queue
     - invariant
   * - No deadlock
     - liveness: the write queue, the issue stage and every list can drain

The model leaves out the edge 1 port flops and the registered ready outputs
(writes and reads arrive at edge 2), the edge 4 port registers, the hash, the
windows and the return path (a read leaves the model when it issues), and the
controller's timing (a credit may return in any cycle while the controller
holds a command). Both banks share one SRAM, as two tracked banks of one
pseudo-channel. Four tags limit the reads in the model to four. A refill
takes one cycle, where the RTL takes two, and the model returns an entry to
the pool at the edge it is released, where the RTL may return it later. The
later return only delays reuse, and T_RC of at least 4 covers the longer
refill.

Results
-------

The figures come from ``make model`` on two threads. The time includes the
liveness check.

.. list-table::
   :header-rows: 1

   * - Model
     - State bits
     - States
     - Rules fired
     - Time
     - Result
   * - voq_messages
     - 193
     - 5,488,092
     - 33,777,780
     - 177 s
     - pass
   * - voq_issue_pipe
     - 143
     - 1,097,304
     - 3,961,594
     - 68 s
     - pass

``make model-faults`` derives each faulty variant from the clean model with
sed into ``build/model/faults/`` and passes only when every variant fails with
the expected error. It takes about six minutes. Most of that is
messages_credit_bound, whose liveness failure shows only after the whole state
space has been explored.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Variant
     - Fault
     - Caught by
   * - messages_no_pending_check
     - a read ignores the pending-write count
     - release with stale data
   * - messages_no_index_rule
     - the environment rewrites a cell while its read is outstanding
     - release with later data
   * - messages_no_starvation_guard
     - ing_ready ignores the guard
     - writes starve a deferred read
   * - messages_no_alternation
     - the read side always wins
     - a write waits for more than one read
   * - messages_credit_reload
     - the command credit counter starts at the partner's buffer count
     - credit conservation
   * - messages_credit_bound
     - credits above the programmed bound are dropped, and the conservation
       invariant is removed
     - liveness (deadlock)
   * - messages_issue_unrecorded
     - the window does not record that a slot's read issued
     - a return whose tag is not outstanding
   * - pipe_no_pending_check
     - a read ignores the pending-write count
     - a read issued ahead of the write of its cell
   * - pipe_no_bypass
     - a refill ignores the write in the same cycle
     - the head is read from an entry not yet written
   * - pipe_entry_not_freed
     - a refill keeps its entry
     - an entry without an owner
   * - pipe_no_alternation
     - the read side always wins
     - a write waits for more than one read
   * - pipe_no_starvation_guard
     - ing_ready ignores the guard
     - writes starve a deferred read
   * - pipe_no_refill_start
     - no refill when a read is appended to the list at the edge its head
       issues
     - a read appended to a list that the same edge emptied
   * - pipe_no_room_check
     - the request port ignores the retry room
     - an append without a spare entry

Decisions made in the models
----------------------------

Where the specification leaves a choice, the models take the following one,
and the specification states it.

- A new read that is eligible but loses the cycle to a retry head or to the
  oldest write waits in the issue stage. It is deferred only if its bank has a
  conflict when it is checked again.
- The alternation toggle starts after a reset as if a write had won last, so
  the first contest goes to the read side. The toggle records the winner of
  every issue, also when only one side had a candidate.
- A read deferred into an empty list goes into the head flops and takes no
  SRAM write. It takes the spare entry as the list's reserved tail.
- A refill starts when the issued head has a linked entry behind it or when a
  read is appended to the same list at the same edge. The second case is the
  only one in which a refill reads the entry written in the same cycle.
- The entry that a refill reads is freed at the edge its data lands, even when
  the bypassed append writes it in the same cycle. The write then lands in a
  free entry and is harmless.
- The request port counts the free pool and the spare entry against every read
  that can still be appended. A list owns its reserved tail only while it
  holds reads, so the SRAM holds up to 128 deferred reads per pseudo-channel.
  In the model, counting deferred reads against the entries is just as safe.
  A list owns one entry more than it holds reads only while a refill is in
  flight. The RTL counts free entries, which stays safe with its later frees.
