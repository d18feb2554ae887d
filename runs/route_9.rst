Route 9: SRAM inputs inside their views' slew range
===================================================

Run ``route_9`` is the release database. ``make final views`` built it in a
clean clone of commit 0212501 (``build/`` linked to an empty folder, 10
minutes with synthesis and the views). Sign-off 4 judged it.

.. image:: route_9.png
   :width: 480

The picture shows the macros and the signal wires of M6 and M7.

Cause and fix
-------------

Sign-off judges slew against the limits that Liberty puts on pins. The SRAM
views give theirs, 227 ps, only as ``default_max_transition``, which the
timer applies to no macro pin, and their setup and hold tables end at that
slew. On route_8, with sign-off's parasitics at SS, 973 of the 2,412 SRAM
inputs were slower than 227 ps and the worst took 434 ps. Nearly all were
write data of the window macros, on the return data that fans out from the
south band to four columns (``u_window_0.u_data_hi.u_macro/wd_in[214]``
434 ps, ``u_window_3.u_data_lo.u_macro/wd_in[63]`` 422 ps).

The constraints can't hold a pin to a transition limit, because
``set_max_transition`` takes only ports, clocks and the design. Every
repair stage now reads run-time copies of the two SRAM views with the
library's own 227 ps on each input (``flow/macro_limits.tcl``), and the ECO
counts those pins against its 12% margin. Sign-off still reads the kit's
views.

Trial10 ran this from route_8's floorplan, and route_9 rebuilt it from a
clean clone with the same result, down to the DEF.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's extraction, ECO stage)
     - route_8
     - route_9
   * - Setup slack, SS
     - +113.9 ps
     - +89.7 ps
   * - Hold slack, FF
     - +10.4 ps
     - +9.6 ps
   * - Worst SRAM input slew, SS
     - 434 ps (sign-off's parasitics)
     - 120 ps
   * - SRAM inputs over 227 ps, SS
     - 973 (sign-off's parasitics)
     - 0
   * - Placed cells (no taps, fill or macros)
     - 42,169
     - 44,078
   * - Repair buffers (``rebuffer``, ``load_slew``)
     - 4,602
     - 6,975
   * - Hold buffers
     - 6,272 (401.5 um2)
     - 5,967 (382.1 um2)
   * - Router markers after the ECO
     - 0
     - 0 (3 left by detailed routing, routed anew)

``make extraction-compare`` on route_9 against sign-off 4's parasitics at SS
(SRAM inputs now count against their 227 ps):

.. code-block:: text

   global_routing: relative, 522 pins at half their limit or more: mean -3.57%,
     95th percentile 14.63%, 99th percentile 29.82%, max 43.10%
   extraction: relative, 522 pins at half their limit or more: mean -2.38%,
     95th percentile 1.14%, 99th percentile 9.29%, max 19.67%
   extraction: worst slew 252.8 ps at rebuffer7255/A, 0 pins within 5% of their limit
   sign-off: worst slew 242.2 ps at rebuffer7255/A, 0 pins within 5% of their limit

The largest error of the flow's extraction, 19.7%, is on a hold cell input
at 218 ps (68% of its limit). The three pins at 70% of their limit or more
read 4% higher in the flow than at sign-off, so the ECO's 12% margin still
holds where it matters.

The hold buffers by endpoint class (``make hold-buffers``), each buffer
counted once:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint class
     - route_7
     - route_8
     - route_9
   * - Scan input from the previous flop
     - 3,675
     - 4,131
     - 3,835
   * - Port register behind a 0 ps minimum input delay
     - 3,400
     - 1,841
     - 1,804
   * - SRAM input
     - 224
     - 195
     - 226
   * - Scan input from a scan_in port
     - 37
     - 20
     - 20
   * - Register to register and clock gate enables
     - 34
     - 85
     - 82
   * - All hold buffers
     - 7,370
     - 6,272
     - 5,967

Route_7's figures are from ``runs/hold_buffers.rst``. The port registers
dropped by half once hold repair could use the hold cells (route_8). The scan
hops keep about one buffer each (1.1 an endpoint). Their capture clock comes
on average 0.1 ps after the launch, so skew is not the cause, and the hold
margin and the uncertainty stay as they are.

Floorplan picture
-----------------

.. image:: route_9_floorplan.png
   :width: 480

``runs/route_9_floorplan.png`` is a generated file. ``scripts/floorplan_picture.py``
drew it from route_9's routed DEF with ``make picture PICTURE_DEF=PNR/eco.def``,
where PNR is the ``pnr`` folder of route_9's build, in about 5 seconds. In a
build of route_9 you get the same from a plain ``make picture``. The picture
is 1200 pixels wide so that it still reads when shown 360 pixels wide, as in
the README, and the command also writes that width as
``build/picture/floorplan_360.png``.

Each standard cell is filled with the colour of its top-level unit of
voq_slice, as the legend shows. The ten SRAM macros carry their instance
names, the window macros in a pale shade of their window's colour and the
retry macros (``u_retry.u_list_pc0`` and ``u_list_pc1``) in pale purple. The
pins are short bars outside their edge, in the colour of the unit behind
their port prefix, and black for clocks, resets and scan. The grey lines
across the die are the reserved bands of M6, 1.024 um every 4.096 um, as
``flow/stripes.tcl`` lays them. The M7 stripes (0.192 um every 0.768 um) are
finer than a pixel, and the 36 M8 and 45 M9 straps hid the units at this
size, so neither is drawn.

The netlist is flat, so only the flops, the RTL's clock gates, the tie cells
and the macros keep their unit in their names. Every other cell takes, round by round, the unit that most of
its already assigned neighbours have on signal nets of at most 40 pins (on a
tie, the first unit name in order), and keeps it. Six rounds reached every
cell but the clock tree. Its 661 buffers, 1.5% of the cells and 2.1% of their
area, stay grey. Repair and hold buffers count with the units they connect,
so the colours show where each unit's logic and buffering were placed.

.. code-block:: text

   picture: 9779 cells named by their unit, 33638 more by connection in 6 rounds
   picture: unassigned 661 of 44078 cells (1.5%, 2.1% of the cell area): 661 clock tree buffers
   picture: 36 reserved M6 bands of 1.024 um every 4.096 um
   picture: 3821 signal pins in 16 groups

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Legend group
     - Cells
     - Units
   * - ingress
     - 6,617
     - u_ingress
   * - request
     - 652
     - u_request
   * - bank state
     - 3,812
     - u_bank_state
   * - issue
     - 732
     - u_issue
   * - retry
     - 9,675
     - u_retry
   * - controller port
     - 6,515
     - u_ctl_port
   * - window 0
     - 3,297
     - u_window_0
   * - window 1
     - 3,091
     - u_window_1
   * - window 2
     - 3,127
     - u_window_2
   * - window 3
     - 2,589
     - u_window_3
   * - control, counters
     - 3,310
     - u_ahb, u_regs, u_cfg_sync, u_cnt_sync, u_counters, the reset synchronizers
   * - clock tree
     - 661
     - none

The assignment was not checked against a netlist with hierarchy, so a cell
between two units may be shown in either. Part of window 0's logic lies
in the centre channel beside window 1's, and the controller port's cells run
along the south edge and up the ingress area with the ctl_wdata path.
