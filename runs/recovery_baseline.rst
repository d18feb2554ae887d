Power baseline of release 1.1: the ECO database measured by class
=================================================================

This record repeats runs/power_baseline.rst on run recovery_4, the release
1.1 database, with the power and parasitics of its whole sign-off
recovery_signoff_1. It gives the after table of the ECO by the same classes
and the standard cells' leakage at SS, which sign-off does not give. It
changes nothing in the layout. The command ran with the scripts of
commit 037aa8e, which class the ECO's new cells with the hold and slew
repair buffers::

   make power-baseline BASELINE_RUN=recovery_4 BASELINE_SIGNOFF_RUN=recovery_signoff_1 \
       BASELINE_DEF=build/recovery/recovery.def BASELINE_SIGNOFF_DIR=build/signoff/voq_slice-recovery \
       BASELINE_DIR=build/baseline_recovery

The four sessions ran side by side at one thread each (38 minutes, beside
other runs). Their report first failed because run recovery_4 had no row in
``runs/runs.csv`` yet; with the row added, ``scripts/power_baseline.py`` wrote
the tables from the same sessions. Its checks:

.. code-block:: text

   power baseline: sign-off in build/signoff/voq_slice-recovery judged build/recovery/recovery.def
   power baseline: 496305 instances at 19.574 mW and 10 macros at 35.000 mW give sign-off's 54.574 mW
   power baseline: own sessions give sign-off's func slacks at SS, FF and TT within 0.5 ps (setup 46.3 ps at SS, hold 9.5 ps at FF)
   power baseline: standard cells at TT: own 13.367 mW against sign-off's 13.404 mW (internal 7.582/7.621,
     switching 5.774/5.772, leakage 0.0114/0.0114)
   power baseline: classes add up to 54.57 mW with 35.000 mW fixed for the macros; standard cell area 6229.49 um2 in 40189 cells

After: power and area by class
------------------------------

Power in mW at TT on the workload, as sign-off gives it; the last column is
the leakage at SS (0.63 V, 100 C) from the own SS session.

==============================================================  ======  ========  ========  =========  =======  ========  ======  ==========
Class                                                            Cells  Area um2  Internal  Switching  Leakage  Total mW   Share  Leakage SS
==============================================================  ======  ========  ========  =========  =======  ========  ======  ==========
SRAM macros, Liberty (8 fakeram7_64x256, 2 fakeregfile_128x64)      10  13,010.6     4.520      0.360    1.289     6.169   11.3%       1.289
SRAM macros, sign-off's fixed 3.5 mW each                                                                         35.000   64.1%
Flops                                                            9,505   3,466.2     5.234      0.405    0.003     5.642   10.3%       0.035
Clock gates                                                        138      68.6     0.106      0.056    0.000     0.163    0.3%       0.004
Clock tree buffers (clkbuf*)                                       661     133.6     1.235      1.811    0.003     3.049    5.6%       0.031
Setup repair buffers (rebuffer*)                                 6,231     477.5     0.391      2.181    0.001     2.574    4.7%       0.014
Hold buffers (hold*, recovery_hold_*)                            2,077     153.5     0.134      0.124    0.000     0.258    0.5%       0.001
Hold cells named port_buffer* or rebuffer*                         984      65.5     0.094      0.232    0.000     0.327    0.6%       0.000
Port buffers (port_buffer*, eco_port_buffer*)                      181      13.8     0.032      0.072    0.000     0.104    0.2%       0.001
Slew repair buffers (load_slew*, recovery_slew_* and the like)     732      58.2     0.078      0.348    0.000     0.425    0.8%       0.001
Other logic, tie cells included                                 19,680   1,792.7     0.317      0.542    0.003     0.863    1.6%       0.036
Standard cells                                                  40,189   6,229.5     7.621      5.772    0.011    13.404   24.6%       0.124
Total                                                           40,199  19,240.1    12.141      6.132    1.300    54.574  100.0%       1.413
==============================================================  ======  ========  ========  =========  =======  ========  ======  ==========

Not in the table: 456,106 taps, boundary cells and fill (13,011.5 um2), which draw no power.


Before and after, by class
--------------------------

==========================================  ============  ===========  =========  ========  ==============  =============
Class                                       Cells before  Cells after  mW before  mW after  SS leak before  SS leak after
==========================================  ============  ===========  =========  ========  ==============  =============
Flops                                              9,505        9,505      5.879     5.642           0.242          0.035
Clock gates                                          138          138      0.209     0.163           0.033          0.004
Clock tree buffers                                   661          661      3.084     3.049           0.031          0.031
Setup repair buffers                               6,231        6,231      2.575     2.574           0.014          0.014
Hold buffers                                       5,967        2,077      0.444     0.258           0.002          0.001
Hold cells named port_buffer* or rebuffer*           984          984      0.327     0.327           0.000          0.000
Port buffers                                         181          181      0.104     0.104           0.001          0.001
Slew repair buffers                                  731          732      0.425     0.425           0.001          0.001
Other logic                                       19,680       19,680      0.864     0.863           0.036          0.036
Standard cells                                    44,078       40,189     13.910    13.404           0.362          0.124
==========================================  ============  ===========  =========  ========  ==============  =============

The standard cells leak 0.124 mW at SS, against 0.362 mW in release 1.0.1
and the target of 0.200 mW. The flops' share fell from 0.242 mW to 0.035 mW.
The 0.51 mW saved at TT comes from the flops (0.24 mW, mostly the internal
power of their clock pins), the hold buffers (0.19 mW), the clock gates
(0.05 mW) and the clock tree buffers (0.04 mW, whose switching fell). The ECO's own session read 0.116 mW of SS leakage
(runs/recovery_1.rst); this figure, 0.124 mW, is the one that the target
takes, as the baseline's SS session measured the release's 0.362 mW.

By flavour:

==============================================================  ==================================================
Class                                                                         Cells by flavour (leakage at SS, mW)
==============================================================  ==================================================
Flops                                                                                             R 9,505 (0.0347)
Clock gates                                                                           L 55 (0.0035), R 83 (0.0007)
Clock tree buffers (clkbuf*)                                                                        L 661 (0.0315)
Setup repair buffers (rebuffer*)                                  L 74 (0.0007), R 6,057 (0.0088), SL 100 (0.0048)
Hold buffers (hold*, recovery_hold_*)                                                             R 2,077 (0.0008)
Hold cells named port_buffer* or rebuffer*                                                          R 984 (0.0003)
Port buffers (port_buffer*, eco_port_buffer*)                          L 1 (0.0000), R 173 (0.0002), SL 7 (0.0008)
Slew repair buffers (load_slew*, recovery_slew_* and the like)        L 2 (0.0000), R 718 (0.0010), SL 12 (0.0005)
Other logic, tie cells included                                 L 510 (0.0036), R 18,993 (0.0228), SL 177 (0.0096)
==============================================================  ==================================================


Hold buffers left
-----------------

The 2,077 hold buffers that stay, by the class of the loads they serve, and
the estimate of how many of them the routed parasitics still need (the
method of runs/power_baseline.rst: each load's worst FF hold path on
sign-off's FF parasitics, the buffers' cell delay taken off, the wires kept):

=========================  =======  ========  ========  =====  ==========  ============  ============  ==============
Endpoint class             Buffers  Area um2  Power mW  Loads  Mean slack  Buffer delay  Mean without     Met without
=========================  =======  ========  ========  =====  ==========  ============  ============  ==============
SRAM input, window macros       10       0.8     0.002     16        66.2          32.2          34.0         9 of 16
SRAM input, retry macros        61       5.2     0.001     50        28.8          41.6         -12.8         5 of 50
scan input from scan_in         19       1.3     0.000     17           -             -             -          0 of 0
scan input from a flop         826      49.6     0.017    826        21.5          16.9           4.6      733 of 826
port register                1,161      96.5     0.238  2,430        25.7          35.2          -9.5    326 of 2,430
Total                        2,077     153.5     0.258  3,346                                          1,080 of 3,329
=========================  =======  ========  ========  =====  ==========  ============  ============  ==============


=========================  =======  ============  ============  ===============  ===============  =============
Endpoint class             Buffers  Needed, 0 ps  Needed, 5 ps  RVT flops, 0 ps  RVT flops, 5 ps  No hold check
=========================  =======  ============  ============  ===============  ===============  =============
SRAM input, window macros       10             7            10                7               10              0
SRAM input, retry macros        61            46            55               46               55              0
scan input from scan_in         19            19            19               19               19             19
scan input from a flop         826            93           292               93              292              0
port register                1,161           890           983              890              983              0
Total                        2,077         1,055         1,359            1,055            1,359             19
=========================  =======  ============  ============  ===============  ===============  =============


By that estimate, 1,359 of the 2,077 would keep every load at 5 ps on
sign-off's parasitics, so about 718 more could go. The ECO keeps 8 ps on
its own extraction instead (runs/hold_margin.rst), and the targets are met
without them, so this release does not take them.

What-if steps from release 1.1
------------------------------

Each step changes masters in the sessions' memory only, as in the release's
baseline; every figure is an estimate. The flop and clock gate steps find
nothing left to swap.

===================================  =====  ========  =======  =======  ============  =============  ===========  =========
Step, each from the layout as built  Cells  Setup SS  Hold FF  Slew SS  SRAM slew SS  Leakage SS mW  TT power mW  TT change
===================================  =====  ========  =======  =======  ============  =============  ===========  =========
as built                                 0      46.3      9.5        0         116.1          1.413       19.176     +0.000
flops lvt to rvt                         0      46.3      9.5        0         116.1          1.413       19.176     +0.000
logic slvt to rvt                      296    -105.9      9.5        0         120.9          1.398       19.162     -0.015
clock gates slvt to rvt                  0      46.3      9.5        0         116.1          1.413       19.176     +0.000
clock buffers lvt to rvt               661      30.7      3.3        0         116.1          1.386       19.063     -0.113
rebuffers to smallest                1,903    -138.1      9.5     2060         263.4          1.410       19.061     -0.116
===================================  =====  ========  =======  =======  ============  =============  ===========  =========


The SLVT logic still cannot go to RVT as a whole (-105.9 ps), the clock
buffers in RVT would leave hold at 3.3 ps and move the clock arrivals (run
recovery_1), and downsizing the setup repair buffers breaks setup and 2,060
slews, as in the release. The worst SRAM input slew at SS on sign-off's
parasitics is 116.1 ps, within the views' 227 ps.
