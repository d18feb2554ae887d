=====================
Integrating voq_slice
=====================

voq_slice is a hard block that sits between the ingress side, the egress
scheduler with its four egress receivers, and one HBM channel controller. The
switch carries sixteen copies, one per channel. The block is flat, on ASAP7,
and is delivered as a layout with its abstract, timing and netlist views.
interface.rst specifies every port and register, and spec.rst describes the
design. This document lists what the chip must provide and what it gets.

Ports and budgets
=================

Every port is registered inside the block. The outside share is the delay
that the chip may spend between its own register and the block's pin, wire
included. Minimum delays are 0. The shares count from the mean arrival of the
clock at the block's port registers. The chip balances its clock to that
arrival, which the Liberty view gives. The block's pins are driven, in its
own analysis, by BUFx4_ASAP7_75t_R, and its outputs are loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 14 32

   * - Interface
     - Edge
     - Clock
     - Outside share
     - Partner
   * - ing\_
     - west, lower part
     - core_clk
     - 380 ps
     - ingress side
   * - req\_
     - north, centre
     - core_clk
     - 380 ps
     - egress scheduler
   * - egr0\_ to egr3\_
     - north, over each window
     - core_clk
     - 420 ps
     - egress receivers
   * - ctl\_
     - south
     - core_clk
     - 470 ps
     - channel controller, across a channel
   * - ahb\_
     - west, upper part
     - fab_clk
     - 2.0 ns
     - fabric AHB-Lite master
   * - core_clk, fab_clk, core_rst_n, fab_rst_n
     - west
     - 
     - 
     - clock and reset sources
   * - scan_en, scan_in, scan_out
     - west
     - tester clock
     - 3.0 ns in shift
     - tester

Clocks and resets
=================

core_clk runs at 943 ps and fab_clk at 4.0 ns, asynchronous to each other. In
scan shift both clock pins take the 100 MHz tester clock. No port runs on a
divided or derived clock.

core_rst_n and fab_rst_n are asynchronous, active low, and may be asserted and
released in any order and overlap in any way. Hold each low for at least 8
cycles of its own clock, with both clocks running. After fab_rst_n rises, the
fabric master starts its first transfer to the block no earlier than the
fourth fab_clk edge.

core_rst_n is also the reset of the channel controller and of the four egress
receivers. They must drop their queued work with it and grant their credits
again after it. Their first credit pulse must come no earlier than 4 core_clk
cycles after core_rst_n rises, because the block's reset synchronizer may
still hold earlier pulses off.

Credit protocols
================

The controller's commands and each egress port are credited. Every partner
grants one credit for each free buffer by holding its credit input high for
one cycle per credit, and the block sends at most one transfer per credit. The
block's counts start at 0 after core_rst_n and saturate at 63. A partner with
more than 63 buffers can therefore only use 63.

Program CTL_CREDITS with the controller's command buffers and EGR_CREDITS with
each egress receiver's buffers. They do not limit the traffic. A pulse beyond
them is counted in EXCESS_CREDITS, which tells you that a partner grants more
than it holds.

The controller must meet these rules:

- It accepts every command that it has a credit for, one per cycle.
- It executes the commands to one address in the order in which it samples
  them, so that a read returns the last write before it.
- It returns each read exactly once with its tag, in any order and at most one
  per cycle, and never waits, because the block cannot stall a return.
- It signals refresh windows on ctl_ref\_ and keeps the exact DRAM timing
  itself. The block's bank timers only avoid conflicts.

An all-bank refresh window holds every read for its length, while writes
keep the command port busy. Reads then catch up after the window.

Each egress receiver takes one cell in every cycle in which egrN_valid is
high.

Index reuse
===========

The egress scheduler and the ingress side must keep one rule between them. A
cell index {qid, seq} may be written again only after the data of its earlier
read has left on the egress port. Because seq has 14 bits, a queue must not
run 16,384 cells ahead of its oldest read that has not been released. Writes
are never deferred, and a write that breaks the rule can overtake a deferred
read, which then returns the wrong cell.

Bank timing
===========

A full DRAM row cycle cannot be hidden at one access per cycle. A 45 ns row
cycle is 48 cycles, and 32 banks at one access per cycle would need each bank
free again after 32. T_RC is therefore the controller's bank occupancy per
access, which its open-row scheduling keeps short, and not the row cycle.
Program T_RC to at most NUM_BANKS / 2 for the 540 Gb/s target (16 with 32
tracked banks, 8 with 16). Larger values are legal up to 63 but lower the
share of reads, and spec.rst derives the bound.

Scan
====

scan_en is 0 in functional use. In shift there are 17 chains, scan_in[15:0]
and scan_out[15:0] on core_clk and scan_in[16] and scan_out[16] on fab_clk, of
about 600 flops each. No chain mixes the domains, and the chains can be joined
into the chip's chains per domain without lockup latches. Apply both resets
after scan use.

Power and routing
=================

The block has one supply, VDD and VSS, at a nominal 0.7 V. Its grid uses M1
and M2 rails, M5 straps, and a mesh on M8 and M9. Signals route on M1 to M7,
and no signal of the block uses M8 or M9.

The chip feeds the block through its bumps, which land on the block's M9
straps at a regular pitch over the whole block. The block's static IR drop is
checked from those M9 points down to the cells against 3% of the supply (21
mV). The drop from the bumps to M9 lies outside the block and adds to it, so
the chip's share must be budgeted on top.

25% of the M6 and M7 tracks over the block are reserved, in a fixed stripe
pattern, for the chip's feedthrough routing. The block puts no wire or via on
them, and its LEF leaves them free of obstructions. Clock nets above the leaf
buffers use M6 and M7 outside the reserved stripes.

Views
=====

``make views`` builds every hand-off view from a clean checkout with the
installed tools:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the block with the SRAM macros
   * - LEF
     - abstract with pins, obstructions and the reserved tracks
   * - Liberty
     - timing model of the block at the slow and fast corners
   * - netlist
     - routed Verilog netlist
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the func and shift modes

Because the SRAM views are typical only, the timing of every path through a
macro is an estimate that carries a 10% derate.

Sign-off status
===============

The README gives the sign-off status of the delivered views and lists every
target that is not yet met.
