Grade 1 to 3: the 1.2 GHz grade from the RTL
=============================================

The 1.2 GHz grade (specification, Speed grade 1.2 GHz) is a second
implementation of the frozen RTL (commit 651bc77) at a core_clk period of
833 ps, in the release's outline and pins. This record gives the trial and
first full pass (grade_1), the pass with RVT flops and the release's outline
(grade_2), and the pass that closed (grade_3), with the sign-off runs that
judged each: grade_signoff_1 to grade_signoff_3. Every run used ``make
GRADE=1200`` with 8 layout threads and sign-off with ``-j 10``; grade_1 and
grade_2 ran from uncommitted states between commits 30206bd and d0246e1, and
their databases were not kept. grade_3 is ``make GRADE=1200 eco`` at commit
9d386c0.

Slacks from the flow are its own (placement and global-route estimates,
then its extraction of the routed wires), setup at SS and hold at FF, with
the 5% OCV derates and the 28 ps setup and 8 ps hold uncertainty of the
grade's constraints. Sign-off's are marked.

.. image:: grade_3.png
   :width: 480

The picture is grade_3 with the signal wires of M6 and M7 (``make
GRADE=1200 build/1200/pnr/route.png``).

.. image:: grade_3_floorplan.png
   :width: 360

The floorplan of grade_3 by top-level unit (``make GRADE=1200 picture``):
the macros, rows, grid, pins and the units' places are those of route_9.

Trial and first pass: grade_1
-----------------------------

Synthesis at 833 ps with the release's settings (LVT flops, LVT and RVT
logic) gave 28,995 cells, 9,505 of them flops, and met the period by 1 ps on
its estimate of the layout (FLOW-040); at 943 ps it gives 29,249. The
layout ran to the ECO in about five minutes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (grade_1)
     - Setup SS
     - Hold FF
     - Cells
   * - Placement (ideal clocks, scan flops and clock gates in)
     - +39.7 ps
     - -6.9 ps
     - 35,774
   * - Clock tree, before repair
     - -70.0 ps
     - -26.4 ps
     -
   * - Clock tree, after repair
     - +20.2 ps
     - +6.3 ps
     -
   * - Global route, after repair
     - +72.4 ps
     - +7.0 ps
     -
   * - ECO
     - +91.7 ps
     - +10.6 ps
     - 44,510 (sign-off)

The worst placed paths were the retry pool's free-map search
(``u_retry.g_pool[1].free_map`` to ``spare_half`` and back to
``free_map``, 15 cell stages, 741 ps of data path against 781 ps). The
period was met at placement, so no synthesis, threshold, placement or RTL
change was needed for timing, and the flow went on to routing.

grade_signoff_1 passed 26 checks, with setup +93.4 ps at SS and hold
+10.3 ps at FF in both modes, 62.47 mW on the workload and 613.2 Gb/s. It
failed five, each fixed at its cause:

* frozen and goals: the floorplan sized the core from the netlist at 56%,
  and the grade's smaller netlist gave 4,291 sites a row where route_9 has
  4,294, a die of 236.034 um (34,796 um2, under the goal's 34,800) and 2,132
  moved pins. The floorplan now keeps the outline of the RTL freeze, 536
  rows of 4,294 sites, and reports the netlist's own sizing beside it
  (commit 2203f8f); route_9's DEF is unchanged.
* sdc: the grade had kept the release's shift constraints, whose bounds of
  one core period were 943 ps against the grade's limit of 0.833 ns. The
  grade has its own shift constraints with 833 ps bounds (commit 5cd1c12).
* rebuilt: no committed views yet; record: no rows yet.

RVT flops and the release's outline: grade_2
--------------------------------------------

Release 1.1 took route_9's flops from LVT to RVT by an ECO after routing,
which freed most hold buffers (runs/recovery_1.rst). The grade designs that
in: synthesis holds the flops to RVT (``SYNTH_FLAVOURS = R L``), and repair
may take a flop to LVT where its path needs it, but adds no RVT or SLVT
flop. A trial at 4 threads compared the two:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After detailed routing (flow)
     - LVT flops (grade_1)
     - RVT flops (trial)
   * - Setup SS / hold FF
     - +91.7 ps / +8.5 ps
     - +80.8 ps / +10.0 ps
   * - Hold buffers
     - 6,023
     - 4,246
   * - Setup repair buffers
     - 6,524
     - 6,770

The trial's ECO failed: three router markers at the retry list macro's pin
``wdata_in[5]`` (end-of-line and metal spacing to the macro and VDD on M4)
stayed through three rounds that routed only their own net anew. The ECO now
also routes anew, from its second round, the nets on the pins and cells
within 1 um of each marker (commit d0246e1); grade_2's 13 nets cleared in
the third round. route_9 never reaches a second round, and its DEF is
unchanged.

grade_signoff_2 passed 29 checks: setup +52.3 ps at SS (func), hold
+10.1 ps at FF, 61.79 mW, 42,574 placed cells, 6,359.4 um2, the outline,
pins and pin order of route_9 (frozen), the grade's shift bounds (sdc). It
failed electrical on two pins of one net: the return data port buffer
``port_buffer8402``, which hold repair had sized to HB1xp67, drove 87 um of
M7 to a hold cell beside its port register; sign-off read 337.8 ps at
``hold13065/A`` against 320 ps.

``make GRADE=1200 extraction-compare`` against grade_signoff_2's
parasitics explained why the ECO had not repaired it:

.. code-block:: text

   extraction compare: 164345 pins
     net capacitance, 6979 nets of 5 fF or more: mean -3.03%, 95th percentile -0.19%, 99th percentile 3.63%, max 39.01%
     relative, 685 pins at half their limit or more: mean -2.20%, 95th percentile 1.48%, 99th percentile 10.18%, max 38.40%
     largest differences:
       hold13065/A (HB1xp67_ASAP7_75t_R): extraction 243.9 ps, sign-off 337.6 ps, +93.7 ps
       port_buffer8402/Y (HB1xp67_ASAP7_75t_R): extraction 243.3 ps, sign-off 336.5 ps, +93.2 ps
       u_ctl_port.rtn_data[454]$_DFF_P_/D (SDFHx1_ASAP7_75t_R): extraction 249.7 ps, sign-off 305.2 ps, +55.5 ps
       port_buffer8362/Y (HB1xp67_ASAP7_75t_R): extraction 249.2 ps, sign-off 304.2 ps, +55.0 ps

The flow's extraction read the net's capacitance at 10.5 fF and sign-off at
14.6 fF, and every large difference lay behind a hold cell on a long net.
The flow's slew margin of 12% (Repair margins) holds elsewhere, but not
there. In the grade 103 hold cells drove nets of 30 um or more; the flow
read 12 of them over 224 ps (70% of the limit), up to 271 ps. In route_9
129 did, none over 208 ps.

Closure: grade_3
----------------

The ECO now holds a hold cell on a net of 40 um or more to 70% of its slew
limit, makes one over it a BUFx2 that hold repair may not touch, searches
again after hold repair, and fails if one is left (commit 9d386c0; Repair
margins, Hold cells on long nets). In grade_3 it made seven cells buffers
before repair, hold repair sized five more port buffers down to hold cells,
and the second search made those buffers too; none was left. Hold repair
then padded at the port registers:

.. code-block:: text

   eco: 7 hold cells drive 40 um or more at over 70% of their slew limit: port_buffer8362 port_buffer8402 port_buffer9066 ...
   eco: hold repair round 1 made 5 more weak drivers of long nets: port_buffer7962 port_buffer7964 port_buffer7966 ...
   eco: 12 weak drivers of long nets made BUFx2_ASAP7_75t_R
   eco: after repair, slow setup 80.9 ps, tns 0.0 ps, hold 32.2 ps, tns 0.0 ps
   eco: after repair, fast setup 224.1 ps, tns 0.0 ps, hold 10.6 ps, tns 0.0 ps
   eco: after repair, 0 pins within 12% of their slew limit (), 0 over it, 0 over their capacitance limit
   eco: after repair, 0 hold cells drive 40 um or more at over 70% of their slew limit:

route_9, rebuilt after each flow change of this record, kept its DEF byte
for byte (0a809eff...c053ad22). grade_3's DEF is e3559605...3011cab.

grade_3 holds 4,903 hold buffers, 6,770 setup repair buffers, 220 slew
buffers and 1,162 port buffers; 9,075 of its 9,505 flops are RVT and 430
LVT; SLVT is 0.6% of its cells (249), all logic and 101 of the 138 clock
gates.

RVT clock gates, tried and not taken
------------------------------------

Release 1.1 also took 80 SLVT clock gates of route_9 to RVT after routing.
A trial of grade_3's flow (4 threads, uncommitted) barred the LVT and SLVT
clock gates from repair, so that all 138 stayed RVT:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the ECO (flow)
     - grade_3
     - RVT clock gates (trial)
   * - Setup SS / hold FF
     - +80.9 ps / +10.6 ps
     - +91.5 ps / +10.5 ps
   * - Clock gates LVT / RVT / SLVT
     - 36 / 1 / 101
     - 0 / 138 / 0
   * - SLVT cells
     - 249
     - 879
   * - Hold buffers, slew buffers
     - 4,903, 220
     - 5,481, 444
   * - Standard cells
     - 42,702
     - 43,481

Placement missed by 65.9 ps on the gated enables before repair, and repair
met the period by taking 630 more logic cells to SLVT and adding 578 hold
and 224 slew buffers. The trial trades 101 SLVT clock gates for 630 SLVT
logic cells and 779 more cells, so it was not taken; grade_3 keeps the
clock gates that repair sized.

Sign-off of grade_3: grade_signoff_3
------------------------------------

``signoff run signoff/voq_slice_1200.toml -j 10 --record`` at commit
4b6991d, with the committed grade views (34 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 17 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 82 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 123 s
   PASS  placement    4 of 4 items passed, 181 s
   PASS  crossings    11 of 11 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  parasitics   3 of 3 items passed, 271 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  corners      11 of 11 items passed, 294 s
   PASS  grid         7 of 7 items passed, 302 s
   PASS  frozen       4 of 4 items passed, 305 s
   PASS  bench        16 of 16 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  rtl          6 of 6 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  routing      6 of 6 items passed, 750 s
   PASS  macros       11 of 11 items passed, 750 s
   PASS  power        4 of 4 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1189 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  exceptions   3 of 3 items passed, 2023 s
   PASS  clocks       16 of 16 items passed, 2024 s
   PASS  sdc          23 of 23 items passed, 2035 s
   PASS  constrained  19 of 19 items passed, 2038 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS voq_slice-1200: 30 passed; not applicable: antenna, levels, faults, record

The record check wrote the run's figures to runs/signoff.csv, which holds
later runs of the grade to them. Main figures: setup +87.2 ps at SS in func
and +81.5 ps in shift, hold +10.1 ps at FF in both, 61.80 mW on the workload
(46.41 mW in the SRAMs), IR drop 1.48% (10.4 mV, VSS), 42,702 placed cells,
6,366.8 um2, 58.2% utilization, 613.2 Gb/s, coverage 99.3% and 98.2%,
mutants 29 of 30 and 20 of 20, no router markers, no judged DRC marker in
the default draw. The worst setup paths at SS in func are the classes that
set the clock at 943 ps, the retry pool's free-map search and the issue
decision, now at 833 ps with 87 ps to spare (``make GRADE=1200
worst-paths``):

.. list-table:: Setup at SS, func mode, grade_signoff_3
   :header-rows: 1
   :widths: 28 28 10 34

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - What limits it
   * - ``u_retry.g_pool[0].free_map[1][1]$_SDFF_PP1_``
     - ``u_retry.g_pool[0].spare_half[1][5]$_SDFFE_PP0P_``
     - +87.2
     - 16 cell stages, 697 ps of data path, capture clock -38 ps against
       launch
   * - ``u_bank_state.issued_banks[1]$_SDFF_PP0_``
     - ``u_retry.refill_bypass_q$_SDFF_PP0_``
     - +93.0
     - 18 cell stages, 666 ps of data path, capture clock -39 ps against
       launch
   * - ``u_ctl_port.rtn_data[395]$_DFF_P_``
     - ``u_window_0.u_data_hi.u_macro``
     - +94.1
     - to SRAM pin wd_in[139], 8 cell stages, 645 ps of data path, 2 hold
       buffers

The project's own checks passed on grade_3: the SLVT share (0.6%), the rules
report (0 padding, 0 stripe and 0 clock-layer violations among 17,364
padded cells, 102,578 shapes of M6 and M7 and 200 clock nets above the
leaves), the floorplan check with its broken copy failing, scan shift of all
17 chains of the routed netlist, and the four-state reset simulation of the
routed netlist in both reset orders.
