Placement 2: retry SRAMs on the south edge
==========================================

This run moved the two retry SRAMs from the bottom of the window columns down onto the core's south edge, after
placement 1 showed the wall they made with the columns. It placed the netlist of the same day's later synthesis
(29,600 cells, 9,504 flops, NUM_BANKS = 32) with ``make place check-floorplan``.

.. image:: place_2.png
   :width: 600

Cause and fix
-------------

Both retry SRAMs now stand on the south edge of the core, facing each other across a 24 um channel in the centre. The
7.7 um strip left between each of them and the window column above it is too narrow for an M8 strap of each net, and
the grid generator then joins the short M5 pieces in it with extra M8 metal, which landed on a reserved M6 band in a
trial. So the rows over that strip are cleared and the strip joins the retry SRAM's keep-out (``flow/macros.tcl``).
Routes still pass through it on M2 to M7.

=====================================  ===================  ===================
Figure                                 Placement 1          Placement 2
=====================================  ===================  ===================
Netlist cells (synthesis)              28,900               29,600
Retry SRAMs                            against the columns  on the south edge
Cells after placement, without taps    33,723               34,571
Utilization (signoff's count)          56.22%               56.17%
Worst setup slack at SS                +60.1 ps             +87.2 ps
Worst hold slack (before repair)       -7.3 ps              -7.1 ps
Trial global route overflow (M6)       482 tracks           382 tracks
Tightest spot                          (99.2, 39.9) um,     (112.9, 38.8) um,
                                       112%                 114%
Die area above 100% of routing         0.3%                 0.5%
=====================================  ===================  ===================

The two netlists differ slightly, so the overflow figures compare the floorplans only roughly. Every overflowing edge
is on M6, whose capacity is cut by the reserved stripes while M2 and M4 are blocked over the macros. The spot that is
left lies at the south-east corner of window column 1, where the return data turns up into the channel.

Worst paths
-----------

Every path starts at a scan flop (SDFHx1). The cells after it are listed below the table.

=========  =========================================================================  ======
Slack      Start and end                                                              Cells
=========  =========================================================================  ======
+87.2 ps   u_ctl_port.rtn_slot[6] to u_window_1.u_data_hi/we_in                       11
+88.7 ps   u_window_1.credit_count[4] to u_window_1.head[5]                           10
+90.3 ps   u_ctl_port.rtn_slot[6] to u_window_1.u_data_lo/we_in                       11
+93.3 ps   u_retry.g_pool[0].free_map[1][9] to u_retry.g_pool[0].spare_half[1][5]     18
+93.9 ps   u_window_1.credit_count[4] to u_window_1.head[4]                           10
=========  =========================================================================  ======

- To the SRAM write enables: INV, OR3, BUF, OA332, OA331, AO21, AO32, OAI22, AO32, BUF.
- To the window's head pointer: AND4, AO221, INV, INV, OR2, NOR2, AND2, INV, AO33 (OA211 for bit 4).
- In the retry free list: AND4, AND4, AND3, AND5, AND5, AND2, AND3, AND3, INV, OR3, AND2, INV, OR5, INV, AND3, AO221,
  AOI21.

The SRAM paths carry the 10% derate of a typical-only view and the SRAM's setup from its placeholder Liberty, so they
are estimates. The free-list search in ``u_retry`` is the deepest path (18 stages).

Scan chains
-----------

The 9,504 flops form 16 chains of 581 or 582 flops on core_clk and one of 202 on fab_clk
(``build/pnr/scan_chains.txt``). None ends on one of the 44 first synchronizer stages that the stitching found, and
``check-floorplan`` confirmed each chain from scan_in to scan_out through the netlist. The scan enable was buffered into
571 nets of at most 45 loads.

Not checked
-----------

Hold is not repaired before the clock tree, and no clock tree, routing, drop analysis on the routed grid or rules report
exists yet.

Drop estimate
-------------

``make ir-estimate`` on the same floorplan with the netlist of 17:26 fed each rail at a model of the chip's bumps (a
16 um bump every 50 um, the rails offset by 25 um, each bump feeding the M9 straps of its net under it) and gave every
SRAM its Liberty power plus the 3.5 mW that signoff adds.

=====  ===========  ===============  ==================================================
Rail   Total power  Worst drop       Where
=====  ===========  ===============  ==================================================
VDD    75 mW        8.8 mV (1.39%)
VSS    75 mW        13.0 mV (2.06%)  retry SRAM pc0, the farthest from a VSS bump
=====  ===========  ===============  ==================================================

The percentages are of the slow corner's 0.63 V, and the limit is 3% per rail. The retry SRAM is the hot spot that
DR-8 foresaw, and it passes here with less than 1% to spare on VSS. The estimate uses the timer's default activity, so
the workload's activity at sign-off can move it either way.
