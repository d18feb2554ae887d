Power and area baseline of route_9
==================================

This record breaks down where the power and the area of the release database
go, as the baseline for a later recovery release. It changes nothing in the
layout. The database is run ``route_9`` (``eco.def``, the DEF that sign-off 5
rebuilt byte for byte), and the power is that of run ``signoff_5``, the
workload ``test=workload,seed=1`` on the routed netlist at the TT corner, with
the specification's 3.5 mW per SRAM macro that sign-off adds to each. Every
figure below is route_9's and signoff_5's unless a row says otherwise.

The tables come from ``make power-baseline`` (``baseline.mk``), which you
run with two variables pointed at sign-off 5's build folder::

   make power-baseline BASELINE_DEF=<build>/pnr/eco.def BASELINE_SIGNOFF_DIR=<build>/signoff/voq_slice

It reads sign-off's ``power/instances.tsv``, its activity and its SPEF, and
times four one-thread sessions side by side (28 minutes, most of it the paths
through the setup repair buffers). Each session reads the DEF, one corner's
Liberty and the functional constraints as ``scripts/measure_timing.tcl``
does. Before any table is written the script checks these lines:

.. code-block:: text

   power baseline: 493436 instances at 20.080 mW and 10 macros at 35.000 mW give sign-off's 55.080 mW
   power baseline: own sessions give sign-off's func slacks at SS, FF and TT within 0.5 ps (setup 91.8 ps at SS, hold 9.5 ps at FF)
   power baseline: standard cells at TT: own 13.870 mW against sign-off's 13.910 mW (internal 7.955/7.997,
     switching 5.874/5.873, leakage 0.0402/0.0403)
   power baseline: classes add up to 55.08 mW with 35.000 mW fixed for the macros; standard cell area 6458.04 um2 in 44078 cells

The TT line shows that the own sessions apply sign-off's activity as sign-off
does, so their SS leakage and their what-if steps can be read against
sign-off's figures. ``make power-baseline-bad`` shows the script refusing
``final.def``, which sign-off did not judge, and an instance table one cell
short.

Power and area by class
-----------------------

Cells are classed by the names that the flow's steps give them and by their
cell. Hold cells (HB*) that hold repair made out of port buffers or setup
repair buffers form a class of their own. The slew repair class holds only
``load_slew*``, since no ``split*``, ``max_cap*``, ``wire*`` or ``fanout*``
cell is left. Power is in mW at TT, as sign-off gives it. The last column is
the leakage at SS (0.63 V, 100 C) from the own SS session.

==============================================================  ======  ========  ========  =========  =======  ========  ======  ==========
Class                                                            Cells  Area um2  Internal  Switching  Leakage  Total mW   Share  Leakage SS
==============================================================  ======  ========  ========  =========  =======  ========  ======  ==========
SRAM macros, Liberty (8 fakeram7_64x256, 2 fakeregfile_128x64)      10  13,010.6     4.520      0.361    1.289     6.170   11.2%       1.289
SRAM macros, sign-off's fixed 3.5 mW each                                                                         35.000   63.5%
Flops                                                            9,505   3,466.2     5.458      0.394    0.027     5.879   10.7%       0.242
Clock gates                                                        138      68.6     0.147      0.057    0.005     0.209    0.4%       0.033
Clock tree buffers (clkbuf*)                                       661     133.6     1.234      1.847    0.003     3.084    5.6%       0.031
Setup repair buffers (rebuffer*)                                 6,231     477.5     0.392      2.182    0.001     2.575    4.7%       0.014
Hold buffers (hold*)                                             5,967     382.1     0.246      0.198    0.000     0.444    0.8%       0.002
Hold cells named port_buffer* or rebuffer*                         984      65.5     0.094      0.232    0.000     0.327    0.6%       0.000
Port buffers (port_buffer*, eco_port_buffer*)                      181      13.8     0.032      0.072    0.000     0.104    0.2%       0.001
Slew repair buffers (load_slew* and the like)                      731      58.1     0.078      0.347    0.000     0.425    0.8%       0.001
Other logic, tie cells included                                 19,680   1,792.7     0.317      0.544    0.003     0.864    1.6%       0.036
Standard cells                                                  44,078   6,458.0     7.997      5.873    0.040    13.910   25.3%       0.362
Total                                                           44,088  19,468.6    12.518      6.233    1.329    55.080  100.0%       1.651
==============================================================  ======  ========  ========  =========  =======  ========  ======  ==========

The ten macros take 41.17 mW, three quarters of the total, and 35 mW of
that is the specification's fixed figure. The standard cells draw 13.91 mW.
The flops' 5.46 mW of internal power is mostly their clock pins, and the
clock tree's 1.85 mW of switching charges the clock nets and the sinks. The
hold buffers and hold cells together draw 0.77 mW, against 2.58 mW for the
setup repair buffers. At SS the standard cells leak 0.362 mW, nine times
their TT figure, and the LVT flops hold two thirds of it (0.242 mW). The
taps, boundary cells and fill (449,348 cells, 12,782.9 um2) draw no power
and are not in the table.

Setup repair buffers
--------------------

Each of the 6,231 buffers named ``rebuffer*`` on cells other than HB was
timed at SS on sign-off's SS SPEF, through its output pin. The worst slack
through it and the slack at the pin that drives it fall into these bins:

========================  =======  ========  ========  ================  =================
Worst slack through (ps)  Buffers  Area um2  Power mW  Internal+leakage  By driver's slack
========================  =======  ========  ========  ================  =================
under 25                        0       0.0     0.000             0.000                  0
25 to 50                        0       0.0     0.000             0.000                  0
50 to 100                       1       0.0     0.000             0.000                  2
100 to 200                    158      12.1     0.052             0.009                216
200 or more                 5,488     422.5     2.523             0.384              5,429
no path                       584      42.8     0.000             0.000                584
Total                       6,231     477.5     2.575             0.393              6,231
========================  =======  ========  ========  ================  =================

The one buffer under 100 ps sits on the worst path of the design
(``issued_banks[1]`` to ``u_window_0.alloc_slot[5]``, +91.8 ps). The 584
buffers without a path make up the scan_en tree, which the functional mode
holds at 0, so the workload gives them no power either.

A buffer is placed by the ends of its worst path. The capturing unit of that
path gives the row below, and the launching units the last column.

==============  =======  ========  =====  ======  ==============  =====================================
Capturing unit  Buffers  Power mW  Worst  Median  100 ps or more                        Launching units
==============  =======  ========  =====  ======  ==============  =====================================
ports             2,875     0.946  184.0   333.8           2,875         u_ctl_port 777, u_window_2 514
u_window_0          920     0.685   91.8   369.3             919          u_ctl_port 873, u_window_0 22
u_window_3          812     0.584  157.0   411.9             812          u_ctl_port 779, u_window_3 25
u_retry             387     0.071  120.3   279.4             387             u_request 214, u_retry 144
u_ctl_port          129     0.149  105.5   345.0             129                 u_issue 86, u_retry 24
u_window_1          121     0.053  162.1   379.1             121           u_ctl_port 92, u_window_1 13
u_bank_state        107     0.019  154.3   268.7             107  u_bank_state 55, u_core_reset_sync 22
u_window_2           96     0.039  166.8   318.5              96     u_ctl_port 78, u_core_reset_sync 9
u_request            62     0.020  199.1   294.1              62                ports 47, u_cfg_sync 11
u_cfg_sync           47     0.000  299.2  3306.1              47                u_cfg_sync 22, u_ahb 18
u_counters           27     0.001  151.9   424.4              27     u_counters 18, u_core_reset_sync 9
u_issue              27     0.007  263.1   475.0              27   u_bank_state 22, u_core_reset_sync 2
top                  25     0.002  117.4   313.2              25      u_request 14, u_core_reset_sync 7
u_cnt_sync           10     0.000  316.4   387.6              10       u_cnt_sync 9, u_fab_reset_sync 1
u_ingress             2     0.000  331.4   529.8               2       u_core_reset_sync 1, u_ingress 1
==============  =======  ========  =====  ======  ==============  =====================================

By bus, the largest groups are the 512-bit buses that cross the die. These
15 of 146 bus pairs hold 4,905 of the buffers:

==============================================================  =======  ========  ======  ======
Worst path, launching to capturing bus                          Buffers  Power mW   Worst  Median
==============================================================  =======  ========  ======  ======
u_ctl_port.rtn_data to u_window_*.u_data_*.u_macro/wd_in          1,703     1.316   176.7   400.2
u_ctl_port.ctl_wdata to ctl_wdata                                   736     0.597   200.1   254.4
u_window_*.egr_data to egr2_data                                    513     0.072   291.2   334.9
u_window_*.egr_data to egr0_data                                    512     0.075   245.9   340.0
u_window_*.egr_data to egr1_data                                    512     0.074   279.5   334.5
u_window_*.egr_data to egr3_data                                    512     0.075   313.4   337.4
u_request.read_lists to u_retry.g_list.head_word_q                   83     0.003   212.7   254.4
u_issue.cmd_entry to u_ctl_port.ctl_wdata                            76     0.118   290.8   382.6
u_ctl_port.rtn_valid to u_window_*.u_data_*.u_macro/addr_in          58     0.014   220.3   338.7
u_ctl_port.rtn_slot to u_window_*.u_data_*.u_macro/we_in             43     0.007   126.4   196.4
u_ahb.reg_index to ahb_hrdata                                        36     0.000  1364.0  1410.0
u_bank_state.refresh_load to u_bank_state.g_bank.refresh_timer       34     0.000   234.6   262.3
u_retry.land_pc_q to u_retry.g_list.head_word_q                      30     0.006   261.2   280.7
u_window_*.head to u_window_*.head_present                           29     0.001   157.0   188.8
req_seq to u_request.port_seq                                        28     0.010   256.8   297.4
==============================================================  =======  ========  ======  ======

The return data that fans out from the south band to the eight window macros
carries 1,703 buffers, about 2.8 on each path, and draws half of the class's
power. The egress data take one buffer a bit, nearly all BUFx2, and the
controller write data 736 buffers for 512 bits. Of the 2.58 mW, 2.18 mW is switching, which
is the charge of the bus wires that the buffers drive. A buffer taken out
leaves that wire to its driver, so at most the 0.39 mW of internal and
leakage power would go.

The large slack does not mean that the buffers are spare. With every one of
the 1,903 setup repair buffers above BUFx2 or INVx1 (outside the scan_en
tree) set to that size, setup at SS falls to -95.9 ps, 2,053 pins break
their slew limit, and the worst SRAM input slew rises from 117.9 ps to
263.4 ps, past the views' 227 ps (last row of the what-if table). The
buffers keep these buses within their slews, as route_9's record describes,
and their slack comes from their size.

Hold buffers still needed
-------------------------

The method is that of ``runs/hold_buffers.rst`` for route_7. Each load pin
that a hold buffer finally serves is timed on its worst FF hold path on
sign-off's FF SPEF, with scan_en free as the repair stages time it, and with
the constraints' 8 ps hold uncertainty and 5% derates. The estimate without
the buffers takes their cell delay off that path and keeps the wires as they
are. A load that still meets hold needs none of its buffers. One that does
not keeps its buffers of largest delay first, until it meets hold again, and
a buffer is needed when any load keeps it. Each buffer is counted once, under
the first class in the table's order that it serves.

=========================  =======  ========  ========  =====  ==========  ============  ============  ==============
Endpoint class             Buffers  Area um2  Power mW  Loads  Mean slack  Buffer delay  Mean without     Met without
=========================  =======  ========  ========  =====  ==========  ============  ============  ==============
SRAM input, window macros       86       5.3     0.007    221        99.6          20.8          78.8      211 of 221
SRAM input, retry macros       140      10.1     0.002     65        32.2          48.5         -16.3        14 of 65
scan input from scan_in         20       1.4     0.000     17           -             -             -          0 of 0
scan input from a flop       3,835     225.4     0.091  3,430        22.4          17.5           4.9  3,165 of 3,430
port register                1,804     135.1     0.342  2,621        29.9          39.1          -9.2    461 of 2,621
register to register            82       4.8     0.002     60        36.3          25.2          11.1        60 of 60
Total                        5,967     382.1     0.444  6,416                                          3,913 of 6,399
=========================  =======  ========  ========  =====  ==========  ============  ============  ==============

=========================  =======  ============  ============  ===============  ===============  =============
Endpoint class             Buffers  Needed, 0 ps  Needed, 5 ps  RVT flops, 0 ps  RVT flops, 5 ps  No hold check
=========================  =======  ============  ============  ===============  ===============  =============
SRAM input, window macros       86            10            20                4                8              0
SRAM input, retry macros       140            64            72               49               58              0
scan input from scan_in         20            20            20               20               20             20
scan input from a flop       3,835           265         1,660               48              233              0
port register                1,804           946           979              936              977              0
register to register            82             0             8                0                0              0
Total                        5,967         1,305         2,759            1,057            1,296             20
=========================  =======  ============  ============  ===============  ===============  =============

On route_9's wires, 1,305 of the 5,967 hold buffers are needed to keep every
served load at 0 ps or more, and 2,759 to keep the ECO's 5 ps hold margin.
The scan hops make the difference. Without their buffer they keep 4.9 ps on
average, so most of them pass at 0 ps and fail at 5 ps. The port registers
need half of theirs at either margin, and so do the retry macros' inputs. The 20 buffers on the scan_in paths are counted as needed, because the
functional constraints do not check their hold and the shift mode was not
timed here. With every flop in RVT (a what-if below) the flops launch later,
and 1,296 would be needed at 5 ps.

This is an estimate, and its limits matter. A buffer taken out changes the
wire, because its two nets become one, routed anew, with a different load on the
driver and a different slew at the load. The estimate keeps both nets as
they are and the slews as they were. It also takes only the worst path into
each load, and chooses the buffers to keep load by load, not for the whole
tree. A real removal has to be timed on the new parasitics before it counts.

What-if steps
-------------

Each step below changes the masters of one group of cells in the sessions'
memory, from the layout as built, and measures at SS, FF and TT. Only the
masters change. The footprints stay in place and the wires keep their
parasitics, so every figure is an estimate. The TT power here is the own TT
session's, which lacks 0.40 mW of sign-off's total (mostly the macros'
output switching), so the change column is the figure to read.

===================================  =====  ========  =======  =======  ============  =============  ===========  =========
Step, each from the layout as built  Cells  Setup SS  Hold FF  Slew SS  SRAM slew SS  Leakage SS mW  TT power mW  TT change
===================================  =====  ========  =======  =======  ============  =============  ===========  =========
as built                                 0      91.8      9.5        0         117.9          1.651       19.679     +0.000
flops lvt to rvt                     9,505      48.6     11.0        0         117.9          1.444       19.395     -0.284
logic slvt to rvt                      296     -62.2      9.5        0         120.9          1.635       19.665     -0.014
clock gates slvt to rvt                 80      77.2      4.6        0         117.9          1.622       19.624     -0.055
clock buffers lvt to rvt               661      84.1      6.0        0         117.9          1.624       19.586     -0.093
rebuffers to smallest                1,903     -95.9      9.5     2053         263.4          1.648       19.564     -0.115
===================================  =====  ========  =======  =======  ============  =============  ===========  =========

What could be recovered without the RTL
---------------------------------------

All figures in this table are estimates from the steps above, not measured
changes of a rebuilt layout. Power is at TT on the workload, against
sign-off's 55.08 mW.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Source
     - Power saved
     - SS leakage saved
     - Cost and risk
   * - Remove the 3,208 hold buffers not needed at 5 ps (189.1 um2)
     - 0.11 mW, at most 0.19 mW
     - 0.001 mW
     - An ECO that takes the cells out and routes about 3,200 nets anew, then
       a whole sign-off (25 minutes for sign-off 5). Hold stays at 5 ps or
       more only as far as the estimate holds, and the scan hops sit
       closest. At 0 ps margin 4,662 could go (0.14 to 0.24 mW).
   * - Flops from LVT to RVT
     - 0.28 mW
     - 0.207 mW
     - Setup at SS falls from 91.8 ps to 48.6 ps. Hold at FF rises to
       11.0 ps, and 4,671 hold buffers would then be spare at 5 ps (0.14 to
       0.23 mW instead). The cells swap in place, in an ECO without routing
       and a whole sign-off, but the flow's settings keep the flops in LVT,
       so the flow has to change with it.
   * - Clock buffers from LVT to RVT
     - 0.09 mW
     - 0.027 mW
     - Setup at SS 84.1 ps, hold at FF 6.0 ps. The insertion delay and the
       skew move, and the port budgets count from the clock arrival, so
       every clock figure of sign-off has to be taken again.
   * - SLVT clock gates to RVT
     - 0.06 mW
     - 0.029 mW
     - Setup at SS 77.2 ps, hold at FF 4.6 ps, below the ECO's 5 ps margin.
   * - SLVT logic to RVT
     - 0.01 mW
     - 0.016 mW
     - Not open as a whole, since setup at SS falls to -62.2 ps.
   * - Downsize or remove setup repair buffers on paths with large slack
     - at most 0.12 mW by size, 0.39 mW by removal
     - 0.003 mW by size, 0.012 mW by removal
     - Not open as a whole, since downsizing all of them gives -95.9 ps and 2,053
       slew violations. Only a cell-by-cell recovery that times every change
       could take a part. Their 2.18 mW of switching stays with the wires.
   * - Clock tree and flops' clock pins
     - none
     - none
     - 3.08 mW and 5.46 mW that follow the sinks and the clock gating,
       which only synthesis or the RTL can change.
   * - SRAM macros
     - none
     - none
     - 41.17 mW, of which 35 mW is the specification's fixed figure.

Taken one at a time, the open sources add up to about 0.6 mW at TT (hold
buffers, flops, clock buffers and clock gates), about 1% of the total or 4%
of the standard cells' 13.91 mW, and about 0.26 mW of SS leakage. They were
not measured together. Their setup costs would roughly add (43, 8 and
15 ps of the 91.8 ps), and the clock steps take hold slack that the hold
buffer removal counts on.

What was not checked
--------------------

No layout was rebuilt, no ECO was run, and nothing was written into the
database, so every saving above is an estimate. The shift mode was not timed,
so the 20 scan_in buffers are kept without a figure. Sign-off keeps one
extraction, the same file as SS.spef and FF.spef, so the FF hold estimate
uses the same wire RC as SS. The SRAM power and timing rest on the
typical-only macro views and are estimates. The power rests on one workload
(4.2 us) without glitches, as sign-off's note says. The own TT session does
not give the macros' 0.36 mW of output switching, so the class table takes
sign-off's own instance figures. Each setup repair buffer is placed by the
ends of its worst path only. The what-if steps were each run alone. No
combination, no cell-by-cell downsizing and no power recovery of the
router was tried. The 984 hold cells named port_buffer* or rebuffer* were
not part of the hold estimate.
