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
