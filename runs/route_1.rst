Route 1: clock tree, global and detailed routing to zero markers
=================================================================

These runs took the placed netlist of 17:35 (RTL of 17:41, 34,300 cells) through the new stages ``cts``, ``groute``
and ``droute`` (``make final``, 8 threads). The first detailed route left 374 markers, the second 4, and the third
none. Each fix is a floorplan change in ``flow/macros.tcl``, so every run placed the design again. Their results are in
``runs.csv`` as ``route_1`` to ``route_3``.

.. image:: route_1.png
   :width: 600

The picture shows the cells and macros of the third run at global routing.

Global routing
--------------

The trial global route of placement 2 overflowed about 450 tracks, all on M6, at the corners of the window macros and
of retry list 0. That trial cut every layer's capacity by 10%. M6 and M7 already lose their reserved quarter in the
track grid (``flow/stripes.tcl``), so a further cut counted the reservation twice. Over a window column M6 is the only
horizontal layer, since the macros block M1 to M4 and M8 carries power, and the crossings there ran out of M6 first.

The global route now cuts only M2 to M5 by 10%, for pin access and the rails, and leaves M6 and M7 at the capacity of
their free tracks (``flow/groute.tcl``). It ends with no overflow on every run. Its report of the tightest area still
points at the strip between retry list 0 and the window column above it:

.. code-block:: text

   [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (103.7, 35.3) (106.0, 37.6) um: 116% of what detailed routing can fill; 0.8% of the die is above 100%.

A try with a 30% region cut on every layer around each macro's pin-side corners moved the tightest spot 5 um north
and raised it to 118%, because the strip is the only way out of the retry channel. It was dropped. The detailed routes
below closed without it.

Detailed routing
----------------

Run 1 left 374 markers after five rounds, 312 of them in one column at x = 130.03 to 130.10 um: the pin edge of retry
list 1 (M4 spacing 144, M4 shorts 66, M4 end-of-line 47, M5 and M6 shorts 62, V5 cut spacing 8). The register file's
M4 pins are 0.024 um squares in one column, 0.012 um inside the macro edge. Placed at x = 130.032 um, that column lay
exactly on an M5 track, so the router dropped a via stack onto every pin, and the stacks of pins 0.144 um apart
crowded each other. Retry list 0, mirrored, has its column 0.016 um off the nearest track and routed clean.

Each retry list now steps away from the channel by one placement step (0.108 um) until its pin column lies at least a
third of the M5 pitch off a track. Retry list 1 moved 0.216 um east; retry list 0 stayed.

Run 2 left 4 markers, one in each window column, all M4 spacing between the lowest pin of the upper macro and the M4
obstruction of the lower one, which abutted it (the router also warned DRT-9957). The two macros of a column now stand
0.144 um apart (three M4 pitches). Run 3 routed with no marker.

=========================================  ===========  ===========  ===========
Figure                                     Run 1        Run 2        Run 3
=========================================  ===========  ===========  ===========
Retry list 1 x (um)                        130.032      130.248      130.248
Window macro stack gap (um)                0            0            0.144
Global route overflow (tracks)             0            0            0
Markers after detailed routing             374          4            0
Detailed routing time                      28 s         61 s         about 60 s
Setup slack at SS, extracted               not reached  +85.2 ps     +98.4 ps
Hold slack at FF, extracted                not reached  -8.1 ps      +8.2 ps
=========================================  ===========  ===========  ===========

Clock tree
----------

Both trees start at their west-edge ports. The builder's skew was bounded at 25 ps, clock wires were estimated at M5's
resistance, and the SRAM clocks come from the clock gates of their wrappers, so the tree sees each gate as a register
sink and each SRAM hangs one gate below the flops. In run 1 the SRAM clock pins arrived within 6 ps of the flops'
mean at both corners, with placement estimates. Hold repair at both corners (SS and FF views loaded, 10 ps margin,
scan enable free) added 6,619 buffers in run 1 at 5,431 endpoints, among them the data inputs, whose minimum input
delay is 0, and the scan paths.

What went unchecked
-------------------

Run 3 still broke the clock layer rule on 27 trunk nets and missed sign-off in two places. Route 2 has those findings
and their fixes.
