..  ---------------------------------------------------------------------------
..  P17_trial.rst : run P17, base rebuilt to its detailed route and a trial
..                  of the fix stage's sizes
..  ---------------------------------------------------------------------------

===========================================================
Run P17: base to detailed route, trial of the fix's sizes
===========================================================

1 Run
=====

Run P17 started release 1.1's base from an empty folder on a new machine
(``make final THREADS=10`` at commit 5db7957), to build the ECO with the
fix stage of commit 9d9bece on it. The stages took about twice P15's
times (synthesis 566 s, clock tree 3,616 s, global route 1,657 s,
detailed route 8,744 s at 30.5 GB), and the build was stopped in the
base's incremental route, so neither the base's final layout nor the ECO
was built in this run. The placed, clock-tree, global-route and
detailed-route databases have the checksums of run P15's
(runs/P15_md5.txt): ``3_placed.odb`` 49857eaf, ``4_cts.odb`` 7b567bda,
``5_1_global.odb`` 7c16c5c0, ``5_2_route.odb`` c3716855.

2 Change under trial
====================

In run P16 the ECO's route stage, after the fix stage had sized six
isolation buffers, left free 49 routed nets over their new outlines with
their old wires and stopped with ``[ERROR DRT-0206]``, naming pins of
nets such as ``net14975``, ``net14955`` and ``_067668_`` as not visited.
The fix stage now strips the wires of every routed net whose shapes meet
a sized cell's new outline, widened by 0.2 um, with the nets of the sized
cells (eco/eco_resize.tcl, commit 9d9bece).

3 Trial
=======

``make eco-resize-trial THREADS=6`` sized the BUFx2 nearest to each of
P16's six places on P17's ``5_2_route.odb`` to P16's master there
(BUFx8, BUFx5, BUFx6f, BUFx5, BUFx6f and BUFx4, SL), 0.4 to 2.2 um from
the place, and ran the ECO's route stage, once with the nets over them
stripped (``FREE_OVER=1``) and once without (``FREE_OVER=0``), side by
side:

=====================================  ===================  ===================
Figure                                 FREE_OVER=1          FREE_OVER=0
=====================================  ===================  ===================
Nets stripped over the sized cells     103                  0
Nets to route                          115                  12
New cells on them                      18                   6
Routed nets left free                  20                   51
Free nets rerouted                     4                    7
Held wires changed                     0                    0
Router violations, unrouted nets       0, 0                 0, 0
Route session                          2,416 s, 17.2 GB     2,218 s, 16.5 GB
=====================================  ===================  ===================

The 103 stripped nets include ``net14975``, ``net14955`` and
``_067668_``, three of the nets that P16's router named. Both routes
ended clean, so the trial did not reproduce P16's failure: its cause is
not confirmed, and the change stands as a guard, on the tool trap that a
detailed route of an ECO can stop on nets that it did not touch until
their wires are destroyed too. The rule checks after the routes were
stopped, unfinished, when the session's time ran out.

With the nets over the sized cells stripped, 12 more cells had every
signal net left to route, so the route stage still freed 20 nets over
them. A version that stripped those too, round by round, stripped 2,071
nets in 17 rounds without settling and was withdrawn.

4 Open
======

* The fix stage's change has not run on the ECO. The mended ECO has no
  final layout, views or sign-off; views/ keeps run P14's.
* P16's failure is not reproduced on the base; the next run should
  build the base and the ECO through the fix stage's route.
