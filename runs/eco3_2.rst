=====================================================
ECO 3 stage runs: the route closes, and sign-off runs
=====================================================

Functional ECO 3 (spec.rst, Functional ECO 3) was built with ``make eco3``
and ``make GRADE=1200 eco3`` on the ECO 2 databases, which the stage rebuilt
first byte for byte (eco2.def SHA-256 0c4090ee... and 6ea0b49c...). All runs
are from 2026-12-23 on 8 threads each, the two grades side by side.

.. image:: eco3_2.png
   :width: 480

ECO 3 at 1.06 GHz (``make picture PICTURE_DEF=build/eco3/eco3.def
PICTURE_MARK=...`` with the 159 used spares): the used spares, drawn black,
sit beside the control and counter cells and in the ingress rows to their
left.

Why the earlier routes failed
-----------------------------

The routes of runs/eco3_1.rst ran the router without the cells' timing
views and constraints. A route of every signal net of the connected 1.06 GHz
database without them left 540,078 violations after the first pass and
152,513 after the second; the same route with both corners and the func
constraints loaded left 6,209 after the first pass and 0 at the end, in
under two minutes. Taking the fillers out made no difference to the counts.

Route and buffering
-------------------

The stage now connects the spares once and routes only the changed nets,
with timing loaded; the other nets keep their wires, and those with under
100 ps of setup slack in either mode are held under dont_touch. A route of
every net anew closed too, but cost up to 74 ps of setup at 1.2 GHz (func
worst 73.5 ps on ECO 2, -0.4 ps after it), and a route of the changed nets
without the held nets left the shift-mode AHB port path at -25.9 ps in the
stage's timer (ECO 2 -16.5 ps).

Each gate takes the nearest usable spare (no group limit), which shortened
the longest new wire at 1.06 GHz from 535 to 307 um. The changed nets then
ran over Liberty's slew limit of 320 ps on up to 40 pins (one inverter net
of 32 pins at 360 ps), so changed nets over 220 ps of estimated slew move
their spare inputs onto spare buffers, and routed nets with under 100 ps of
slack feed theirs through a spare buffer beside the driver.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (stage, flow timer)
     - 1.06 GHz
     - 1.2 GHz
   * - spare gates, buffers
     - 140, 19
     - 156, 23
   * - changed nets routed, wires removed
     - 279, 120
     - 310, 131
   * - held nets of little slack
     - 943
     - 513
   * - markers after routing
     - 0
     - 0
   * - func setup / hold at SS, FF hold (ECO 2)
     - 21.3 (24.4) / 31.2 / 8.3 (8.4) ps
     - 70.0 (73.5) / 28.1 / 7.0 (7.2) ps
   * - shift setup at SS (ECO 2)
     - 117.9 (165.4) ps
     - -18.8 (-16.5) ps, waived to -19.0 ps
   * - pins over slew or capacitance limits
     - 0
     - 0
   * - DEF SHA-256
     - d9d4039b...6e7a13
     - 3582cbea...c61904

The 1.2 GHz shift figure is the path from ahb_hsel to u_ahb.error_q, whose
nets all keep their wires; each cell on it is up to 1 ps slower, from wires
rerouted beside them. The stage's gate waives it down to -19.0 ps
(doc/open_items.rst, Stage timing waiver of ECO 3 at 1.2 GHz).

Sign-off
--------

``make signoff-eco3 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` (run
eco3_signoff_1) ran on the files of commit 5b363e7 and ended in ``signoff:
PASS``. An excerpt of its report::

   SIGNOFF PASS voq_slice-eco3: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       13 of 13 items passed
   PASS  crossings    12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
   port_skew/func/SS/core_clk 0.011777 ns (at most 0.04715)
   port_skew/func/SS/fab_clk 0.046034 ns (at most 0.2)
   slew/func/SS 0 pins over; worst _34393_/A 0.2866 ns (at most 0.32)
   equivalence of build/eco3/eco3.v with the patched RTL: PASS
   scan shift: 17 of 17 chains pass

Its figures: setup +29.2 ps func and +138.0 ps shift at SS, hold +6.6 ps at
FF; 0 cells added, removed, moved or resized and 548 nets rerouted; 54.52 mW
on the workload (41.14 mW in the SRAMs); static IR drop 1.34% (9.4 mV);
542.0 Gb/s; SLVT 2.4% of cells. The own checks (equivalence of the routed
netlist, SLVT share, rules report, floorplan check, scan shift, reset
simulation) passed in the same make run.

An earlier attempt on commit 36b6e43 was stopped after frozen, grid and
crossings failed: the route had taken the fillers out and placed them again
under new names with their supply pins unconnected, the except list missed
55 view registers behind clock gates under the view's gate, and the write
flag's crossing reaches the copy's clock gate enable. Commits bc607df and
4b92f00 mend the three.

The 1.2 GHz configuration then ran alone, as ``signoff run
signoff/voq_slice_1200_eco3.toml -j 10 -D eco3=build/1200/eco3 --record``
(run eco3_grade_signoff_1), on the views that ``make GRADE=1200
views-eco3`` had built, with the own checks of ``make GRADE=1200
signoff-eco3`` run one by one beside it; they all passed::

   SIGNOFF PASS voq_slice-1200-eco3: 30 passed; not applicable: antenna, levels, faults, record
   port_skew/func/SS/core_clk 0.005868 ns (at most 0.04165)
   port_skew/func/SS/fab_clk 0.035804 ns (at most 0.2)
   slew/func/SS 0 pins over; worst eco1_cell_163/A 0.2757 ns (at most 0.32)
   scan-shift: PASS, all 17 chains shift their pattern through after exactly their length

Its figures: setup +74.0 ps func and +6.8 ps shift at SS (ECO 2: +9.5 ps
shift), hold +6.7 ps; 0 cells added, removed, moved or resized and 361 nets
rerouted; 61.73 mW (46.37 mW in the SRAMs); IR drop 1.48% (10.4 mV);
613.2 Gb/s; SLVT 2.2% of cells. The equivalence of the routed netlist, SLVT
share, rules report, floorplan check, scan shift and reset simulation passed.

Short core reset test at NUM_BANKS = 16 and on ECO 2's RTL
----------------------------------------------------------

On commit 5f1209d, ``make eco3-bench16`` ran the short core reset test on
ECO 3's RTL at NUM_BANKS = 16 and passed at 0.943 and 0.833 ns. Its worst
edges after core_rst_n fell: counter reads ERROR 7 (bound 8), as the first
transfer after a fab reset 11 (bound 13); setting writes ERROR 8 (bound 11),
as the first transfer after a fab reset 8 (bound 12); the readies rose within
6.8 fab_clk cycles (bound 32). ``make eco3-bench-bad`` ran the same test on
ECO 2's RTL and saw it fail at both periods, for example a CTRL write of 0
with core_rst_n low for 8 core_clk cycles from 3.85 ns after its address
phase.

Continuous integration
----------------------

``.ci/run`` with HOME unset on a fresh clone of commit 5f1209d passed its
eleven chains in 2,564 s (run ci_eco3_2).

What is open
------------

Neither ECO 3 database is in a release run yet. The items of
doc/open_items.rst under Functional ECO 3 stay open.
