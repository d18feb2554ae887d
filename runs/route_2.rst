Route 2: clock layers, port buffers, scan input hold and the ECO
================================================================

This record follows the routed layout of route 1 (run 3) through the manufacturability rules report and three sign-off
runs (``signoff run signoff/voq_slice.toml -j 4 --only slack,electrical,clocks``), each on a new routed database of the
same netlist. Their results are in ``runs.csv`` as ``route_3`` to ``route_6``, ``eco_1`` and ``eco_2``.

.. image:: route_2.png
   :width: 600

The picture shows the cells, the macros and the signal wires of M6 (horizontal) and M7 (vertical) of the last database
(run 6).
The reserved stripes are the gaps that repeat every 4.1 um on M6 and every 0.77 um on M7.

Findings and fixes
------------------

**Clock trunks below M6.** The rules report found 214 violations on 27 of the 199 trunk nets of run 3: wires on M4 and
M5 far from any pin, on nets between buffers and on every net behind a clock gate. The router's clock layer range does
not reach those nets. ``flow/clock_layers.tcl`` now traces each tree from its port through buffers and clock gates, as
the rules report does, and gives every net that reaches no clock pin or SRAM directly the layers M6 and M7
(``set_net_routing``) before global routing. Run 4 had no violation on its 111 trunk nets.

**Inputs without a buffer.** Sign-off's electrical check failed on 44 inputs that fed gates directly (the AHB address,
size and control inputs among them). The clock tree stage now puts a buffer on every input whose loads are not all
buffers, 1,151 in all. In run 4, setup repair took 8 of them out again on the AHB inputs, so run 5 also sets
``set_opt_config -keep_port_buffers 1``. Run 5 then failed on one output, ``scan_out[11]``, whose last flop drives the
pin directly. The ECO buffers every port that meets logic directly; in the database of run 5 it found six.

**Hold of the scan inputs in shift mode.** Sign-off failed hold in shift mode at all three corners on the first flop of
each of the 17 chains (-53.9 ps at SS, from ``scan_in[11]``). The functional constraints leave ``scan_in`` without a
hold check, so the flow's repair, which times the functional mode, never saw these paths. ``flow/scan_hold.tcl`` gives
the repair sessions a copy of the functional constraints without that one exception. The shift mode checks the same
paths against the same mean clock arrival, so one hold repair now serves both modes. Run 4 passed hold in both modes.

**A narrow hold miss into an SRAM.** Run 5 missed hold by 1.0 ps at FF, from ``u_ctl_port.rtn_data[90]`` to
``u_window_0.u_data_lo.u_macro/wd_in[90]`` (the SRAM asks for 50 ps of hold). Global-route repair had met its 10 ps
margin, and legalizing and routing took it back. The ECO stage (``flow/eco.tcl``, ``make eco``) read sign-off's
parasitics of run 5 for each corner, padded that path and the six ports, legalized only the new and resized cells, and
routed the changed nets again (``eco_1``). ``make final`` now builds the routed database and its ECO, which copies the
database unchanged when nothing fails. A later rebuild of the same netlist gave the same routed database and ran the
ECO on its own extraction, since sign-off's parasitics were older than the database (``eco_2``, 475 cells). Sign-off
passed slack and electrical on both.

.. code-block:: text

   eco: parasitics of sign-off from build/route/s3/parasitics
   eco: before repair, fast setup 276.1 ps, tns 0.0 ps, hold -1.0 ps, tns -1.0 ps
   eco: 6 ports meet logic directly: ahb_hreadyout {req_ready[0]} {req_ready[1]} {req_ready[2]} {req_ready[3]} {scan_out[11]}
   eco: 549 cells added, 42692 cells left in place
   eco: markers left after routing 0
   eco: after repair, fast setup 277.6 ps, tns 0.0 ps, hold 9.8 ps, tns 0.0 ps

Results
-------

Setup is the worst slack at SS, hold the worst at FF, both on extracted wires. The flow's figures come from its own
extraction, sign-off's from its own.

==========================================  ===============  ===============  ===============  ===============
Figure                                      Run 3            Run 4            Run 5            ECO
==========================================  ===============  ===============  ===============  ===============
Setup slack (flow)                          +98.4 ps         +42.1 ps         +104.2 ps        +104.2 ps
Hold slack (flow)                           +8.2 ps          +3.9 ps          -1.0 ps          +9.8 ps
Setup, hold slack (sign-off)                miss in shift    +50.2, +4.4 ps   hold -1.0 ps     +109.7, +9.1 ps
Sign-off clocks check                       not run          pass             not run          pass
Ports without a buffer (sign-off)           44               8                1                0
Router markers                              0                0                0                0
Clock layer violations (rules report)       214              0                0                0
Cells (no taps, fill or macros)             not kept         42,676           42,755           43,230
Hold buffers                                not kept         6,973            7,042            7,511
==========================================  ===============  ===============  ===============  ===============

Clock trees
-----------

The figures below come from ``flow/clock_report.tcl`` on the ECO database (``eco_2``), at each corner over every
register of the clock (signoff's own figures count one level only). Port registers are those that take data from a
budgeted input or drive a budgeted output. SRAM clock pins are given against the flops' mean.

===========  ======  =========================  ==========  ===============================  ======================
Clock        Corner  Insertion min, mean, max   Skew        Port registers from the mean     SRAM clock pins
===========  ======  =========================  ==========  ===============================  ======================
core_clk     SS      239.3, 250.1, 272.8 ps     33.5 ps     +9.3 ps at most (5,259)          -4.6 to +16.0 ps
core_clk     FF      137.7, 147.3, 167.5 ps     29.8 ps     -7.5 ps at most                  -3.2 to +6.7 ps
fab_clk      SS      131.8, 136.2, 140.1 ps     8.3 ps      -4.5 ps at most (132)
fab_clk      FF      75.2, 79.3, 86.3 ps        11.1 ps     +7.0 ps at most
===========  ======  =========================  ==========  ===============================  ======================

The tree builder estimated 16 ps of skew for core_clk. Holding the trunks to M6 and M7, with a quarter of their tracks
reserved, doubled it in the routed tree. Sign-off's clocks check passed on run 4 and on the ECO database (``eco_2``),
where it read a latency of 251 ps, 35.9 ps of skew, 8.9 ps of port skew and a clock slew of 33.7 ps at SS.

Grid via stacks and the deck
----------------------------

Sign-off's drc and lvs then ran on ``eco_2``. LVS passed (7 of 7, the SRAMs as black boxes of their LEF pins). DRC
failed on one rule that stock blocks do not break:

.. code-block:: text

   fail rule/M6.W.2: 453 of 'Max. vertical width of M6 : 640nm' at (122.27, 99.86) in voq_slice, (126.88, 99.86) in voq_slice, (122.51, 103.96) in voq_slice and 450 more; stock blocks have none
   note: the deck ran on 72 of the die's 360 windows; --seed draws others

The markers repeat at the M5 strap pitch (4.6 um) in x and the M8 strap pitch (4.1 um) in y: they are the power grid's
via stacks from M5 to M8. Under a 1.6 um M8 strap the grid generator filled the whole crossing with cuts, and the M6
piece of each stack was 1.6 um tall. The stacks now keep to six rows of cuts (``-max_rows 6`` in ``flow/pdn.tcl``, core
and SRAM grids), which leaves M6 pieces under 0.64 um. The floorplan's stripe check still found no supply shape on a
reserved track, and sign-off's grid check is unchanged by it except through via resistance, which the drop analysis
(not run here) would show. Run 6 is the whole flow rebuilt on that grid, ECO included.

====================================  ======================================================================
Figure, run 6                         Value
====================================  ======================================================================
Setup, hold slack (flow)              +102.5 ps at SS, +8.0 ps at FF
Setup slack (sign-off)                +107.5 ps func SS, +329.1 ps shift SS
Hold slack (sign-off)                 +9.8 ps at FF, both modes
Electrical (sign-off)                 pass, 13 of 13
Router markers                        0
Rules report (scratch copy)           padding 0, stripes 0, clock layers 0 on 106 trunk nets
Cells (no taps, fill or macros)       44,005, of them 8,267 hold buffers
core_clk insertion, skew              250.1 to 270.2 ps, 20.1 ps at SS; 147.1 to 164.1 ps, 17.0 ps at FF
fab_clk insertion, skew               115.6 to 129.9 ps, 14.3 ps at SS; 68.3 to 81.0 ps, 12.8 ps at FF
Port registers from the mean          8.6 ps (core_clk), 9.2 ps (fab_clk) at most
SRAM clock pins from the flops' mean  -5.3 to +9.8 ps
DRC (sign-off)                        pass on 72 of 360 windows (33,276 markers in 12 rules that stock blocks break)
====================================  ======================================================================

What went unchecked
-------------------

- The rules report of the project (``make rules-report``) stops on a routed DEF at a wire patch (an odb call with the
  wrong arguments). The figures above come from a scratch copy that skips patches, which are a few nanometres of metal
  beside vias.
- On ``eco_2`` sign-off ran slack, electrical, clocks, placement, macros, grid, routing, antenna, drc and lvs: all but
  drc passed (antenna is not applicable on this kit), with 0 router violations, 607 mm of wire and a utilization of
  58.7% as sign-off counts it (43,230 placed cells). On run 6 only slack, electrical and drc ran; its clocks,
  placement, grid, routing and lvs checks are still to be run. Power and ir ran on neither.
- The SRAM views are typical only, so every path into or out of an SRAM is an estimate.
