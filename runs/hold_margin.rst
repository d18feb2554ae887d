Hold margin of the release 1.1 ECO
==================================

The release 1.1 ECO takes the hold buffers out of route_9 and puts one back
wherever a load then fails hold at FF. It times with the flow's own
extraction, while sign-off times with its own parasitics, so the margin that
hold repair keeps must cover every endpoint where the flow reads more hold
slack than sign-off. This record measures that difference on route_9, endpoint
by endpoint, and derives the margin from it. It changes nothing in the layout.

How it was measured
-------------------

``make hold-margin`` (``holdmargin.mk``) runs two sessions of the layout tool
side by side, two threads each, on route_9's ``build/pnr/eco.odb``. Both read
the database, the corners and the constraints as the ECO does, with
propagated clocks. One extracts the routed wires as the ECO does, and the other
reads sign-off 5's FF parasitics of the same layout, which you name with
``HOLD_MARGIN_SPEF``::

   make hold-margin HOLD_MARGIN_SPEF=<sign-off 5 build>/signoff/voq_slice/parasitics/FF.spef

Sign-off 5 extracted route_9's DEF, and its DEF is byte for byte the one in
the database's folder. Before it reads the SPEF, the session holds it to the
database. The design name must match, every net with a routed wire must have
its own D_NET, every D_NET must name a net of the database, and each D_NET
must connect exactly the net's pins. The SPEF passed:

.. code-block:: text

   hold margin: SPEF .../parasitics/FF.spef: 47363 D_NETs, database 47455 signal nets, 47363 of them wired
   hold margin: SPEF covers all 47363 wired nets with the database's names and pins

The 92 nets without a wire each hold one pin, an unused output of a retry
macro. Each session writes the worst FF hold path of every endpoint that has a
hold check, in two modes. In the scan-free mode, scan_en is free and scan_in keeps its hold
check, as the ECO's hold repair sees the design. In the functional mode, the
constraints stand as written, with scan_en at 0 and no hold check from
scan_in. The reporter ``scripts/hold_margin.py`` pairs the endpoints and takes
the flow's slack minus sign-off's, so a positive difference means that the
flow is optimistic. The run took 10 seconds.

Results
-------

The figures are run ``hold_margin``'s. The worst FF hold slack is 9.60 ps on
the flow's extraction and 9.55 ps on sign-off's SPEF in both modes, as in runs route_9 (9.6 ps) and signoff_5
(9.5 ps). With scan_en free, 23,930 endpoints have a hold check at FF. No endpoint meets hold on the flow's extraction and fails at
sign-off. Freeing scan_en moves no slack, because the scan inputs' hold
checks do not depend on it, so the two modes differ only by the 17 endpoints
that scan_in drives. The table gives the scan-free mode, in ps, with
nearest-rank percentiles. An endpoint is served by hold cells when a hold
buffer or a cell sized to a hold cell lies on its net's driver chain of
repair cells.

===============================  ======  =====  ====  ====  ====  ====
Endpoints                         Count  Least   P50   P90   P99  Most
===============================  ======  =====  ====  ====  ====  ====
all endpoints                    23,930  -15.8  +0.5  +1.9  +4.9  +8.9
sign-off slack under 30 ps       11,263   -3.9  +0.4  +0.9  +2.0  +5.7
  scan input from a flop          8,990   -2.6  +0.3  +0.8  +1.5  +3.6
  scan input from scan_in             7   -3.9  +0.5  +2.1  +2.1  +2.1
  port register                   1,469   -2.1  +0.3  +1.3  +2.1  +3.7
  SRAM input, window macros         116   -0.2  +1.6  +3.5  +5.4  +5.7
  SRAM input, retry macros           36   +0.2  +1.2  +2.2  +2.8  +2.8
  register to register              645   -1.8  +0.7  +1.1  +1.9  +2.5
served by hold cells, any slack   6,402   -9.4  +0.5  +1.4  +4.0  +7.9
  scan input from a flop          3,430   -2.6  +0.4  +1.0  +2.1  +3.9
  scan input from scan_in            17   -9.4  +1.1  +2.2  +2.2  +2.2
  port register                   2,622   -5.5  +0.4  +1.3  +2.2  +3.8
  SRAM input, window macros         264   -2.4  +2.8  +5.1  +6.9  +7.9
  SRAM input, retry macros           15   +0.9  +1.5  +2.3  +3.0  +3.0
  register to register               52   +0.4  +1.2  +2.0  +2.3  +2.3
  clock gate enable                   2   +1.9  +1.9  +2.3  +2.3  +2.3
===============================  ======  =====  ====  ====  ====  ====

The window macros' write data inputs carry the largest differences. The most
optimistic endpoint under 30 ps is
``u_window_3.u_data_hi.u_macro/wd_in[250]``, at 28.12 ps on the flow's
extraction and 22.46 ps at sign-off. Its data arrive 3.1 ps later in the flow
(the flow reads the net of ``load_slew7667`` at 19.99 fF against 18.95 fF),
and the macro's clock arrives 2.6 ps earlier. The largest difference of all,
+8.95 ps at ``u_window_0.u_data_hi.u_macro/wd_in[123]``, lies at 159 ps of
sign-off slack, which no hold repair reaches.

Derived margin
--------------

The ECO must keep **8 ps** of hold margin at FF on the flow's extraction. Two
groups of endpoints can end near zero slack after the ECO. The first is
those already under 30 ps at sign-off, since they keep their slack. The
second is those that hold cells serve, since their slack falls by their
buffers' delay once the buffers are out. The largest difference over both
groups and both modes is +7.87 ps at
``u_window_3.u_data_lo.u_macro/wd_in[51]``, a served endpoint, and it rounds
up to 8 ps. Under 30 ps alone the largest is +5.66 ps, which would give
6 ps. Among the scan hops and the port registers, which hold most of the
hold buffers, no difference exceeds 3.9 ps.

The 8 ps figure is conservative. The served endpoint that sets it lies at
166 ps of sign-off slack, and its buffers are unlikely to be worth that much.
A figure between 6 ps and 8 ps would need the slack of each endpoint without
its buffers, which this run does not give.

``make hold-margin-bad`` shows the SPEF check refusing four bad inputs. It
refused a SPEF of another layout (the routed database before its ECO,
extracted by ``tests/cases/hold_margin_spef.tcl``), where 247 wired nets had no
D_NET and 245 D_NETs connected other pins. It refused sign-off's SPEF cut at
its middle D_NET (23,683 wired nets without a D_NET), the same SPEF cut inside
a net, and a missing SPEF.

What was not checked
--------------------

The differences were measured with the hold buffers in place. Once the ECO
takes them out and routes again, the wires into the served endpoints change,
and so may the difference, so the margin assumes that the new wires err as
the old ones did. Only FF was timed. Hold at SS, and the shift mode's own
constraints at the tester clock, were not timed here. Only route_9 and sign-off
5's extraction of it were compared. The SRAM figures rest on the
typical-only macro views and are estimates. Where the difference comes from
was traced for the one path above only.
