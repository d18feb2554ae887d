Sign-off 3: whole run from a clean checkout
===========================================

``make signoff`` ran in a fresh clone of commit 71d6b16 with ``build/`` linked
to an empty folder (``make signoff PNR_THREADS=8 SIGNOFF_THREADS=10
SIGNOFF_FLAGS=--record``, 38 minutes). It synthesized the RTL, rebuilt the
layout from the floorplan to the GDS with its ECO, ran the whole sign-off with
``--record`` and then the project's own checks. The routed DEF is byte for
byte that of ``route_8``. The run ended in SIGNOFF PASS and ``signoff: PASS``.
The clone took the Makefile of commit a4b6623 while its last two own checks
(scan shift and reset simulation) ran, which changed no recipe of theirs.

.. image:: route_8.png
   :width: 480

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 53 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  placement    4 of 4 items passed, 205 s
   PASS  bench        16 of 16 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 223 s
   PASS  corners      11 of 11 items passed, 225 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  grid         7 of 7 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 261 s
   PASS  rtl          6 of 6 items passed, 320 s
   PASS  macros       11 of 11 items passed, 428 s
   PASS  routing      6 of 6 items passed, 484 s
   PASS  coverage     3 of 3 items passed, 540 s
   PASS  power        4 of 4 items passed, 652 s
   PASS  crossings    11 of 11 items passed, 687 s
   PASS  gatesim      24 of 24 items passed, 704 s
   PASS  drc          3 of 3 items passed, 788 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 843 s
   PASS  clocks       16 of 16 items passed, 1835 s
   PASS  exceptions   3 of 3 items passed, 1835 s
   PASS  sdc          23 of 23 items passed, 1841 s
   PASS  constrained  19 of 19 items passed, 1842 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hand-off views were not yet part of ``make signoff`` at commit 71d6b16,
so the rebuilt check had nothing to compare. The record check wrote
``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off 2
     - Sign-off 3
   * - Setup slack, SS (both modes)
     - +112.8 ps
     - +123.5 ps
   * - Hold slack, FF (both modes)
     - +9.5 ps
     - +10.0 ps
   * - Slew misses
     - 1 (322.7 ps against 320)
     - 0
   * - Clock skew, core_clk
     - 25.3 ps
     - 18.5 ps
   * - Port registers from the mean arrival
     -
     - 10.1 ps
   * - Static IR drop
     - 1.51% (10.6 mV)
     - 1.44% (10.1 mV)
   * - Power on the workload
     - 56.1 mW
     - 54.9 mW
   * - Placed cells (no taps, fill or macros)
     - 43,275
     - 42,169
   * - Standard cell area
     - 6,560.6 um2
     - 6,340.6 um2
   * - Utilization
     - 58.8%
     - 58.1%
   * - Hold buffers
     - 7,370
     - 6,272
   * - DRC markers judged (72 of 360 windows)
     - 0
     - 0
   * - Coverage, lines and branches
     - 98.2%, 97.6%
     - 98.2%, 97.6%
   * - Mutants caught (default draw)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The coverage and mutant figures are those of the bench at commit 71d6b16.
The tests added for draws 2 and 3 (runs/mutants_seeds.rst) raise coverage to
98.7% and 97.9%.

Own checks
----------

All ran at the end of the same ``make signoff`` on the routed database:

* SLVT share 0.5% (205 of 42,169 cells).
* Rules report: 0 padding violations among 17,517 cells, 0 stripe
  violations among 122,128 M6 and M7 shapes, 0 clock-layer violations on 224
  nets above the leaf buffers.
* Floorplan check: PASS, and its broken copy fails.
* Scan shift: all 17 chains (16 of 581 or 582 flops on core_clk, one of 202
  on fab_clk) shift their pattern through.
* Reset simulation: 4 of 4 runs pass on the RTL and the routed netlist, in
  both release orders.

Worst paths
-----------

``make worst-paths`` on the run's reports. The worst hold paths are scan hops
(a flop's output to the next flop's SI pin) where the capture clock comes 25
to 29 ps after the launch clock, held at the repair's 10 ps margin.

Mode func
~~~~~~~~~

.. list-table:: Setup at SS, func mode
   :header-rows: 1
   :widths: 28 28 10 34

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - What limits it
   * - ``u_retry.g_pool[1].free_map[1][0]$_SDFF_PP1_``
     - ``u_retry.g_pool[1].spare_half[1][0]$_SDFFE_PP0P_``
     - +123.5
     - 17 cell stages, 759 ps of data path, largest step 80 ps in SDFHx1 (clock to output), capture clock -41 ps against launch
   * - ``u_counters.counts[113]$_SDFF_PP0_``
     - ``u_counters.counts[127]$_SDFF_PP0_``
     - +128.8
     - 18 cell stages, 752 ps of data path, largest step 76 ps in SDFHx1 (clock to output), capture clock -42 ps against launch
   * - ``u_retry.g_pool[1].free_map[1][0]$_SDFF_PP1_``
     - ``u_retry.g_pool[1].spare_half[1][5]$_SDFFE_PP0P_``
     - +129.2
     - 16 cell stages, 757 ps of data path, largest step 80 ps in SDFHx1 (clock to output), capture clock -41 ps against launch
   * - ``u_counters.counts[80]$_SDFF_PP0_``
     - ``u_counters.counts[95]$_SDFF_PP0_``
     - +132.3
     - 18 cell stages, 755 ps of data path, largest step 78 ps in SDFHx1 (clock to output), capture clock -41 ps against launch
   * - ``u_retry.g_pool[1].free_map[1][0]$_SDFF_PP1_``
     - ``u_retry.g_pool[1].spare_half[1][2]$_SDFFE_PP0P_``
     - +136.7
     - 17 cell stages, 752 ps of data path, largest step 80 ps in SDFHx1 (clock to output), capture clock -41 ps against launch

.. list-table:: Hold at FF, func mode
   :header-rows: 1
   :widths: 28 28 10 34

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - What limits it
   * - ``u_window_0.egr_data[201]$_DFF_P_``
     - ``u_window_0.egr_data[216]$_DFF_P_``
     - +10.0
     - scan path, 1 cell stage, 32 ps of data path, largest step 32 ps in SDFHx1 (clock to output), capture clock +25 ps against launch
   * - ``u_retry.g_list[13].head_word_q[17]$_DFF_P_``
     - ``u_retry.g_list[14].head_word_q[17]$_DFF_P_``
     - +10.0
     - scan path, 1 cell stage, 30 ps of data path, largest step 30 ps in SDFHx1 (clock to output), capture clock +28 ps against launch
   * - ``u_retry.g_list[29].head_word_q[0]$_DFF_P_``
     - ``u_retry.g_list[27].head_word_q[0]$_DFF_P_``
     - +10.0
     - scan path, 1 cell stage, 28 ps of data path, largest step 28 ps in SDFHx1 (clock to output), capture clock +28 ps against launch
   * - ``u_retry.g_list[29].head_word_q[1]$_DFF_P_``
     - ``u_retry.g_list[27].head_word_q[1]$_DFF_P_``
     - +10.1
     - scan path, 1 cell stage, 28 ps of data path, largest step 28 ps in SDFHx1 (clock to output), capture clock +28 ps against launch
   * - ``u_retry.g_list[13].head_word_q[21]$_DFF_P_``
     - ``u_retry.g_list[14].head_word_q[21]$_DFF_P_``
     - +10.1
     - scan path, 1 cell stage, 30 ps of data path, largest step 30 ps in SDFHx1 (clock to output), capture clock +29 ps against launch

Mode shift
~~~~~~~~~~

.. list-table:: Setup at SS, shift mode
   :header-rows: 1
   :widths: 28 28 10 34

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - What limits it
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[14]``
     - +339.4
     - max-delay bound, to an output port, 10 cell stages, 604 ps of data path, largest step 93 ps in OA332x1
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[11]``
     - +342.7
     - max-delay bound, to an output port, 10 cell stages, 600 ps of data path, largest step 93 ps in OA332x1
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[9]``
     - +347.2
     - max-delay bound, to an output port, 10 cell stages, 596 ps of data path, largest step 91 ps in OA332x1
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[10]``
     - +348.3
     - max-delay bound, to an output port, 10 cell stages, 595 ps of data path, largest step 82 ps in OR3x1
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[16]``
     - +355.6
     - max-delay bound, to an output port, 10 cell stages, 587 ps of data path, largest step 91 ps in OA332x1

.. list-table:: Hold at FF, shift mode
   :header-rows: 1
   :widths: 28 28 10 34

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - What limits it
   * - ``u_window_0.egr_data[201]$_DFF_P_``
     - ``u_window_0.egr_data[216]$_DFF_P_``
     - +10.0
     - scan path, 1 cell stage, 32 ps of data path, largest step 32 ps in SDFHx1 (clock to output), capture clock +25 ps against launch
   * - ``u_retry.g_list[13].head_word_q[17]$_DFF_P_``
     - ``u_retry.g_list[14].head_word_q[17]$_DFF_P_``
     - +10.0
     - scan path, 1 cell stage, 30 ps of data path, largest step 30 ps in SDFHx1 (clock to output), capture clock +28 ps against launch
   * - ``u_retry.g_list[29].head_word_q[0]$_DFF_P_``
     - ``u_retry.g_list[27].head_word_q[0]$_DFF_P_``
     - +10.0
     - scan path, 1 cell stage, 28 ps of data path, largest step 28 ps in SDFHx1 (clock to output), capture clock +28 ps against launch
   * - ``u_retry.g_list[29].head_word_q[1]$_DFF_P_``
     - ``u_retry.g_list[27].head_word_q[1]$_DFF_P_``
     - +10.1
     - scan path, 1 cell stage, 28 ps of data path, largest step 28 ps in SDFHx1 (clock to output), capture clock +28 ps against launch
   * - ``u_retry.g_list[13].head_word_q[21]$_DFF_P_``
     - ``u_retry.g_list[14].head_word_q[21]$_DFF_P_``
     - +10.1
     - scan path, 1 cell stage, 30 ps of data path, largest step 30 ps in SDFHx1 (clock to output), capture clock +29 ps against launch


