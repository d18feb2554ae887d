Sign-off 4: the release database
================================

Route_9 was built by ``make final views`` in a clean clone of commit 0212501
with ``build/`` linked to an empty folder. The views were committed (commit
4f5e243), the clone was brought to that commit, and ``make signoff
PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in it (28
minutes). No layout stage ran again, because their inputs were unchanged.
The run built the hand-off views anew, ran the whole sign-off with
``--record`` and then the project's own checks. It ended in SIGNOFF PASS and
``signoff: PASS``. A first try with ``--record --release`` stopped at once,
because a release compares with the record and can't write it.

.. image:: route_9.png
   :width: 480

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 11 s
   PASS  size         2 of 2 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  corners      11 of 11 items passed, 198 s
   PASS  slack        36 of 36 items passed, 199 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  crossings    11 of 11 items passed, 226 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  bench        16 of 16 items passed, 335 s
   PASS  rtl          6 of 6 items passed, 435 s
   PASS  coverage     3 of 3 items passed, 546 s
   PASS  macros       11 of 11 items passed, 550 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  power        4 of 4 items passed, 874 s
   PASS  ir           2 of 2 items passed, 1018 s
   PASS  clocks       16 of 16 items passed, 1151 s
   PASS  exceptions   3 of 3 items passed, 1151 s
   PASS  sdc          23 of 23 items passed, 1158 s
   PASS  constrained  19 of 19 items passed, 1159 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off 3 (route_8)
     - Sign-off 4 (route_9)
   * - Setup slack, SS (both modes)
     - +123.5 ps
     - +91.8 ps
   * - Hold slack, FF (both modes)
     - +10.0 ps
     - +9.5 ps
   * - Worst slew at SS
     - 268 ps
     - 257 ps (``u_counters.counts[96]$_SDFF_PP0_/SE``)
   * - Clock latency and skew, core_clk
     - 264 ps, 18.5 ps
     - 237 ps, 14.7 ps
   * - Port registers from the mean arrival
     - 10.1 ps
     - 7.0 ps
   * - Static IR drop
     - 1.44% (10.1 mV)
     - 1.34% (9.4 mV)
   * - Power on the workload
     - 54.9 mW
     - 55.1 mW
   * - Placed cells (no taps, fill or macros)
     - 42,169
     - 44,078
   * - Standard cell area
     - 6,340.6 um2
     - 6,458.0 um2
   * - Utilization
     - 58.1%
     - 58.5%
   * - Coverage, lines and branches
     - 98.2%, 97.6%
     - 98.7%, 97.9%
   * - Mutants caught (default draw)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Committed views against the rebuilt ones
     - not compared
     - equal (rebuilt 3 of 3)

Own checks
----------

All ran at the end of the same ``make signoff``:

* SLVT share 0.9%.
* Rules report: 0 padding violations among 17,495 cells, 0 stripe
  violations among 107,820 M6 and M7 shapes, 0 clock-layer violations on 177
  nets above the leaf buffers.
* Floorplan check: PASS, and its broken copy fails.
* Scan shift: all 17 chains shift their pattern through.
* Reset simulation: 4 of 4 runs pass on the RTL and the routed netlist.

DRC on other windows
--------------------

Sign-off's drc judges 72 of the die's 360 windows, drawn by a seed. Two more
draws ran on the same GDS, each into a folder of its own::

   signoff run signoff/voq_slice.toml --only drc --seed 2 -j 2 --out build/signoff/drc_seed2
   signoff run signoff/voq_slice.toml --only drc --seed 3 -j 2 --out build/signoff/drc_seed3

Both passed with no judged marker (36,171 and 36,513 markers in the 12 and
13 rules that stock blocks break too, which sign-off does not judge). The
three draws judged 151 distinct windows, about 42% of the die; 24 to 26
windows came up in two draws. ``scripts/drc_windows.py`` gives each window
by the box of its via cuts. Their lower left corners, in um:

.. code-block:: text

   default draw (sign-off 4):
     (19,0) (49,0) (108,0) (118,0) (0,9) (78,9) (137,9) (147,9) (167,9) (206,9) (39,19) (49,19) (78,19)
     (147,19) (157,19) (19,29) (39,29) (58,29) (68,29) (98,29) (108,29) (118,29) (147,29) (157,29)
     (167,29) (0,39) (78,39) (9,48) (19,48) (58,48) (68,48) (118,48) (127,48) (0,58) (68,58) (98,58)
     (127,58) (9,68) (58,68) (108,68) (167,68) (9,78) (19,78) (137,78) (167,78) (9,88) (98,88) (118,88)
     (127,88) (157,88) (167,88) (9,98) (118,98) (167,98) (216,98) (58,108) (118,108) (108,117)
     (118,117) (0,117) (58,127) (78,127) (108,127) (118,127) (177,127) (186,127) (216,127) (98,137)
     (147,137) (196,137) (216,137) (226,137)
   --seed 2:
     (19,0) (68,0) (147,0) (167,0) (9,9) (19,9) (49,9) (58,9) (88,9) (98,9) (108,9) (118,9) (137,9)
     (147,9) (196,9) (0,19) (49,19) (58,19) (108,19) (127,19) (167,19) (0,29) (9,29) (19,29) (49,29)
     (58,29) (78,29) (88,29) (108,29) (147,29) (157,29) (167,29) (196,29) (0,39) (19,39) (49,39)
     (78,39) (108,39) (0,48) (19,48) (118,48) (127,48) (216,48) (186,49) (68,58) (88,58) (196,58)
     (0,68) (9,68) (19,68) (58,68) (68,68) (127,68) (157,68) (19,78) (29,78) (78,78) (127,78) (147,78)
     (127,88) (206,88) (19,98) (118,98) (196,98) (9,108) (118,108) (127,108) (108,117) (118,117)
     (186,127) (39,137) (167,137)
   --seed 3:
     (0,0) (19,0) (98,0) (108,0) (137,0) (0,9) (9,9) (58,9) (68,9) (118,9) (147,9) (0,19) (39,19)
     (49,19) (58,19) (78,19) (108,19) (118,19) (147,19) (157,19) (167,19) (0,29) (29,29) (49,29)
     (78,29) (88,29) (108,29) (147,29) (9,39) (19,39) (58,39) (68,39) (118,39) (127,39) (167,39)
     (206,39) (9,48) (118,48) (68,58) (19,68) (68,68) (108,68) (19,88) (118,88) (167,88) (216,88)
     (0,98) (9,98) (19,98) (118,98) (78,108) (108,108) (118,108) (157,108) (167,108) (206,108)
     (216,108) (98,117) (118,117) (216,117) (88,117) (58,127) (98,127) (29,137) (49,137) (58,137)
     (78,137) (108,137) (137,137) (147,137) (167,137) (196,137)

Worst paths
-----------

``make worst-paths`` on the run's reports. The worst setup paths run from the
issue decision (``issued_banks``) to the windows' slot allocation and the
command credit, and through the retry pool's free-map search, in 16 to 21
cell stages with the capture clock 33 to 41 ps earlier than the launch. The
worst hold paths are scan hops at about the repair's 10 ps margin, with the
capture clock 22 to 25 ps after the launch clock.

Mode func
~~~~~~~~~

.. list-table:: Setup at SS, func mode
   :header-rows: 1
   :widths: 28 28 10 34

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - What limits it
   * - ``u_bank_state.issued_banks[1]$_SDFF_PP0_``
     - ``u_window_0.alloc_slot[5]$_SDFFE_PP0P_``
     - +91.8
     - 19 cell stages, 774 ps of data path, largest step 73 ps in SDFHx1 (clock to output), capture clock -34 ps against launch
   * - ``u_retry.g_pool[1].free_map[1][0]$_SDFF_PP1_``
     - ``u_retry.g_pool[1].spare_half[1][5]$_SDFFE_PP0P_``
     - +102.6
     - 16 cell stages, 776 ps of data path, largest step 81 ps in SDFHx1 (clock to output), capture clock -41 ps against launch
   * - ``u_bank_state.issued_banks[1]$_SDFF_PP0_``
     - ``u_ctl_port.credit_excess$_SDFF_PP0_``
     - +105.5
     - 21 cell stages, 771 ps of data path, largest step 73 ps in SDFHx1 (clock to output), capture clock -33 ps against launch
   * - ``u_bank_state.issued_banks[1]$_SDFF_PP0_``
     - ``u_window_3.alloc_slot[5]$_SDFFE_PP0P_``
     - +108.0
     - 19 cell stages, 756 ps of data path, largest step 73 ps in SDFHx1 (clock to output), capture clock -35 ps against launch
   * - ``u_retry.g_pool[1].free_map[1][0]$_SDFF_PP1_``
     - ``u_retry.g_pool[1].spare_half[1][0]$_SDFFE_PP0P_``
     - +109.8
     - 17 cell stages, 772 ps of data path, largest step 81 ps in SDFHx1 (clock to output), capture clock -41 ps against launch

.. list-table:: Hold at FF, func mode
   :header-rows: 1
   :widths: 28 28 10 34

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - What limits it
   * - ``u_retry.land_lists_q[16]$_DFFE_PP_``
     - ``u_retry.listed[18]$_SDFF_PP0_``
     - +9.5
     - scan path, 1 cell stage, 29 ps of data path, largest step 29 ps in SDFHx1 (clock to output), capture clock +25 ps against launch
   * - ``u_retry.g_list[14].head_word_q[12]$_DFF_P_``
     - ``u_retry.g_list[12].head_word_q[12]$_DFF_P_``
     - +10.0
     - scan path, 1 cell stage, 29 ps of data path, largest step 28 ps in SDFHx1 (clock to output), capture clock +24 ps against launch
   * - ``u_retry.land_lists_q[19]$_DFFE_PP_``
     - ``u_retry.listed[23]$_SDFF_PP0_``
     - +10.0
     - scan path, 1 cell stage, 29 ps of data path, largest step 29 ps in SDFHx1 (clock to output), capture clock +24 ps against launch
   * - ``ing_qid[3]``
     - ``u_ingress.port_qid[3]$_DFF_P_``
     - +10.3
     - from an input port, 2 cell stages, 43 ps of data path, largest step 23 ps in HB1xp67, 1 hold buffer
   * - ``u_retry.g_list[23].head_word_q[7]$_DFF_P_``
     - ``u_retry.g_list[22].head_word_q[13]$_DFF_P_``
     - +10.3
     - scan path, 1 cell stage, 29 ps of data path, largest step 29 ps in SDFHx1 (clock to output), capture clock +22 ps against launch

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
     - ``ahb_hrdata[11]``
     - +334.5
     - max-delay bound, to an output port, 10 cell stages, 608 ps of data path, largest step 99 ps in OA332x1
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[16]``
     - +345.2
     - max-delay bound, to an output port, 10 cell stages, 598 ps of data path, largest step 90 ps in OA332x1
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[8]``
     - +347.8
     - max-delay bound, to an output port, 10 cell stages, 595 ps of data path, largest step 95 ps in OA332x1
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[14]``
     - +349.7
     - max-delay bound, to an output port, 10 cell stages, 593 ps of data path, largest step 88 ps in OA332x1
   * - ``u_ahb.reg_index[1]$_DFFE_PP_``
     - ``ahb_hrdata[13]``
     - +350.2
     - max-delay bound, to an output port, 10 cell stages, 593 ps of data path, largest step 90 ps in OA332x1

.. list-table:: Hold at FF, shift mode
   :header-rows: 1
   :widths: 28 28 10 34

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - What limits it
   * - ``u_retry.land_lists_q[16]$_DFFE_PP_``
     - ``u_retry.listed[18]$_SDFF_PP0_``
     - +9.5
     - scan path, 1 cell stage, 29 ps of data path, largest step 29 ps in SDFHx1 (clock to output), capture clock +25 ps against launch
   * - ``u_retry.g_list[14].head_word_q[12]$_DFF_P_``
     - ``u_retry.g_list[12].head_word_q[12]$_DFF_P_``
     - +10.0
     - scan path, 1 cell stage, 29 ps of data path, largest step 28 ps in SDFHx1 (clock to output), capture clock +24 ps against launch
   * - ``u_retry.land_lists_q[19]$_DFFE_PP_``
     - ``u_retry.listed[23]$_SDFF_PP0_``
     - +10.0
     - scan path, 1 cell stage, 29 ps of data path, largest step 29 ps in SDFHx1 (clock to output), capture clock +24 ps against launch
   * - ``u_retry.g_list[23].head_word_q[7]$_DFF_P_``
     - ``u_retry.g_list[22].head_word_q[13]$_DFF_P_``
     - +10.3
     - scan path, 1 cell stage, 29 ps of data path, largest step 29 ps in SDFHx1 (clock to output), capture clock +22 ps against launch
   * - ``u_retry.g_list[2].head_word_q[9]$_DFF_P_``
     - ``u_retry.g_list[1].head_word_q[9]$_DFF_P_``
     - +10.3
     - scan path, 1 cell stage, 30 ps of data path, largest step 30 ps in SDFHx1 (clock to output), capture clock +26 ps against launch


