ECO 1 on recovery_4 and grade_3
===============================

Functional ECO 1 (specification, Functional ECO 1: read wait limit as a
setting) was put into both routed databases that ship by ``make eco1``
(recovery_4, build/eco1) and ``make GRADE=1200 eco1`` (grade_3,
build/1200/eco1), with 8 layout threads. This record gives the three passes
that it took, eco1_1 to eco1_3, and the whole sign-off runs that judged the
last: eco1_signoff_1 and eco1_grade_signoff_1. Every pass started from the
base databases as make rebuilds them (route_9 0a809eff...c053ad22,
recovery_4 7664f63c...d918ef, grade_3 e3559605...3011cab), and each ECO
stage takes about four minutes.

.. image:: eco1_floorplan.png
   :width: 480

ECO 1 on recovery_4 by top-level unit, with the ECO's 267 cells as black
squares (``make picture PICTURE_DEF=build/eco1/eco1.def PICTURE_MARK=...``,
the pattern naming eco1\_ and the 27 new registers). Most sit in the
control unit west of window 0, beside the configuration crossing, and a few
in the issue unit. The rows there are full, so legalization carried the
farthest cell 29.0 um from its aim without moving a standing cell. grade_3's
picture is runs/eco1_grade_floorplan.png (254 cells, farthest 20.2 um).

eco1_1: simulation alone misses rare changes
--------------------------------------------

The first plan found the changed end points by simulating both netlists on
65,536 random values of their registers, ports and macro outputs. It found
62 in the scope on recovery_4, grafted 225 cells and routed them with no
marker, and the flow read setup +20.8 ps and hold +8.1 ps. The equivalence
check then refused both ECO netlists against the patched RTL:

::

   the designs differ at ahb_hresp in frame 122; suspect cell eco1_cell_66 (NAND2x1_ASAP7_75t_R)
   the designs differ at ahb_hreadyout in frame 564; suspect cell eco1_cell_58 (OAI21x1_ASAP7_75t_R)

Exhaustive simulation of ahb_hrdata[0]'s 15 inputs showed no difference, so
the cones that were grafted were right. A run of 1,048,576 values found
three end points that the first run had called unchanged: u_ahb.held_bad (19
values), u_regs.cfg_write (8) and u_regs.refused (12). Each differs only
for an access to offset 0x48 with further conditions, about one value in
50,000, so 65,536 values had missed them.

The fix is a proof, not more values. The plan now proves each end point in
the scope that simulation finds unchanged with ABC's combinational
equivalence check (cec), and reuses a routed net only where the same check
proves it equal to the patched net. It first shows the check refusing an
end point that simulation found changed. On recovery_4 the check proved 423
end points unchanged and found the three above, and it refused 3 reuses
(copied instead). The equivalence check then proved both ECO netlists equal
to the patched RTL (``make eco1-equivalence ECO1_NETLIST=...``, 8 s each).

While this was found, ``make eco1-equivalence`` with the ECO's netlist
rebuilt the base. The call passes the patched RTL's file list to make, and
the ECO's netlist depends on the base database, so make resynthesized
build/synth from the patched RTL and started the base's layout again. The
run was stopped, the ECO's layout rules are now left out of that call
(ECO1_SUBMAKE), and ``make final`` and ``make recovery`` rebuilt route_9 and
recovery_4 byte for byte.

eco1_2: the frozen table
------------------------

The first sign-off run with keep = ports, pins, pin_order, outline, logic,
placement and clock_tree and no exceptions failed as expected:

::

   fail logic: 118 changes: ahb_hrdata[0] (its logic differs from eco1_cell_10.Y, eco1_cell_71.Y and 1 more on), ...
   fail placement: 157 changes: _28850_ (removed), _28857_ (removed), ...
   fail clock_tree: 29 changes: eco1_gate_35 (added), eco1_gate_5 (added), u_cfg_sync.copy[65]$_SDFF_PP0_ (added), ...

The except list is now written from the plan (eco/eco1/frozen_except.py,
``make eco1-except``). The second run named the clock gates whose enables
changed, which frozen does not report, and left 28 registers behind them
(u_cfg_sync.fab_view[45] to [63] and u_issue.read_wait). With those
registers in place of their gates, frozen passed with every key on both
databases, and no key was left out.

eco1_3: the new clock gates in shift
------------------------------------

The scan shift check on grade_3's ECO failed one chain:

::

   scan shift: chain 16 FAIL (211 flops, inverting): 90 of 517 bits wrong at scan_out, 9 unknown, first at shift 270
   scan shift: 16 of 17 chains pass

The two clock gates of the view's new field were copied from synthesis with
their test enable tied low, so in shift they stayed shut whenever their
enable was low, and the nine new view bits did not shift. The flow moves
every clock gate's test enable to scan_en, so the graft now connects the new
gates to the scan enable of the register bit beside them. All 17 chains then
shifted on both databases. The same run showed that the floorplan check read
the base's chain list, so it failed on 27 unchained flops. The check now
takes the ECO's list (CHECK_CHAINS).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO 1 on recovery_4
     - ECO 1 on grade_3
   * - End points changed, in the scope
     - 65 (33 register or gate pins, 32 ahb_hrdata bits)
     - 65
   * - Proved unchanged in the scope
     - 423
     - 423
   * - Outside the scope, kept
     - 24 (17 scan_out, 7 u_retry.g_pool[0].available_pc)
     - 24
   * - New registers, clock gates
     - 27, 2
     - 27, 2
   * - Cells added, removed, resized, moved
     - 267 (234 logic, 27 registers, 2 clock gates, 4 repair buffers), 157, 0, 0
     - 254 (222 logic, 27 registers, 2 clock gates, 3 repair buffers), 182, 0, 0
   * - Nets routed
     - 861 (sign-off's nets_rerouted)
     - 835
   * - Scan chains changed
     - chain 11, 582 to 600; chain 16, 202 to 211
     - chain 10, 581 to 599; chain 16, 202 to 211
   * - Flow, after repair
     - setup +24.5 ps (SS), hold +8.4 ps (FF); farthest new cell 29.0 um from its aim
     - setup +74.2 ps (SS), hold +7.2 ps (FF); farthest new cell 20.2 um from its aim

The seven u_retry end points outside the scope differ between the two
syntheses and not in the RTL, which the patch does not touch. They keep
their routed logic, and the equivalence check proves the result.

Sign-off
--------

The last pass (commit 65b764e, ECO DEFs 85d72138...94fe87 and
381ce289...0487ef) was judged by whole sign-off runs with ``-j 12``, one at a
time, each in about 12 minutes, with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - eco1_signoff_1, voq_slice-eco1
     - eco1_grade_signoff_1, voq_slice-1200-eco1
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS, func / shift
     - +32.2 ps / +183.4 ps
     - +80.6 ps / +9.5 ps
   * - Hold at FF, both modes
     - +7.9 ps
     - +6.9 ps
   * - Worst fab_clk port skew, SS
     - 45.6 ps (limit 200), at a new view bit
     - 35.1 ps (limit 200), at a new view bit
   * - Power on the workload, TT (goal)
     - 54.51 mW (54.67), 41.14 mW in the SRAMs
     - 61.71 mW (64), 46.37 mW in the SRAMs
   * - Throughput, read share at the reset value
     - 542.0 Gb/s, 47.2%, as released
     - 613.2 Gb/s, 46.9%, as released
   * - Longest read wait at T_RC 63, limits 1, 40, 511
     - 41, 80, 552 cycles (bounds 80, 119, 590)
     - 37, 81, 552 cycles
   * - Static IR drop
     - 1.34% (9.4 mV)
     - 1.48% (10.4 mV)
   * - Placed cells, cell area
     - 40,299, 6,247.5 um2
     - 42,774, 6,382.6 um2
   * - cells added, removed, resized, moved
     - 267, 157, 0, 0
     - 254, 182, 0, 0
   * - Coverage, mutants
     - 99.27% lines, 98.18% branches; 29 of 30, 20 of 20
     - the same

The grade's shift-mode setup fell from +81.5 ps on grade_3 to +9.5 ps, on
the path from ahb_hsel to the grafted cone of u_ahb.error_q. In shift every
functional pin is bounded by one core period (833 ps), a bound that only
sign-off's shift mode holds, while the ECO's repair times the functional
constraints, where the same path has +80.6 ps. It meets the bar, with less
margin than any other path of the grade.

The project's own checks passed on both ECO databases: SLVT 0.7% and 0.6%,
the rules report with 0 violations, the floorplan check with the ECO's chain
list, the scan shift of all 17 chains, and the four-state reset simulation
(4 of 4 runs). The exception reach (``make exceptions`` on the ECO's DEF)
gives, for ECO 1 on recovery_4, 234 of 24,047 endpoints in func and 5,536 in
shift, against route_9's 216 and 5,518 of 23,991. The 18 more in func are the
new copy and reply bits, which the crossing exceptions of the configuration
reach, and sign-off's sums (11,540 excepted of 48,094) agree.

Not checked: DRC judged 72 of the 360 windows in each run (the default
draw), and no further draw was run on the ECO databases.
