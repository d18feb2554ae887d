spares_1: spare cells on ECO 1 of recovery_4
============================================

Commit c0df9d3. ``make spares`` placed the spare groups on ECO 1 of recovery_4
(``build/eco1/eco1.def``, byte for byte release 1.3's) into ``build/spares``.
``make signoff-spares SIGNOFF_THREADS=12`` then ran the whole sign-off of
voq_slice-spares and the project's own checks on it.

Stage
-----

71 groups (52 on the 24 um logic grid, 19 on the 12 um control grid), 781
spares and 71 tie cells, placed in 3,554 freed fill sites in one round; the
ties routed on M2 to M4 with every other net held, 0 rule markers, every
spare output reached by the probe route. Timing of the written database
(flow extraction, make's timing step):

.. code-block:: text

   time: func, slow setup 24.4 ps, tns 0.0 ps, hold 30.7 ps, tns 0.0 ps
   time: func, fast setup 264.7 ps, tns 0.0 ps, hold 8.4 ps, tns 0.0 ps
   time: shift, slow setup 165.5 ps, tns 0.0 ps, hold 30.7 ps, tns 0.0 ps
   time: shift, fast setup 581.8 ps, tns 0.0 ps, hold 10.0 ps, tns 0.0 ps

Sign-off
--------

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, frozen, placement, macros, grid, routing,
         power, ir, drc, lvs, corners, parasitics, slack, clocks,
         electrical, sdc, constrained, exceptions, rebuilt, goals
   FAIL  record   runs/signoff.csv has no row for voq_slice-spares
   SIGNOFF FAIL voq_slice-spares (not signed off): 30 passed; failed: record

Power 54.51 mW (goal 54.67 mW); cells added 852 (781 spares, 71 ties),
removed, moved and resized 0. The project's own checks in the same step
(SLVT share, rules report, floorplan check, scan shift of every chain,
four-state reset simulation) passed. The database is not signed off until a
run with ``--record`` writes its row.

An earlier whole run at commit c57a5bf failed eleven checks, because each tie
cell and its net had one name, which the netlist reader refused; commit
3a4b140 renamed the net spare_gNN_low. A listed except of the 3,554 replaced
fill cells failed frozen as names that match no change; commit c0df9d3 lists
``spare_*`` alone.

Picture
-------

.. image:: spares_1.png

The spares are drawn black beside the clock and scan pins
(``make picture PICTURE_DEF=build/spares/spares.def PICTURE_MARK='^spare_'``).

Not run
-------

The 1.2 GHz spare database has not been built again since the tie net's
rename, nor signed off. ECO 2 on either grade has not been signed off.
