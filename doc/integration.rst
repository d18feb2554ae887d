=====================
Integrating voq_slice
=====================

voq_slice is a hard block that sits between the ingress side, the egress
scheduler with its four egress receivers, and one HBM channel controller. The
switch carries sixteen copies, one per channel. The block is flat, on ASAP7,
and you receive it as the hand-off views built by ``make views``.
interface.rst specifies every port and register, and spec.rst describes the
design. This document lists what the chip must provide and what it gets.
The block comes in two grades with one abstract, for a core_clk of 1.06 GHz
and of 1.2 GHz; Release 1.2 below says how to choose one and what differs.
Integrate the ECO 3 database of your grade (Release 1.5); the sections of
the earlier releases say what each of them changed.

The measured figures below come from the routed layout of run route_9 (flow
commit 0212501) and its whole sign-off run signoff_4. ``make measure``
prints every table of this document from the routed database and the
sign-off reports, so the figures can be taken again from a later layout. The
run of each table is named above it.

Ports and budgets
=================

Every port is registered inside the block. The outside share is the delay
that the chip may spend between its own register and the block's pin, wire
included. Minimum delays are 0. The shares count from the mean arrival of the
clock at the block's registers (see Clocks). The block's pins are driven, in
its own analysis, by BUFx4_ASAP7_75t_R, and its outputs are loaded with 10 fF.

The pins of each group, their edge and layer, and where they lie along the
edge (x on the north and south edges, y on the west edge, from the die's
lower left corner) are taken from the routed layout of route_9. The budgets
are the constraints' maximum delays in the func mode, and in the shift mode
for the scan pins. Nothing is placed on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 7 15 10 12 12

   * - Group
     - Edge
     - Layer (pins)
     - Pins
     - Along the edge (um)
     - Clock
     - Input delay
     - Output delay
   * - ing\_
     - west
     - M4 (538)
     - 538
     - 1.4 to 80.9
     - core_clk
     - 380 ps
     - 380 ps
   * - ahb\_
     - west
     - M4 (82)
     - 82
     - 102.9 to 145.8
     - fab_clk
     - 2.0 ns
     - 2.0 ns
   * - core_clk
     - west
     - M4 (1)
     - 1
     - 81.2 to 81.2
     - none
     - none
     - none
   * - core_rst_n
     - west
     - M4 (1)
     - 1
     - 81.8 to 81.8
     - none
     - none
     - none
   * - fab_clk
     - west
     - M4 (1)
     - 1
     - 101.8 to 101.8
     - none
     - none
     - none
   * - fab_rst_n
     - west
     - M4 (1)
     - 1
     - 102.4 to 102.4
     - none
     - none
     - none
   * - scan_en, scan_in, scan_out
     - west
     - M4 (35)
     - 35
     - 82.3 to 101.2
     - core_clk, fab_clk
     - 3.0 ns (shift)
     - 3.0 ns (shift)
   * - req\_
     - north
     - M3 (16), M5 (15)
     - 31
     - 128.4 to 132.3
     - core_clk
     - 380 ps
     - 380 ps
   * - egr0\_
     - north
     - M3 (257), M5 (257)
     - 514
     - 31.8 to 81.3
     - core_clk
     - 420 ps
     - 420 ps
   * - egr1\_
     - north
     - M3 (257), M5 (257)
     - 514
     - 82.3 to 128.3
     - core_clk
     - 420 ps
     - 420 ps
   * - egr2\_
     - north
     - M3 (257), M5 (257)
     - 514
     - 132.9 to 182.4
     - core_clk
     - 420 ps
     - 420 ps
   * - egr3\_
     - north
     - M3 (257), M5 (257)
     - 514
     - 183.4 to 234.0
     - core_clk
     - 420 ps
     - 420 ps
   * - ctl_wdata
     - south
     - M3 (256), M5 (256)
     - 512
     - 2.2 to 39.0
     - core_clk
     - none
     - 470 ps
   * - ctl_cmd\_, ctl_ref\_, ctl_cmd_credit
     - south
     - M3 (21), M5 (21)
     - 42
     - 116.6 to 119.6
     - core_clk
     - 470 ps
     - 470 ps
   * - ctl_rtn\_
     - south
     - M3 (261), M5 (260)
     - 521
     - 40.2 to 233.9
     - core_clk
     - 470 ps
     - none

The partners are the ingress side (ing\_), the egress scheduler (req\_), the
four egress receivers (egrN\_), the channel controller across a channel
(ctl\_), and the fabric's AHB-Lite master (ahb\_). The 521 ctl_rtn\_ pins lie
on both sides of the command pins, under the window columns. The clock and
reset pins lie between the ingress and scan pins.

Clocks
======

core_clk runs at 943 ps and fab_clk at 4.0 ns, asynchronous to each other. In
scan shift both clock pins take the 100 MHz tester clock. No port runs on a
divided or derived clock.

The block's trees insert the delays below (route_9, parasitics of signoff_4,
each corner in a timing session of its own). An arrival is the midway point
between the early and late arrival, which the 5% OCV derates set apart. Port
registers are the registers that take data from a budgeted input or drive a
budgeted output. The SRAM clock pins hang on the register tree.

.. list-table::
   :header-rows: 1
   :widths: 11 8 8 20 11 20 14

   * - Clock
     - Corner
     - Flops
     - Insertion min / mean / max (ps)
     - Port registers
     - Port registers min / mean / max (ps)
     - SRAM clock pins (ps)
   * - core_clk
     - SS
     - 9303
     - 231.7 / 236.8 / 246.2
     - 5259
     - 231.7 / 236.1 / 242.7
     - 237.7 to 254.2
   * - core_clk
     - FF
     - 9303
     - 136.9 / 143.8 / 151.7
     - 5259
     - 136.9 / 144.2 / 148.7
     - 139.4 to 154.9
   * - fab_clk
     - SS
     - 202
     - 127.9 / 130.7 / 137.9
     - 132
     - 127.9 / 130.2 / 136.6
     - none
   * - fab_clk
     - FF
     - 202
     - 73.8 / 76.0 / 85.4
     - 132
     - 73.8 / 76.0 / 83.1
     - none

The port budgets count from the mean arrival over all registers of the clock,
236.8 ps for core_clk and 130.7 ps for fab_clk at SS (143.8 ps and 76.0 ps at
FF). Balance the chip's tree so that the chip's registers at these ports see
that mean. The port registers of each interface then lie within the spread
below (route_9).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 30 30

   * - Interface
     - Clock
     - Registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ing\_
     - core_clk
     - 2077
     - 231.7 / 234.5 / 239.0
     - 140.5 / 143.3 / 146.2
   * - req\_
     - core_clk
     - 32
     - 235.7 / 237.0 / 238.7
     - 138.7 / 139.9 / 142.7
   * - egr\_
     - core_clk
     - 2056
     - 235.6 / 237.9 / 242.7
     - 143.1 / 145.2 / 148.1
   * - ctl\_
     - core_clk
     - 1094
     - 232.7 / 235.8 / 240.4
     - 136.9 / 144.1 / 148.7
   * - ahb\_
     - fab_clk
     - 132
     - 127.9 / 130.2 / 136.6
     - 73.8 / 76.0 / 83.1

Resets
======

core_rst_n and fab_rst_n are asynchronous, active low, and may be asserted and
released in any order and overlap in any way. Hold each low for at least 8
cycles of its own clock, with both clocks running. Inside the block a reset
takes effect, and ends, two or three rising edges of its clock after the pin
changes, and no port of that domain takes a transfer while it is in effect.
After fab_rst_n rises, the fabric master starts its first transfer to the
block no earlier than the fourth fab_clk edge.

core_rst_n is also the reset of the channel controller and of the four egress
receivers. They must drop their queued work with it and grant their credits
again after it. Credit pulses, returns and refresh windows sampled at the
first two rising edges of core_clk after core_rst_n rises are ignored, those
at the third may be, and from the fourth on every one counts. Send no credit
pulse that is sampled before the fourth. After a core reset the block loads
its configuration from the register file before ing_ready and req_ready rise,
within 32 fab_clk cycles when the fab domain is out of reset. voq_slice ports
and registers (Resets) gives the outcome of each reset alone and of
overlapping resets.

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

scan_en is 0 in functional use, and the block has no other test pin. For
shift, hold scan_en at 1 and drive both clock pins with the tester clock at
10 ns. scan_en also opens every clock gate, so every chain shifts on every
edge. The scan pins have 3.0 ns in and out in shift, counted from the mean
clock arrival as in the func mode. The chains of route_9 are:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Chains
     - Ports
     - Flops a chain
     - Flops
   * - core_clk
     - 16
     - scan_in[15:0]
     - 581 to 582
     - 9303
   * - fab_clk
     - 1
     - scan_in[16]
     - 202
     - 202

A load takes 582 shifts, 5.82 us at 10 ns. Each flop passes QN to the next
flop's scan input, so a chain inverts once per flop, and a pattern comes out
of a chain of odd length inverted. The layout flow writes every chain's flops
in order to scan_chains.txt beside the routed database. No chain mixes the domains, and the chains can be
joined into the chip's chains per domain without lockup latches. Apply both
resets after scan use.

Power
=====

The block has one supply, VDD and VSS, at a nominal 0.7 V. Its grid uses M1
and M2 rails, M5 straps, and a mesh on M8 and M9. M6 and M7 carry only the
via stacks from M5 to M8. Signals route on M1 to M7, and no signal of the
block uses M8 or M9. The straps of the top layers in route_9 are (centres
from the die's lower left corner):

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 18 18 12

   * - Layer
     - Net
     - Direction
     - Width (um)
     - Pitch of the net (um)
     - First centre (um)
     - Straps
   * - M8
     - VDD
     - horizontal
     - 1.600
     - 8.192
     - 1.556
     - 18
   * - M8
     - VSS
     - horizontal
     - 1.600
     - 8.192
     - 5.652
     - 18
   * - M9
     - VDD
     - vertical
     - 1.600
     - 10.240
     - 4.160
     - 23
   * - M9
     - VSS
     - vertical
     - 1.600
     - 10.240
     - 9.280
     - 22

The chip feeds the block through bumps that land on the block's M9 straps.
The block's IR analysis models them as a 16 um bump of each rail every 50 um
in x and y, the first VDD bump centred at 12.5 um and the VSS bumps half a
pitch (25 um) away in both directions. Each bump feeds the M9 straps of its
rail that run under it. Place the chip's bumps on that pattern, or closer,
over the straps of their rail. With 10.24 um between the straps of one rail,
a 16 um bump always covers at least one of them.

In the hierarchy the IR limit of 3% (21 mV at 0.7 V) is shared between the
block and the chip above it, because their drops add. The block's static drop
from the bumps to its cells, measured by signoff_4 on route_9 with the
workload's activity and 3.5 mW for each SRAM, leaves the chip this share
from its supply to the bumps:

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 26 22

   * - Rail
     - Block's drop
     - Limit
     - Left to the chip
     - Bump feed points
   * - VDD
     - 8.9 mV (1.28%)
     - 21 mV (3%)
     - 12.1 mV (1.72%)
     - 27
   * - VSS
     - 9.4 mV (1.34%)
     - 21 mV (3%)
     - 11.6 mV (1.66%)
     - 24

The block draws 55.1 mW on the workload at TT (signoff_4), about 79 mA.

Routing over the block
======================

25% of the M6 and M7 tracks over the block are reserved, in a fixed stripe
pattern, for the chip's feedthrough routing. The pattern is tied to the die's
lower left corner. On each layer the tracks start at the first track and
repeat at the pitch, and in every period of tracks the reserved ones form one
band:

.. list-table::
   :header-rows: 1
   :widths: 8 11 11 9 15 14 12 20

   * - Layer
     - Direction
     - First track (um)
     - Pitch (um)
     - Period
     - Reserved tracks of each period
     - Reserved band (um)
     - Reserved tracks
   * - M6
     - horizontal
     - 0.016
     - 0.064
     - 64 tracks, 4.096 um
     - 48 to 63
     - 1.024
     - 576 of 2304 (25.0%)
   * - M7
     - vertical
     - 0.016
     - 0.064
     - 12 tracks, 0.768 um
     - 9 to 11
     - 0.192
     - 921 of 3691 (25.0%)

The block leaves the reserved tracks open. It puts no wire or via on them,
which the rules report on the routed database checks, and the LEF leaves them
free for the chip. Clock nets above the leaf buffers use M6 and M7 outside
the reserved stripes.

Figures that rest on the SRAM views
===================================

The SRAM macros (fakeram7_64x256 and fakeregfile_128x64) have one Liberty
view, at the typical corner. Timing reads that same view at SS and at FF, and
the constraints derate its delays by 10% in both directions at every corner.
These figures therefore rest on the typical view and are estimates:

- the slack of every path that starts or ends at a macro, such as the return
  data into the windows and the window and retry reads;
- the arrival at the SRAM clock pins in the clock table, whose loads come from
  the same view;
- the block's IR drop, in which each macro counts 3.5 mW on top of the
  placeholder's own power;
- any arc through a macro in the hand-off timing views.

The port budgets, the clock insertion at the flops and the port register
spread do not depend on the SRAM views.

Hand-off views
==============

``make views`` builds every view from the final routed database into
``build/views/``, and ``make views-update`` copies the abstract and the two
timing models into ``views/``, where sign-off holds them to the views just
built. The figures in this section come from the views of route_9, built in
the run of sign-off 4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``voq_slice.gds``
     - the layout, SRAMs as empty macros to be merged with their own layouts
   * - ``voq_slice.lef``
     - the abstract, with M1 to M5 and M8 blocked over the die, M6 and M7
       blocked only between the reserved bands, and VDD and VSS as pins on the
       M9 straps
   * - ``voq_slice_slow.lib``, ``voq_slice_fast.lib``
     - timing models at SS and FF, each written in a session of its own
   * - ``voq_slice.v``
     - the routed netlist with supply connections, fill left out
   * - ``voq_slice_slow.spef``, ``voq_slice_fast.spef``
     - parasitics of the routed layout at both corners
   * - ``voq_slice_func.sdc``, ``voq_slice_shift.sdc``
     - stand-alone constraints of both modes, with every port delay referred
       to a register of the routed tree (``-reference_pin``)
   * - ``voq_slice_rules.rpt``
     - the manufacturability rules report of the routed database (cell
       padding, reserved stripes, clock layers), with the count of violations
       for each rule

The abstract check (``make check-lef``) finds no M6 or M7 obstruction on a
reserved band, every signal pin on its planned edge and layer (north 2,087
on M3 and M5, south 1,075 on M3 and M5, west 659 on M4), and all 27 VDD and
24 VSS bump points on a strap of their net. ``make check-lef-bad`` shows it
failing on the abstract that blocks every layer.

The rules report of route_9 (``build/views/voq_slice_rules.rpt``) counts 0
violations of each rule: padding among 17,495 cells that need it, the
reserved stripes among 107,820 shapes of M6 and M7, and the clock layers on
the 177 clock nets above the leaf buffers. ``make views`` fails when the
report does not pass, and ``make rules-report-bad`` shows the report failing
on broken copies of the placed database.

The hand-off constraints were read back at SS and FF against the project's
own. They constrain the same ports with the same clocks, and the worst
slacks agree within 2.4 ps (shift, FF, fab_clk setup). Every hold slack is
the same. A slack can move because the hand-off file names one reference
register for both corners, where the project's constraints take the mean
arrival of each.

Note that the kit's sequential views give each clock gate a falling clock
arc under the condition ENA + !ENA * SE beside its plain arc. With scan_en
held at 1 in shift, OpenSTA then drops the plain arc, so the flops behind
clock gates launch and capture nothing, and only 7,207 of the 23,991
endpoints are timed. The read-back, like sign-off, reads copies of these
views without that condition. If you time the shift mode with the views as
the kit ships them, make the same edit, or the shift checks of most flops
are silently left out.

The timing models were written from the functional constraints without a
driving cell, which would otherwise count into every arc. They carry no
on-chip variation, so you must apply your 5% derate to them as to any cell.
With that derate, the slack at the ports of each interface differs from the
routed block's own timing by at most 0.49 ps at SS and 0.28 ps at FF (ing,
req, egr, ctl and ahb ports, setup and hold). The scan ports are not
modelled for the shift mode. In the func mode their paths are bounded by
``set_max_delay -ignore_clock_latency``, which a model with the clock
latency folded in can't represent, so their arcs differ by up to 242 ps.
Time scan in the shift mode on the block itself, or with the hand-off
constraints of that mode.

Release 1.1
===========

Release 1.1 is an ECO of route_9 that recovers power and area
(spec.rst, Targets of release 1.1): every flop and the 80 SLVT clock gates
go from their faster flavours to RVT, and 3,890 of the 5,967 hold buffers
are taken out. ``make recovery`` builds it into ``build/recovery/``,
``make views-recovery`` writes its hand-off views into
``build/recovery/views/`` by the same steps as ``make views``, and the
committed abstract and models of release 1.1 are in ``views/recovery/``.
The release 1.0.1 views stay buildable by ``make views``. The figures of
this section come from run recovery_4 and its whole sign-off
recovery_signoff_1.

What does not change:

* Ports, pin positions, pin layers and pin order, the outline, the macros,
  the power grid, the bump pattern and the routing keep-outs. The abstract
  ``views/recovery/voq_slice.lef`` is byte for byte the release's.
* The function: sign-off proves the ECO's netlist equal to the release's,
  and the bench passes on it, 542.0 Gb/s on the RTL and 541.5 to 542.0 Gb/s
  on the routed netlist from four start states.
* The constraints of both modes, the port budgets and the scan chains.

What changes:

* The timing models ``voq_slice_slow.lib`` and ``voq_slice_fast.lib``.
  With your 5% derate, their port slacks differ from the routed block's by
  at most 0.93 ps on the interface ports (0.49 ps in release 1.0.1). Setup
  inside the block is +46.3 ps at SS and hold +9.5 ps at FF, both modes.
* The clock arrivals, from which the port budgets count. RVT flops load
  the tree a little more, and the RVT clock gates delay their branches. The
  mean arrival over all registers of each clock, which the hand-off
  constraints refer to:

  .. list-table::
     :header-rows: 1
     :widths: 20 20 30 30

     * - Clock
       - Corner
       - Release 1.0.1 (ps)
       - Release 1.1 (ps)
     * - core_clk
       - SS
       - 236.8
       - 243.8
     * - core_clk
       - FF
       - 143.8
       - 146.0
     * - fab_clk
       - SS
       - 130.7
       - 141.8
     * - fab_clk
       - FF
       - 76.0
       - 79.7

  Balance the chip's tree to the new means. The port registers lie within
  11.4 ps of the mean for core_clk at SS (7.0 ps before; sign-off's limit is
  47.2 ps) and within 25.0 ps for fab_clk (limit 200 ps). The fab_clk
  figure is ``u_cfg_sync.fab_view``, a register behind a swapped clock gate;
  the AHB budget of 2.0 ns leaves it far inside.
* The hand-off constraints name the reference registers of the 1.1 tree
  (``build/recovery/views/voq_slice_func.sdc`` and
  ``voq_slice_shift.sdc``). Use those with the 1.1 views, not the release's.
* Power: 54.57 mW on the workload at TT (55.08 mW), of which the standard
  cells draw 13.40 mW (13.91 mW). The static drop is 8.8 mV on VDD and
  9.4 mV on VSS, so the share left to the chip stays as in Power above.
* The GDS, the netlist and the parasitics, since cells were swapped and
  removed and 7,613 nets rerouted.

Release 1.1.1
=============

Release 1.1.1 corrects the bench and documents on the database of release
1.1. Take the views of release 1.1 as they are: the RTL, the constraints,
the layout and every hand-off view are unchanged, and ``make
views-recovery`` rebuilds them. Two statements of voq_slice ports and
registers are new, and firmware may rely on them:

* A setting write takes 8 wait states when each synchronizer takes two
  edges, and at most 10 (Timing).
* A setting write that waits on the core when the core enters reset ends
  with ERROR by the 9th rising edge of fab_clk after core_rst_n falls, or by
  the 11th when it waits behind the core's configuration load (Errors).

Release 1.2
===========

Release 1.2 adds the 1.2 GHz grade of the block, voq_slice-1200, for a chip
whose core_clk runs at 1.2 GHz (833 ps at SS). The release's databases and
views for 1.06 GHz are unchanged. The figures of this section come from run
grade_3 and its whole sign-off grade_signoff_3 (runs/grade_1.rst).

Choosing a grade
----------------

Take the grade of your core_clk. The 1.06 GHz views (``views/recovery/``,
release 1.1's recovery_4) are timed at 943 ps and are not signed off at a
shorter period. The 1.2 GHz views (``views/1200/``, built by ``make
GRADE=1200 views`` into ``build/1200/views/``) are timed at 833 ps. Neither
grade is signed off at another period, and at 1.06 GHz the 1.06 GHz grade
draws less power. fab_clk (4.0 ns) and the 100 MHz scan shift are the same
in both grades.

What does not change
--------------------

* The abstract: ``views/1200/voq_slice.lef`` equals ``views/voq_slice.lef``
  and ``views/recovery/voq_slice.lef`` byte for byte, so the outline, the
  pins with their layers and places, the pin order, the routing keep-outs
  on M6 and M7 and the supply pins on the M9 straps are the same. A chip
  floorplan made for one grade takes the other.
* The function, the ports and registers (voq_slice ports and registers),
  the scan chains and the reset behaviour: the grade is the same RTL, and
  sign-off proves its netlist against that RTL and runs the bench on it at
  0.833 ns.
* The power grid, the bump pattern and the macros' places.

What changes
------------

* The port budgets, which keep their share of the period. Close your side
  of each core_clk port within the outside share below, counted from the
  block's mean clock arrival as in Ports and budgets:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Ports
       - Outside share, 1.06 GHz
       - Outside share, 1.2 GHz
     * - ing\_ and ing_ready
       - 380 ps
       - 336 ps
     * - req\_ and req_ready
       - 380 ps
       - 336 ps
     * - egrN\_ and egrN_credit
       - 420 ps
       - 371 ps
     * - ctl\_
       - 470 ps
       - 415 ps
     * - ahb\_ (fab_clk)
       - 2.0 ns
       - 2.0 ns
     * - scan\_ (shift)
       - 3.0 ns
       - 3.0 ns

* The hand-off constraints (``build/1200/views/voq_slice_func.sdc`` and
  ``voq_slice_shift.sdc``): core_clk at 833 ps, the budgets above, and 833 ps
  for every bound of one core period (crossings, resets, scan pins in func
  and functional pins in shift).
* The timing models ``views/1200/voq_slice_slow.lib`` and
  ``voq_slice_fast.lib``. With your 5% derate their port slacks differ from
  the routed block's by at most 1.24 ps on the interface ports; the scan
  ports differ by up to 260 ps, as in the other grade (Hand-off views).
  Inside the block setup is +81.5 ps at SS and hold +10.1 ps at FF, both
  modes.
* The clock arrivals, from which the budgets count. The mean arrival over
  all registers of each clock:

  .. list-table::
     :header-rows: 1
     :widths: 20 20 30 30

     * - Clock
       - Corner
       - 1.06 GHz, release 1.1 (ps)
       - 1.2 GHz (ps)
     * - core_clk
       - SS
       - 243.8
       - 253.5
     * - core_clk
       - FF
       - 146.0
       - 155.8
     * - fab_clk
       - SS
       - 141.8
       - 132.6
     * - fab_clk
       - FF
       - 79.7
       - 79.1

  The port registers lie within 5.3 ps of the mean for core_clk at SS
  (sign-off's limit at 833 ps is 41.7 ps) and within 2.3 ps for fab_clk.
* Power: 61.80 mW on the workload at TT (54.57 mW at 1.06 GHz), of which the
  SRAMs draw 46.41 mW, 39.6 mW of it the fixed 3.96 mW of each macro that
  the grade's limits give. That is about 88 mA at 0.7 V. The static drop is
  9.3 mV (1.33%) on VDD and 10.4 mV (1.48%) on VSS, which leaves the chip
  11.7 mV on VDD and 10.6 mV on VSS of the 21 mV limit.
* The GDS, the netlist, the parasitics and the rules report (0 violations),
  since the grade is placed and routed on its own: RVT flops where the
  1.06 GHz slice has LVT ones, 42,702 placed cells and 6,366.8 um2 against
  recovery_4's 40,189 and 6,229.5 um2.

Release 1.3: functional ECO 1
=============================

Release 1.3 puts functional ECO 1 into both databases that ship. It adds the
READ_WAIT_LIMIT setting at offset 0x48 (voq_slice ports and registers, Read
wait limit), with which your product sets how long a deferred read may wait
before ingress is held. Integrate the ECO 1 database of your grade:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Grade
     - Database
     - Views
     - Sign-off configuration
   * - 1.06 GHz
     - ECO 1 on recovery_4 (``make eco1``, build/eco1)
     - ``views/eco1/``, and ``make views-eco1`` for the rest
     - signoff/voq_slice_eco1.toml
   * - 1.2 GHz
     - ECO 1 on grade_3 (``make GRADE=1200 eco1``, build/1200/eco1)
     - ``views/1200_eco1/``, and ``make GRADE=1200 views-eco1`` for the rest
     - signoff/voq_slice_1200_eco1.toml

Programming the limit
---------------------

After reset the limit is 320 and the block behaves as the released
databases do. To change it, write READ_WAIT_LIMIT while the core is out of
reset, as you write T_RC. The write completes once the core has taken the
value, and the guard uses it from then on. A value whose bits 8:0 are 0 gets
ERROR and changes nothing. You can write it at any time, also under traffic
(Requests that meet gives the outcome of a write while the counter runs).
The limit is kept through a fab reset, and the core reloads the register
file's value after a core reset, as it does every setting.

Choose the limit from the longest time that your egress side can wait for a
deferred read and the write bandwidth that you need. A read is sent at least
once in every READ_WAIT_LIMIT + T_RC + 16 cycles in which a deferred read
exists, while the controller grants a credit in every cycle and sends no
refresh window. Below 319 a refresh window and a row cycle together can hold
ingress, which costs write cycles during refresh.

What does not change
--------------------

* The abstract: ``views/eco1/voq_slice.lef`` and
  ``views/1200_eco1/voq_slice.lef`` equal ``views/voq_slice.lef`` byte for
  byte, so a chip floorplan made for the released databases takes the ECO
  databases unchanged.
* The ports, the clocks, the port budgets and every register but 0x48.
* Every cell of the base but those that the ECO adds, rewires or removes.
  Sign-off's frozen table holds the rest to the base's master, place, logic
  and clock (specification, Implementation of the ECO).

What changes
------------

* Offset 0x48 is READ_WAIT_LIMIT, and offsets from 0x4C up get ERROR.
* The timing inside the block. Setup is +32.2 ps (func) and +183.4 ps
  (shift) at SS and hold +7.9 ps at FF on ECO 1 of recovery_4, and +80.6 ps,
  +9.5 ps and +6.9 ps on ECO 1 of grade_3 (eco1_signoff_1 and
  eco1_grade_signoff_1, runs/eco1_1.rst). Workload power at TT is 54.51 mW
  and 61.71 mW.
* The timing models, ``views/eco1/voq_slice_slow.lib`` and
  ``voq_slice_fast.lib`` (and those of ``views/1200_eco1/``), are rebuilt
  from the ECO databases.
* Scan: the 27 new registers are in the chains of their neighbours. The
  core_clk chain that holds the configuration copy grows by 18 flops (chain
  11 to 600 at 1.06 GHz, chain 10 to 599 at 1.2 GHz), and the fab_clk chain
  16 grows to 211. The chain order is build/eco1/scan_chains.txt (and
  build/1200/eco1/scan_chains.txt), which your pattern generation must use.

Release 1.4: spare cells and functional ECO 2
=============================================

Release 1.4 adds spare cells to both databases that ship, as a change of
their base layers, and then makes functional ECO 2 on them as a change of
metal and vias alone. ECO 2 restarts RETRY_HIGH_WATER at each read of it
(voq_slice ports and registers, Retry high-water mark). Integrate the ECO 2
database of your grade:

.. list-table::
   :header-rows: 1
   :widths: 14 36 22 28

   * - Grade
     - Database
     - Views
     - Sign-off configuration
   * - 1.06 GHz
     - ECO 2 on the spare database of recovery_4 (``make spares`` and
       ``make eco2``, build/eco2)
     - ``views/eco2/``, and ``make views-eco2`` for the rest
     - signoff/voq_slice_eco2.toml
   * - 1.2 GHz
     - ECO 2 on the spare database of grade_3 (``make GRADE=1200 spares``
       and ``make GRADE=1200 eco2``, build/1200/eco2)
     - ``views/1200_eco2/``, and ``make GRADE=1200 views-eco2`` for the
       rest
     - signoff/voq_slice_1200_eco2.toml

The spare databases themselves (build/spares and build/1200/spares, signed
off as voq_slice-spares and voq_slice-1200-spares) are the bases of ECO 2
and of every later metal-only fix. Each ECO 2 database has exactly their
base layers, so the base layers that you tape out with ECO 2 carry the
spares.

Reading the retry high-water mark
---------------------------------

In the earlier databases RETRY_HIGH_WATER kept the largest number of
deferred reads since the core reset, and you saw one peak for each reset.
In the ECO 2 databases each read returns the peak since the previous read
and restarts the mark, so a driver that reads it at a fixed interval gets
the peak of each interval, with no sample lost between two reads. Software
that relied on one peak for each reset must change, and these rules hold:

- Let one agent alone read RETRY_HIGH_WATER. A read from a debugger or a
  second driver restarts the mark and takes that part of the interval away.
- The first read after a core reset returns the peak since that reset.
- After a fab reset, read the register once and discard the value, because
  a read that the fab reset cut off may or may not have restarted the mark.
- A read that gets ERROR, for example while STATUS bit 1 shows the core in
  reset, does not restart the mark. A core reset clears it, as before.

Every other register behaves as in release 1.3, READ_WAIT_LIMIT included,
and a read of any other counter does not touch the mark.

What the spares are for
-----------------------

Each spare database carries groups of spare cells (specification, Spare
cells): inverters, two-input NAND and NOR gates, an AND-OR and an OR-AND
gate, an XOR gate, a buffer and one scan flop in each group, with every
input tied low. The groups stand on a 24 um grid over the logic and a 12 um
grid over the control and counter logic. They let a fault that is found
after the base layers have been made be fixed on the metal and via masks
alone. A later fix of that kind works as ECO 2 does:

1. It takes the nearest spares that the spare map lists as reachable.
2. It cuts their inputs free of the tie wire, connects them to the nets of
   the fix and routes only the changed nets, with every other wire held.
3. A spare flop that it uses gets its clock from the nearest leaf net of its
   clock domain and is stitched into a chain of that domain. The chain list
   then changes, and your pattern generation must use the new one.
4. Its own sign-off configuration holds the base layers and the placement
   of the spare database, and lists the masks that changed.

Such a fix reaches the chip as new metal and via masks of the block, over
base layers that are already made.

What does not change
--------------------

* The ports, the pin positions, layers and order, the outline and the
  routing keep-outs on M6 and M7. The frozen tables of the spare and ECO 2
  configurations hold all of these to ECO 1, so the abstracts
  ``views/eco2/voq_slice.lef`` and ``views/1200_eco2/voq_slice.lef`` hold
  the release's pins, layers and outline, and a chip floorplan made for the
  earlier databases takes the ECO 2 databases unchanged. The files are not
  ECO 1's byte for byte: they list the VDD and VSS pins first instead of
  last, and sorted they are the same. Each ECO 2 abstract is its spare
  database's byte for byte.
* The clocks, the port budgets and the power grid with its bump pattern.
* The scan chains of ECO 1. The spare flops sit outside every chain, and
  ECO 2 adds no register.

What changes
------------

* RETRY_HIGH_WATER restarts at each read, as above.
* The GDS and the netlist, which hold the spare cells and their tie cells,
  and the few spares that ECO 2 connects. The parasitics and the timing
  models are rebuilt from each ECO 2 database.
* The timing inside the block and the power, which sign-off measures on
  each ECO 2 database. The README gives the figures of the databases to
  integrate.

Release 1.5: functional ECO 3
=============================

Release 1.5 makes functional ECO 3 on both ECO 2 databases, as a change of
metal and vias alone. It repairs how the configuration and counter crossings
meet a core reset of about 8 to 10 core_clk cycles (spec.rst, Functional
ECO 3). Integrate the ECO 3 database of your grade:

.. list-table::
   :header-rows: 1
   :widths: 14 36 22 28

   * - Grade
     - Database
     - Views
     - Sign-off configuration
   * - 1.06 GHz
     - ECO 3 on the ECO 2 database of recovery_4 (``make eco3``,
       build/eco3)
     - ``views/eco3/``, and ``make views-eco3`` for the rest
     - signoff/voq_slice_eco3.toml
   * - 1.2 GHz
     - ECO 3 on the ECO 2 database of grade_3 (``make GRADE=1200 eco3``,
       build/1200/eco3)
     - ``views/1200_eco3/``, and ``make GRADE=1200 views-eco3`` for the
       rest
     - signoff/voq_slice_1200_eco3.toml

What changes for software
-------------------------

After every completed setting write the core runs on the value that the
register file shows, and an access that gets ERROR changes nothing, also
when a short core reset meets it (voq_slice ports and registers, Errors and
Overlapping resets). Two responses are new:

- A counter read while STATUS shows the core out of reset (bit 1 low) but
  its configuration not yet loaded (bit 2 low) gets ERROR after 4 wait
  states, or after up to 12 as the first transfer after a fab reset. Read
  counters after a core reset once STATUS bit 2 reads 1, or read again after
  such an ERROR.
- A setting write whose request reaches the core after a core reset, before
  the configuration that follows the reset is loaded, gets ERROR within the
  bound of Errors. Write it again once STATUS bit 2 reads 1.

Every other register, READ_WAIT_LIMIT and RETRY_HIGH_WATER included,
behaves as in release 1.4.

What does not change
--------------------

* The ports, the pin positions, layers and order, the outline, the routing
  keep-outs on M6 and M7, the clocks, the port budgets, the power grid and
  its bump pattern. The frozen tables of the ECO 3 configurations hold all of
  these to the ECO 2 databases, and each ECO 3 abstract
  (``views/eco3/voq_slice.lef``, ``views/1200_eco3/voq_slice.lef``) equals
  its ECO 2 abstract byte for byte.
* The base layers and every cell's master and place. ECO 3 uses spare cells
  of the spare databases and adds, removes, moves or resizes no cell.
* The scan chains of ECO 1. ECO 3 adds no register and uses no spare flop.

What changes
------------

* The metal and via masks M1 (V1 enclosures only), V1 to V6 and M2 to M7,
  and with them the GDS, the netlist, the parasitics and the timing models,
  which are rebuilt from each ECO 3 database.
* The timing inside the block and the power, which sign-off measures on
  each ECO 3 database. The README gives the figures.

Sign-off status
===============

The README gives the sign-off status of the delivered views and lists every
target that is not yet met.
