Route 8: slew margins, hold cells and a scripted ECO
====================================================

Run ``route_8`` rebuilt the layout from the floorplan (``make final
PNR_DIR=build/pnr_rc``, flow of commit 65980f8) after three changes to the
repair stages. It is the database that sign-off 3 judged, rebuilt the same way
from a clean checkout. Sign-off's electrical, slack, routing and placement
checks passed on it (``signoff run ... -D pnr=build/pnr_rc --only
slack,electrical,clocks,routing,placement``), and the slew rows of
``signoff/pending`` were dropped.

.. image:: route_8.png
   :width: 480

The picture shows the macros and the signal wires of M6 and M7.

Slew at its cause
-----------------

The pin that failed sign-off 2 (``load_slew12884/Y``, 322.7 ps against 320)
is a BUFx3 that placement's repair put on ``rtn_data[107]``, driving the
``wd_in[107]`` pins of three window macros in three columns. The net was
estimated at about 140 um, but the router detoured it between y = 38 and
y = 91 um on M5 to M7 around the 512-bit buses, so the driver met 57.7 fF.
Two stages let it through. Global-route repair ran on an estimate and
repaired each net to exactly its limit, and the ECO never looked at slew.

``make extraction-compare`` timed route_7 at SS under each source of
parasitics and compared every pin with sign-off 2's extraction:

.. code-block:: text

   global_routing: relative, 795 pins at half their limit or more: mean -2.21%,
     95th percentile 14.39%, 99th percentile 34.34%, max 49.26%
   extraction: relative, 795 pins at half their limit or more: mean -2.46%,
     95th percentile 0.11%, 99th percentile 4.21%, max 12.21%
   extraction: worst slew 325.7 ps at load_slew12884/Y, 2 pins within 5% of their limit
   sign-off: worst slew 322.4 ps at load_slew12884/Y, 1 pins within 5% of their limit

Global-route repair now keeps a slew margin of 15% (the 95th percentile), and
the ECO repairs with 12% (the largest difference of the flow's own extraction)
and opens whenever a pin lies within that margin. A capacitance margin of 15%
at the clock tree stage cost 50 ps of setup at SS for no measured gain and was
left out. The ECO no longer reads sign-off's parasitics, so a clean build gives
the same database. When its incremental route leaves markers, it removes the
wires of the nets they name and routes them again (up to three rounds) and
fails if any marker is left.

Hold cells and the SRAM clock
-----------------------------

``runs/hold_buffers.rst`` breaks the 7,370 hold buffers of route_7 down by
endpoint. Half pad scan hops and half the registers behind input ports with
their 0 ps minimum delay, with chains of 2.67 buffers an endpoint there. The
SRAM inputs take 224 (3%). Hold repair was barred from the library's hold
cells (HB1xp67 to HB4xp67), which the pattern ``*xp*`` of weak cells caught.
They give more delay for their area than a buffer (on a port path of trial1,
an HB1xp67 of 0.216 um took 82 ps at SS, a BUFx2 of 0.27 um 33 to 58 ps), and
hold repair may now use them, in each stage around its hold repair alone.

An earlier SRAM clock was tried by moving the clock input of each macro's
clock gate up its tree until it arrived 40 ps earlier at FF, bounded by 80 ps
at SS so that the setup into the window macros (126.9 ps at SS on route_7,
with their 10% derate) kept 45 ps. One tree level gave 27 to 35 ps at FF and
47 to 59 ps at SS. The new loads on the upper clock nets moved the other
registers, and the gates' own enable checks lost the same time, so it was not
taken. The trials, judged at the clock tree and global route against route_7:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial (build folder)
     - CTS setup SS
     - GR setup SS
     - GR skew SS
     - GR hold buffers
   * - route_7 flow
     - +104.0 ps
     - +91.0 ps
     - 22.0 ps
     - 6,510
   * - hold cells, slew and capacitance margins 15% (trial2)
     - +25.6 ps
     - +52.9 ps
     - 27.5 ps
     - 5,635
   * - margins at CTS only, no hold cells (trial4)
     - +52.4 ps
     -
     -
     -
   * - hold cells, slew margin 15% at GR (trial5, taken)
     - +111.8 ps
     - +115.2 ps
     - 25.4 ps
     - 5,527
   * - as trial5, all SRAM clocks earlier (trial7)
     - +67.8 ps
     - +60.5 ps
     - 30.8 ps
     - 6,171
   * - as trial5, retry read clocks earlier (trial8)
     - +44.1 ps
     - +25.0 ps
     - 22.7 ps
     - 5,899

The script of the earlier clock is in commit 272b9a3 and was removed in
0dba53d.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's extraction, ECO stage)
     - route_7
     - route_8
   * - Setup slack, SS
     - +100.0 ps
     - +113.9 ps
   * - Hold slack, FF
     - +9.6 ps
     - +10.4 ps
   * - Hold buffers (``make hold-buffers``)
     - 7,370 (610.4 um2)
     - 6,272 (401.5 um2)
   * - Hold buffers at port registers
     - 3,400
     - 1,841
   * - Hold buffers at scan hops
     - 3,675
     - 4,131
   * - Hold buffers at SRAM inputs
     - 224
     - 195
   * - Pins within 12% of their slew limit
     - 10
     - 1 (``_32492_/Y``, 315.4 ps)
   * - Worst slew at SS, sign-off's extraction
     - 322.7 ps
     - 268.2 ps
   * - Router markers after the ECO
     - 0
     - 0 (1 left by detailed routing, routed anew)

The ECO added 747 cells: buffers on two ports (``ahb_hreadyout`` and
``scan_out[11]``) and 745 hold cells that the repair puts on endpoints that
meet hold by less than its margin for coupling. The scan hops gained 456
buffers, whose cause was not analysed. The pin left within the margin, a NOR2x1 on two
``we_in`` pins of window 1, reads 315.4 ps in the flow and less than the
worst 268.2 ps at sign-off.
