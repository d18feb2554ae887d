Power baseline of the 1.2 GHz grade
===================================

Run grade_power_baseline is ``make GRADE=1200 power-baseline
BASELINE_RUN=grade_3 BASELINE_SIGNOFF_RUN=grade_signoff_3`` at commit
07619aa, on grade_signoff_3's power and parasitics (58 minutes, most of it
timing each of the 6,759 setup repair buffers at SS). Its own sessions gave
sign-off's slacks within 0.5 ps and its standard-cell power within 0.04 mW,
and its classes add up to sign-off's 61.80 mW with the grade's fixed
3.96 mW for each SRAM. The full tables are in
``build/1200/baseline/power_baseline.rst``.

Power by class against release 1.1
----------------------------------

The second column is release 1.1's (recovery_4, run recovery_baseline), and
the third scales it to the grade's clock: everything but leakage by 943/833,
the fixed SRAM power as the limits give it. The last column is what the
grade draws beyond that scaled figure, which the grade's power goal allows
about 2 mW for (specification, Throughput and power of the grade).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 10 12 12

   * - Class, power at TT in mW
     - recovery_4 cells
     - recovery_4
     - scaled to 833 ps
     - grade_3 cells
     - grade_3
     - grade_3 over scaled
   * - SRAM macros, Liberty
     - 10
     - 6.169
     - 6.813
     - 10
     - 6.810
     - -0.003
   * - SRAM macros, fixed (3.5 and 3.96 mW each)
     -
     - 35.000
     - 39.600
     -
     - 39.600
     - 0.000
   * - Flops
     - 9,505
     - 5.642
     - 6.387
     - 9,505
     - 6.352
     - -0.035
   * - Clock gates
     - 138
     - 0.163
     - 0.185
     - 138
     - 0.226
     - +0.041
   * - Clock tree buffers
     - 661
     - 3.049
     - 3.451
     - 755
     - 3.431
     - -0.020
   * - Setup repair buffers
     - 6,231
     - 2.574
     - 2.914
     - 6,759
     - 3.208
     - +0.294
   * - Hold buffers
     - 2,077
     - 0.258
     - 0.292
     - 4,903
     - 0.467
     - +0.175
   * - Hold cells named port_buffer or rebuffer
     - 984
     - 0.327
     - 0.370
     - 858
     - 0.284
     - -0.086
   * - Port buffers
     - 181
     - 0.104
     - 0.118
     - 315
     - 0.266
     - +0.148
   * - Slew repair buffers
     - 732
     - 0.425
     - 0.481
     - 220
     - 0.150
     - -0.331
   * - Other logic
     - 19,680
     - 0.863
     - 0.977
     - 19,249
     - 1.003
     - +0.026
   * - Standard cells
     - 40,189
     - 13.404
     - 15.173
     - 42,702
     - 15.387
     - +0.214
   * - Total
     - 40,199
     - 54.574
     - 61.587
     - 42,712
     - 61.797
     - +0.210

The grade draws 0.21 mW more than release 1.1 scaled to its clock, well
inside the 2 mW allowed. The faster clock costs 528 more setup repair
buffers (+0.29 mW), and the port buffers that the ECO made BUFx2 on long
nets and their larger drives add 0.15 mW; the grade needs far fewer slew
buffers (-0.33 mW). Its flops start in RVT, like release 1.1's after the
ECO, and draw the scaled figure. The standard cells leak 0.168 mW at SS
(release 1.1: 0.124 mW), 0.042 mW of it in the 101 SLVT clock gates.

Hold buffers that a recovery could take out
-------------------------------------------

Of grade_3's 4,903 hold buffers, the baseline's estimate on sign-off's
parasitics, which keeps the wires as they are, needs 1,152 for hold at FF
to stay at 0 and 2,076 for a 5 ps margin. Release 1.1 kept 2,077 after its
ECO. About 2,800 of the grade's could therefore go by an ECO like release
1.1's, for about 0.27 mW and 180 um2 at the class's average per buffer; no such ECO
was run on the grade.
