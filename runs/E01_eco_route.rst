..  ---------------------------------------------------------------------------
..  E01_eco_route.rst : incremental route of the ECO with held wiring
..  ---------------------------------------------------------------------------

=====================================================================
E01 Incremental route of the ECO with the other wiring held
=====================================================================

The ECO round (``eco.tcl``) leaves its hold buffers and the nets that they
cut without wires, and ``eco_route.tcl`` routes them. In run P10 that
stage ran a plain ``detailed_route`` on the whole routed database: 3.6
hours in three attempts at 10 threads, 33.5 GB at its peak, about 1,190
first- and second-metal markers after the first pass, and two stops on
DRT-1231 at scan-enable pins of nets that the ECO had not touched. The
stage now routes only the nets without wires and holds every other wire.
No tgen database was routed with it yet.

1 Causes
========

The router's source (The-OpenROAD-Project/OpenROAD, ``src/drt/src``) was
read, not built. Every statement below rests on that reading or on the
trials of section 4.

* Whole-die passes. ``FlexDR::optimizationFlow`` (``dr/FlexDR.cpp``)
  makes a worker for every tile of 7 by 7 global-routing cells in every
  pass. ``FlexDRWorker::main`` skips a worker only from the second pass on
  and only when its box holds no marker, and ``FlexDRWorker::init``
  (``dr/FlexDR_init.cpp``) skips one only when it has no net. A net with
  wires counts: with initial routing, ``initNets_searchRepair`` loads it
  into every worker that it crosses, so every worker of the first pass
  builds its maze grid and rule check. ``FlexDR::main`` turns the first
  three passes into ``RipUpMode::INCR`` when any net has initial routing,
  and ``canRipup`` then spares routed nets, but from the fourth pass on
  every net near a marker can be rerouted.
* Markers on untouched wiring. A fresh ``drt::check_drc`` on a database
  whose full route had ended at 0 violations found markers at once: 5 on
  ORFS's gcd and 102 in the check boxes of the 10,522-instance block
  (mostly end-of-line keep-out and metal spacing on M2 and M3, one corner
  spacing). The plain incremental route of gcd counted 21 markers after
  its first pass, among them first-metal spacing between the untouched
  ``clknet_0_clk`` and its clock buffers' pins, and it rerouted
  ``clknet_0_clk``, ``clknet_2_1__leaf_clk`` and ``_009_``. On the larger
  block it rerouted ``clk``, ``clknet_0_clk`` and one data net. The markers
  therefore come with the routed database as it is read again, not only
  from the ECO's cells. Whether the last passes of the full route miss
  them or the wires as written differ from the router's own was not
  settled. The ECO's Vt swaps
  change no routing geometry: the L, R and SL views of SDFHx1 and BUFx2
  differ only in their threshold-voltage layers. The ECO detaches and
  reattaches every wire, which left every wire of gcd byte-identical.
* DRT-1231. ``FlexDRWorker::initNet_term_helper`` stops with DRT-1231 when
  a pin of a net in the worker has no access point inside the worker's
  box. For a routed net the pins are those that its wires touch inside
  the box (``initNets_searchRepair_pin2epMap``), and the access points are
  those computed in the session. SDFHx1's SE pin has a second-metal shape
  1.02 um long, longer than most pins, so a wire can touch it in one
  worker while every access point lies in the next. That would explain a
  stop at untouched SE pins, but it was not reproduced.

2 Method
========

Each routed net is held for the route: its wire is detached, its shapes
are copied into special wiring, its guides are kept aside, and the net is
made special. The router takes special wiring as fixed shapes, computes
pin access only for pins of unrouted nets, and skips every worker without
an unrouted net. Afterwards the special wiring is destroyed, each held
wire is attached again and compared opcode by opcode with its copy, and
the guides are made again. The access points that the full route stored
are cleared before the route, because the router crashed while writing
access points back over them (signal 11 in ``dbITerm::setAccessPoint``).

The stage fails on any of the following:

* a held wire that differs from the input, or a held net that the router
  wired;
* a violation in the router's report;
* a signal net without wires;
* a new shape outside the rule check boxes;
* a new marker in a fresh ``drt::check_drc`` of the routed database,
  against the same boxes of the input (corner spacing was let through at
  first, see section 4).

The check boxes surround the pins and guides of each routed net by one
checker tile and 1 um. A marker at the edge of one tile was found only
when the neighbouring tile was also checked, hence the extra tile.

3 Running the stage on a copy
=============================

The stage reads ``INPUT_DB`` (the ECO's ``5_3_1_repair.odb``) and writes
``OUTPUT_DB`` with ``STAGE_DIR``, ``PLATFORM_SETTINGS``, ``ROUTE_THREADS``
and ``ROUTE_LOCK`` as the Makefile's ``eco_route`` step sets them. Each
of its three sessions (route, check of the input, check of the result)
takes the lock and runs at ``ROUTE_THREADS``. The logs are
``logs/eco_route_*.log`` and the reports ``reports/eco_*.rpt`` in the
stage folder.

4 Trials
========

Two ASAP7 blocks were built with ORFS at its own settings: gcd, and a
block of 32 gcd copies in a chain (10,522 instances). On each database
after detailed routing, an ECO in the manner of ``eco.tcl`` put a BUFx2 in
front of one load pin of several nets, placed it with every other cell
locked, ran the incremental global route and destroyed the wires of the
touched nets. gcd's nets were a 44-load net and a two-pin net (4 nets to
route). The larger block had four nets with one or two loads across the
die (8 nets to route). Both methods ran on the same ECO database at the
same thread count. Times and peaks are ``/usr/bin/time`` of the stage.

=========================  =============  =============  ==============  ==============
Figure                     gcd, plain     gcd, held      10,522, plain   10,522, held
=========================  =============  =============  ==============  ==============
Threads                    2              2              4               4
Stage time                 43.7 s         15.9 s         262 s           53 s
Routing session            43.5 s         12.6 s         262 s           24.4 s
Peak memory                0.79 GB        0.78 GB        3.52 GB         1.45 GB
Passes                     4              3              4               1
Markers after pass 1       21             21             12              0
Router's final markers     0              0              0               0
Untouched nets rerouted    4              0              3               0
New check markers          0              4 corner       0               0
=========================  =============  =============  ==============  ==============

Untouched nets were compared by every opcode and operand of their wires
in each database. Two runs of the held method on gcd at 2 threads gave
identical wires, as did two on the larger block at 4 threads (the second
took 49 s in all and peaked at 1.44 GB).

The four new markers on gcd are corner spacing on M2 between the new
44-load net and held nets. The router reported none of them, and a
second route of that net with those four neighbours as plain routing left
three of the same kind, so its checker does not see them with the
neighbours held or plain. The full route of gcd itself left one such
marker. They were listed by the stage and left to sign-off at first. On
tgen, sign-off's routing check failed on such markers (run record P11,
section 8), and the stage now fails on every new marker. Run record E02
gives their cause beside held wires.

The memory check of the stage is sized from the routing session on the
larger block. Its peak of 1.45 GB, scaled by tgen's 124,000 instances,
gives about 17 GB, and the stage is refused below 20 GB of available
memory. ``make check-route-memory-selftest`` runs the stage on
``tests/cases/meminfo_16g.txt`` (12.5 GB available), which it refuses.

5 Not done
==========

* No tgen database was routed with the stage, so its time and memory on
  tgen are estimates, and DRT-1231 at a pin of a routed net could not be
  tested.
* The cause of the markers on untouched wiring after reading a routed
  database again was narrowed down but not settled.
* Of the stage's own failure checks, only the memory check was seen to
  refuse a bad input. The comparison with the input's markers reported
  the four new corner-spacing markers on gcd, but the held-wire,
  unrouted-net and non-corner marker failures were not provoked.
