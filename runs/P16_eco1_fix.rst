..  ---------------------------------------------------------------------------
..  P16_eco1_fix.rst : run P16, fix stage of the ACTIVE ECO
..  ---------------------------------------------------------------------------

=============================================
Run P16: fix stage of ECO ``eco1`` with ACTIVE
=============================================

1 Cause
=======

Run P15's routed ECO missed the aims on its extracted layout (run record
P15, section 6): ten setup paths from ``desc_cfg_request`` into
``response_data`` at SS, down to -30.9 ps, and the hold path through
``_129365_/Y`` at FF, +2.3 ps against +3 ps. A diagnostic ``make
signoff-eco1`` on that layout, without ``--record``, ended SIGNOFF FAIL
on ``slack`` (the same -30.9 ps), ``record``, ``rebuilt`` (views/ still
holds P14's views) and ``electrical``: 17 loads of new cells over the
slew limit of 320 ps at SS, the worst 420.2 ps at ``eco1_cell_203/A``.
Each of the 17 is driven by an isolation buffer (``BUFx2``, RVT) placed
at a base driver, with a wire of about 37 fF to a new gate some 140 um
away.

A session on P15's final database timed the worst path both ways. With
the extracted SPEF it reads -30.9 ps, with the placement estimate -1.6
ps. The estimate reads the base part of the path 42.5 ps shorter (the
26.8 fF wire on ``place13431`` as 19.8 fF, and the ``AND3x1`` after it
86.4 ps in place of 115.0 ps) and the clock arrivals some 70 ps later.
The edit's estimates cannot judge these paths, so the routed ECO is
judged and mended on its own extraction.

2 Fix
=====

eco/eco_fix.tcl runs after the ECO's route, on the routed database and
its own extraction, timed as sign-off times it. It swaps the threshold
voltage of cells on the failing paths (the L, R and SL flavours of an
ASAP7 cell differ only in the implant layer, so no cell or wire moves),
and sizes a new cell whose loads stay over the slew limit (Cowfish-TGEN
specification, section 8.3). ``make eco1`` ran it at commit fc0dbdf in
347 s at 5.7 GB:

============================================  ==========  ==========
Figure                                        Before      After
============================================  ==========  ==========
Worst setup into a changed register, SS       -30.9 ps    +6.2 ps
Lines of the path check under the aims        24          0
Hold through ``_129365_/Y``, FF               +2.3 ps     +8.0 ps
Loads over the slew limit, SS                 17          0
============================================  ==========  ==========

It swapped 17 isolation buffers to SLVT for slew, 10 gates to SLVT for
setup (9 of them base gates of the read-data multiplexer, such as
``_129833_``, OA22x2, which alone took ``response_data[7]`` from
-31.5 to +6.2 ps), and ``_129365_`` from SLVT to RVT for hold. Six of
the slew buffers stayed over the limit as SLVT ``BUFx2`` and were sized
to ``BUFx4`` to ``BUFx8`` (load slews of 265 to 271 ps with the old
wires), with 17 fill cells under them removed and the wires of their
12 nets destroyed. The lines are in runs/P16_eco1_fix.txt. After the
fix the timing is that of the old wires on the sized buffers' pins, so
the final layout's extracted check is still the judge.

``make eco-fix-selftest`` runs the stage with the same cones and a setup
aim of 400 ps. It swapped 274 cells, left 284 lines under the aims and
stopped with no database written, as it must.

3 Route
=======

The route of the sized buffers' nets (``eco_fix_route``, the ECO's
route script) had the 12 nets to route and left free 49 held nets that cross
the six new outlines, three clock nets among them. The router ended in
408.7 s with ``[ERROR DRT-0206] checkConnectivity error``: the freed
nets report pins not visited by their routes (``net15536``, 11 pins,
100 guides). The freed nets keep the guides of the ECO's first route,
and the fix's incremental global route gave new guides only to the nets
of the sized cells, which is the likely cause; it was not examined
further. ``make eco1`` therefore stops at this stage.

4 Open
======

* The fix stage's route fails, so the mended ECO has no final layout,
  views or sign-off.
* Options for the next run: give the freed nets new guides in the fix's
  incremental global route, or size the buffers in the edit from the
  extracted lengths of run P16, so that no sizing is needed after the
  route. Either needs the fix stage and the final layout again.
* The fix stage's swaps of base gates change cells that the frozen check
  counts as resized; ``signoff/tgen_eco1.toml`` has no bound on
  ``cells_resized`` yet, and no sign-off has judged the swaps.
