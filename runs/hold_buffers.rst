Hold buffers of route_7
=======================

The routed database of run ``route_7`` (``build/pnr/eco.odb``, the database
of sign-off 2) holds 7,370 hold buffers among its 43,275 placed cells (17.0%,
610.4 um2), not counting taps, fill and macros. Setup repair added 4,574 more
cells named ``rebuffer*`` (367.6 um2), design repair 35 ``load_slew*`` and 2
``wire*``, and no ``split*``. The breakdown below follows each hold buffer
forward through the repair cells to the pins that it finally serves, and
classes it by those pins.

The figures come from ``make hold-buffers
HOLD_SPEF_DIR=build/signoff/voq_slice/parasitics`` (with ``include holds.mk``
in the Makefile), which times both corners on sign-off 2's parasitics and
gives its worst FF hold slack of +9.5 ps. Plain ``make hold-buffers`` extracts
the wires in the layout tool instead (+9.6 ps); its class counts are the same
and its slacks differ by up to 16 ps (setup into the retry macros).

Where the hold buffers go
-------------------------

A buffer is counted once, under the first class in the order of the table
that its chain serves. Only one buffer serves two classes. The chain length
is the mean number of hold buffers between an endpoint and the first driver
that is not a repair cell. A load on logic takes the class of the worst FF
hold path through it.

=============================  =======  =========  =========  ============
Endpoint class                 Buffers  Area um2   Endpoints  Chain length
=============================  =======  =========  =========  ============
SRAM input, window macros           75       5.96         54          1.39
SRAM input, retry macros           149      12.96         76          2.29
Scan input from a flop           3,675     282.02      3,419          1.07
Scan input from scan_in             37       3.19         17          2.18
Port register                    3,400     303.76      2,622          2.67
Register to register                34       2.48         35          1.00
Total                            7,370     610.38      6,223
=============================  =======  =========  =========  ============

Every scan chain hop served starts at the QN pin of the flop ahead, and 2,613
of the port register chains start at their input port. No hold buffer serves
a clock gate enable or an output port.

The table below gives the FF hold slack of the served endpoints with scan_en
free, as the repair stages time them. The estimate without the buffers takes
their cell delay off the worst path and keeps the wires as they are.

=============================  =====  =====  ==============  =============  ==============
Endpoint class                 Mean   Worst  Buffer delay    Mean without   Met without
=============================  =====  =====  ==============  =============  ==============
SRAM input, window macros       37.2   21.0            35.4            1.8  31 of 54
SRAM input, retry macros        27.9   15.1            45.6          -17.7  7 of 76
Scan input from a flop          21.4   14.5            16.6            4.8  3,145 of 3,419
Port register                   23.6   11.6            40.0          -16.3  10 of 2,622
Register to register            30.1   24.5            14.2           15.9  35 of 35
=============================  =====  =====  ==============  =============  ==============

Cause
-----

The SRAM inputs take only 224 buffers (3%). The macros' library hold time
is 50 ps on every input, which with the 8 ps hold uncertainty outweighs a
flop's clock-to-QN of about 30 ps at FF. Their clock pins are not late, since
each lies within 10 ps of the mean arrival of the flops that launch into it
at FF (table below).

The scan hops take half of the buffers, one on almost every hop. On the
routed parasitics, 3,145 of the 3,419 hops would meet hold without their
buffer. The buffers were placed against the 10 ps hold margin of the clock
tree and global routing repair, on estimated wires. A hop sees the 5% early
and late derates on the clock path that it doesn't share with the flop ahead.
The worst hop (``build/holds/hold_paths.rpt``) runs from one clock gate's
subtree into another's, which is worth 14 ps of skew after the reconvergence credit.

The port registers take the other half, 2.7 buffers each. Their inputs
arrive 0 ps after the reference register of the port delays, at its early
arrival, while the register captures at its late arrival with no
reconvergence credit. Derates, uncertainty, hold time and margin add up to
about 40 ps at FF, which a port buffer of about 17 ps doesn't cover. The
capture clocks are not late on average (1.4 ps before the reference).

SRAM clock pins
---------------

Arrivals lie midway between early and late. The difference is taken to the
mean of the flops that launch into the pins of that macro clock and capture
from its outputs (FF also against the launching flops alone). Setup is at SS
and hold at FF, with the constraints' derates and uncertainty.

========================  ======  =====  ======  =====  ======  ========  =========  =======  ========
Clock pin (u_macro)       SS pin  diff   FF pin  diff   launch  setup in  setup out  hold in  hold out
========================  ======  =====  ======  =====  ======  ========  =========  =======  ========
u_retry.u_list_pc0/rclk    266.8   +4.4   164.3   +2.2    +2.1     196.9      143.6     21.7     206.0
u_retry.u_list_pc0/wclk    265.3   +2.0   163.4   -0.4    -0.4     504.7          -     19.3         -
u_retry.u_list_pc1/rclk    264.3   +1.9   161.7   -0.4    -0.5     197.0      149.5     27.9     204.4
u_retry.u_list_pc1/wclk    265.1   +1.8   161.5   -2.3    -2.3     523.0          -     15.1         -
u_window_0.u_data_hi/clk   267.4   +3.5   158.7   -5.1    -8.3     170.8      613.4     46.7     173.6
u_window_0.u_data_lo/clk   271.0   +6.4   161.9   -2.7    -6.5     176.9      570.4     14.2     187.0
u_window_1.u_data_hi/clk   275.5   +7.2   168.5   +0.1    +1.9     172.3      615.2     38.8     172.7
u_window_1.u_data_lo/clk   269.3   +0.2   165.7   -3.4    -2.2     151.0      549.8     21.7     173.6
u_window_2.u_data_hi/clk   276.4  +10.8   169.5   +3.8    +4.6     136.1      613.4     26.6     176.8
u_window_2.u_data_lo/clk   273.1   +6.9   167.2   +0.6    +1.0     139.7      569.1     23.3     186.8
u_window_3.u_data_hi/clk   276.6   +9.0   165.2   -2.9    -1.3     176.5      613.0     17.4     169.4
u_window_3.u_data_lo/clk   273.0   +4.7   164.2   -4.7    -3.7     181.2      571.4     33.4     180.1
========================  ======  =====  ======  =====  ======  ========  =========  =======  ========

An earlier macro clock moves setup slack from the paths into the macro to
the paths out of it, and hold slack the other way. The setup slack into the
macros at SS bounds the move, at 136.1 ps for the windows and 196.9 ps for
the retry read clocks. Without their buffers the SRAM inputs would fail hold
at FF by up to 19.1 ps (windows) and 28.0 ps (retry macros). With the 10 ps
repair margin, that is about 29 ps and 38 ps earlier at FF, or about 48 ps
and 62 ps at SS at the SS to FF insertion ratio of 1.65. Setup into the
macros would keep at least 88 ps at SS, and hold out of them at least 140 ps
at FF. Such a schedule saves at most the 224 SRAM buffers.

What was not checked
--------------------

No layout was rebuilt with an earlier macro clock or a smaller hold margin,
so the savings above are estimates on the wires as they are. The SRAM
figures rest on the typical-only macro views and are estimates. The scan_in
chains have no hold check in the functional mode, and the shift mode's check
of them was not run here. See ``make hold-buffers-bad`` for the check failing
on a missing database and on ``build/pnr/place.odb``, which has no hold
buffers.
