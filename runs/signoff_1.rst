Sign-off 1: first whole run
===========================

This was the first whole run of the sign-off command on the routed database
of run ``eco_2`` (``signoff run signoff/voq_slice.toml -j 6``, 25.6 minutes).
It judged every check in both modes at the SS, TT and FF corners and ended in
SIGNOFF FAIL on two checks, drc and record.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 453 of 'Max. vertical width of M6 : 640nm' at (122.27, 99.86) ...
   SIGNOFF FAIL voq_slice (not signed off): 27 passed; failed: drc, record

Cause and fix
-------------

Each M6.W.2 marker is an M6 piece 1.57 um tall inside a power via stack from
M5 to M8. The grid's M8 straps are 1.6 um wide, and a full cut array under
the strap leaves an M6 landing as tall as the strap, which is over the deck's
0.64 um limit on the width of M6. The stacks now keep to six rows of cuts
(``add_pdn_connect -max_rows 6`` in ``flow/pdn.tcl``), so that every M6
piece stays under the limit while the strap keeps its width for the IR drop.

The record check failed because ``runs/signoff.csv`` did not exist yet. The
next whole run is made with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Sign-off 1
   * - Setup slack, func, SS
     - +109.7 ps
   * - Hold slack, func, FF
     - +9.1 ps
   * - Clock skew, core_clk
     - 35.9 ps
   * - Static IR drop
     - 1.37% (9.6 mV)
   * - Power on the workload
     - 55.9 mW, of which 41.2 mW in the macros
   * - Placed cells (no taps, fill or macros)
     - 43,230
   * - Utilization as sign-off counts it
     - 58.7%
   * - Die
     - 236.2 x 147.4 um
   * - Router markers, LVS, antenna
     - 0, pass, no rules in the kit
   * - DRC markers judged
     - 453 (M6.W.2), besides 48,625 in 13 rules that stock blocks break too
   * - Line and branch coverage
     - 98.2%, 97.6%
   * - Mutants caught
     - 29 of 30, 19 of 20

The deck ran on 72 of the die's 360 windows, as the command does for a die of
this size, so other windows may hold markers of the same kind. The
manufacturability rules report on the same database read 0 violations.
