==========================================
ECO 3 stage runs: the route does not close
==========================================

Functional ECO 3 (spec.rst, Functional ECO 3) was run with ``make eco3`` and
``make GRADE=1200 eco3`` on the ECO 2 databases, which the stage rebuilt first
byte for byte (eco2.def SHA-256 0c4090ee... and 6ea0b49c...). Every run ended
at the route, so no ECO 3 database exists. All runs are from 2026-12-23 on
8 threads each, the two grades side by side.

Plan and choice
---------------

The plan of the final RTL (commit f850c41) changes 25 end points at both
grades, adds no register and no clock gate, and maps onto 140 spare gates at
1.06 GHz and 156 at 1.2 GHz (ao21, oa21, nand2, nor2, inverters and one
xor). ECO 2 used 5 and 11. The connection keeps every end point's setup slack
at SS above the 20 ps margin with the new wire estimated (worst 273 ps at the
copy's clock gate before the change), so timing did not limit the choice.

The first candidate RTL (commit 5c66a84) planned 14 end points and 84 spare
gates at 1.06 GHz. Its later form, which also refuses a setting write that
waits behind a cut-off load, first planned 108 end points and 480 gates,
because its view update changed the data of all 74 view registers. Keeping
the view's data logic and changing only its clock gate brought it to 25 end
points.

Routes
------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Commit
     - Route
     - Result
   * - 5c66a84
     - held route of 84 gates, nearest spares (up to eight from one group)
     - 457 markers at 1.06 GHz, mostly M2 and M3 shorts where pins are
       hemmed in by held wires beside spare groups g10, g58 and g62
   * - 5c66a84
     - the same with at most four gates from one group
     - 1,200 markers; the longest new wire grew from about 100 to 276 um
   * - 9d4ef89
     - incremental route of the whole database after marking the changed
       nets (the routine of ECO 1's route)
     - 12,012 violations after the first pass and 6,003 markers after the
       route, spread over the die; stopped
   * - c8ce38a
     - held route of 140 and 156 gates, at most six from one group, freeing
       the nets at each marker for the next round
     - 2,128 then 9,536 markers at 1.06 GHz, and 2,388, 8,845, 23,217 and
       48,179 at 1.2 GHz; stopped, since the count grows with each round

The router reports the markers of the held routes at held wires and pins
("violations at obstructions, pins or supply wires do not move"), and a
freed net, routed again among held wires, finds less room than it had. The
incremental route starts from far more violations than the changed nets can
explain, which was not traced.

What is open
------------

Both ECO 3 databases, their views and sign-off. The next attempts are a
route that may take up only the nets near the used spares, on M2 to M7, and
a plan that reuses more routed logic, so that fewer gates are needed.
