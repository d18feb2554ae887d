Sign-off 2: whole run after the grid and scan fixes
===================================================

This whole run of the sign-off command (``signoff run signoff/voq_slice.toml
-j 10 --record``, 22 minutes) judged the routed database of run ``route_7``.
That database was rebuilt from the floorplan with two fixes: the power stacks
from M5 to M8 keep to six rows of cuts (the M6.W.2 markers of sign-off 1), and
the scan swap puts the test enable of all 73 clock gates on scan_en. It ended
in SIGNOFF FAIL on one check, electrical, with one pin over its slew limit.

.. image:: signoff_2.png
   :width: 480

The picture shows the cells, the macros and the signal wires of M6 and M7.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst load_slew12884/Y 0.3227 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst load_slew12884/Y 0.3227 ns (at most 0.32)
   SIGNOFF FAIL voq_slice (not signed off): 27 passed; failed: electrical

Cause and fix
-------------

The M6.W.2 markers are gone, and the deck found nothing in the windows it
checked. The scan shift simulation on the routed netlist now passes all 17
chains, against 3 before the clock gates were opened in shift.

The slew miss is on a buffer that placement inserted for slew. The ECO stage
had extracted its own parasitics, on which the pin met its limit, while the
sign-off extraction gives it 2.7 ps more. An ECO that read the sign-off
parasitics and ran ``repair_design`` cleared the pin, but its incremental
route left 3 router markers (run ``eco_3``), so that database was not taken
and the ECO script was left as it was. The miss stands in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off 1
     - Sign-off 2
   * - Setup slack, func, SS
     - +109.7 ps
     - +112.8 ps
   * - Hold slack, func, FF
     - +9.1 ps
     - +9.5 ps
   * - Clock skew, core_clk
     - 35.9 ps
     - 25.3 ps
   * - Static IR drop
     - 1.37%
     - 1.51% (10.6 mV)
   * - Power on the workload
     - 55.9 mW
     - 56.1 mW
   * - Placed cells (no taps, fill or macros)
     - 43,230
     - 43,275
   * - DRC markers judged
     - 453
     - 0
   * - Scan chains that shift through
     - 3 of 17
     - 17 of 17
   * - Slew misses
     - 0
     - 1

The project's own checks on the same database all pass: the rules report (0
padding, stripe and clock-layer violations), the scan shift (17 of 17 chains),
the four-state reset simulation (RTL and routed netlist, both release orders),
the SLVT share (0.4%) and the floorplan check. The SRAM paths rest on
typical-only views, so their slack is an estimate.
