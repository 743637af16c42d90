..  ---------------------------------------------------------------------------
..  P15_eco1.rst : run P15, release 1.1 rebuilt and the ACTIVE ECO
..  ---------------------------------------------------------------------------

=====================================================
Run P15: release 1.1 rebuilt and ECO ``eco1`` with ACTIVE
=====================================================

1 Run
=====

Run P15 builds release 1.1 from an empty folder (``/var/cache/tgen-p15``)
and then the functional ECO ``eco1`` on its final database, now with the
``ACTIVE`` mend of eco/eco1/rtl_active.patch beside the ``LINK_ERR`` and
``ID`` change of run P14 (Cowfish-TGEN specification, section 8). The
base was built with ``make final views THREADS=10`` on a clean checkout
of commit 68c4a54. The ECO's stages were built in the same folder at the
commits that followed, ``make eco1 THREADS=10`` with the base's final
database and settings held (``-o``). No base stage input differs between
those commits. P14's folder was lost with its machine.

2 Base
======

Every base database from the floorplan on and every view equals run
P14's (runs/P15_md5.txt against runs/P14_md5.txt), except the netlist's
source paths and the SPEF and GDS, which carry their time of writing;
their checksums without those lines are equal. The stages took the times
below (``make stage-times``), beside a CI run and the work of two
self-tests.

==========================  =======  ========
Stage                       Minutes  Peak GB
==========================  =======  ========
Synthesis                       4.4       1.0
Floorplan                       0.7       0.7
Placement                       9.5       2.0
Clock tree                     41.1       3.3
Global route                   17.4       3.6
Detailed route                 64.6      30.8
ECO                             7.4       4.7
Incremental route              31.8      20.0
Matching                       11.1       2.2
Final layout                    8.2       3.2
Views                          20.2       3.8
==========================  =======  ========

3 Changed registers and cones
=============================

The register proof (eco/eco_registers.py) lists 34 registers with a
changed next state: ``u_intake.link_err_count[0]``,
``u_axi_slave.axi_rdata[0]`` and ``u_cfg_bridge.response_data[31:0]``,
each also under the names of the ports and block inputs that it feeds.
The mend adds a port to the event FIFO, and the proof stopped on it at
first, because Yosys's equivalence pass cannot pair a signal that only
one design has. Such signals are now made internal before the pass (3 in
the patched design, 0 in the base).

The cone script (eco/eco_cones.py) cut the 34 cones at 90 nets that the
final database already drives. On the way back z3 proved 175 matches
equal, 34 found by structure and 141 by signature, refuted 4 candidates
and left none undecided. The
cones hold g = 260 gates entered by e = 348 nets, 258 of them register
outputs. Synthesis rebuilt the configuration bridge's read-data
multiplexer around the new ``ACTIVE`` terms, so each ``response_data``
cone takes its bank, ``LATE``, ``LINK_ERR`` and hold inputs from their
registers, and not only the new term.

4 Edit
======

The first edit crashed OpenROAD (signal 11) in its dead-gate sweep. A
net that fed two dead gates was queued twice and destroyed before its
second turn; the sweep now queues net names. The second edit ran to its
end and missed its global-route judgement on seven paths of the base:
six hold paths from ``response_data`` to ``axi_rdata`` at +2.6 to
+3.0 ps against the aim of +3 ps, and the hold path through
``g_channel[24].u_channel.late_flag`` at -5.6 ps. A third edit measured
the same paths before the edit, right after the incremental global route
started, and read +61.0 ps and +35.5 ps there, while the placement
estimate of the same session read the first at +108.9 ps. Its
incremental route then ended in congestion (GRT-0116), and the
measurement was withdrawn. One unchanged path reading +2.6 to +108.9 ps
shows that the edit's estimates cannot judge the base's own paths, so at
global route the edit now judges the changed registers' input paths
only, and the extracted layout judges every path (Cowfish-TGEN
specification, section 8.3).

The fourth edit passed, in 609 s at 5.7 GB:

====================================  =======
Figure                                Value
====================================  =======
Gates copied                          260
Isolation buffers                     341
Repair buffers                        49
Cells added                           650
Dead gates removed (d), input pins    278
Fill cells removed under new cells    2,548
Nets touched                          1,081
New cells resized for setup           89
====================================  =======

At global route the changed registers' input paths keep +10.5 ps of
setup at SS at least (``desc_cfg_request[4]`` to ``response_data[8]``)
and +41.1 ps of hold at FF. The base paths out of them read +2.6 ps of
hold at FF at least, and the path through ``late_flag[24]`` -5.6 ps,
reported and left to the extracted check.

5 Route
=======

The first incremental route of the fourth edit was stopped: its rule
check had run 352 of 497 boxes in 89 minutes, because the boxes of the
rerouted free nets were not merged and one box already spanned the whole
die. The boxes are now merged, so that no place is checked twice (commit
d99f072).

With one box, the check of the routed database found 58 markers that the
input lacked, and three repair rounds kept finding 49 of them on the same
nets. Every marker of the input (1,368) and of the routed database
(1,414) lay within 0.05 um of an edge of the checker's tiles of seven
global-routing cells, and a full check with the tiles moved by half a
tile reported none of the 49 (``after1_shift`` trial, 249 s, 33 GB).
Sign-off's routing check leaves such false markers out too. The stage
was stopped in its third round. The check now runs three times, with the
global-routing grid moved along the diagonal by a third of a tile each
time, and a marker counts when a tiling that holds it inside a tile
reports it (commits dc8b3b0 and 4778cc8). On a box of 35 x 20 um of the
first route it kept the real end-of-line marker between ``_087455_`` and
``eco1_net_76`` and left out 31 edge markers.

The stage then ran to its end at commit 4778cc8 in 73.0 minutes, at
34.6 GB:

======================================  ==========================
Session                                 Result
======================================  ==========================
route                                   1,081 nets routed, 496 of
                                        2,595 free nets rerouted,
                                        0 held wires changed,
                                        1,804 s
check of the input, three tilings       1,368, 310 and 351
                                        markers, 0 kept, 714 s
check after the route                   1,423, 351 and 379
                                        markers, 9 kept and new
                                        (3 places), 684 s
repair round 1                          6 nets freed, 5 rerouted,
                                        230 s
check after round 1                     0 kept, 860 s
======================================  ==========================

Release 1.1's final database thus holds no marker that the three tilings
keep, as sign-off's routing check found. The 2,595 free nets are the
routed nets over new cells, clock nets among them, so the route moved
clock wires as well (section 7).

6 Final layout and extracted paths
==================================

Fill and the final files took 86 s, the six final reports and the GDS
followed, and the views and the picture with the 601 ``eco1_`` cells
ringed (runs/P15_eco1_cells.png) were written. The extracted path check
of the changed registers (eco/eco_paths.tcl) failed at both corners,
which stops ``make eco1``:

* SS: 23 lines miss the aims. Ten setup paths into ``response_data``
  from ``desc_cfg_request[1]``, ``[4]`` and ``[6]`` read from -30.9 ps
  (into ``response_data[7]``) to +4.9 ps, eight of them negative, and the
  same paths through the drivers that the ECO loads.
* FF: the hold path through ``_129365_/Y``, a base driver that the ECO
  loads, reads +2.3 ps against the aim of +3 ps.
* The paths out of the changed registers keep +112.9 ps of setup and
  +16.1 ps of hold at least; the six ``response_data`` to ``axi_rdata``
  hold paths that read +2.6 ps at global route read +53.8 ps and more.

The lines and the worst path are in runs/P15_eco1_paths.txt. The worst
path spends 573 ps in base cells from ``desc_cfg_request[1]`` to the cut
at ``_129835_/Y`` (a 26.8 fF wire on a ``BUFx2`` gives the ``AND3x1``
after it a 137.5 ps slew), and 147 ps after the cut in the isolation
buffer and three new SLVT gates; its capture clock arrives 53.4 ps before
its launch clock. At global route the edit had read +119.1 ps for the
worst setup path into ``response_data[7]``, from another start point, so
it missed this path by at least 150 ps, and +10.5 ps for the worst of
all, into ``response_data[8]``, which now reads -19.0 ps. Where the
difference lies, in the global-route parasitics that the edit gives the
base's routed nets, in the new nets' detailed routes or in the clock
arrivals, was not measured; run P13 found that estimate missing long
nets on weak drivers by up to 46.6 ps (run record P13, section 4). The
three new gates on the path are already SLVT and only the isolation
buffer is not, so a change of Vt on the routed database cannot recover
the 36 ps that the aim needs.

7 Forwarded clocks with OCV
===========================

The skew report now judges the spread of the forwarded clocks with the
SDC's derates. On release 1.1's final layout of this run it misses the
limit at SS:

.. code-block:: text

   FAIL slow forwarded clock spread with OCV: 64.0 ps, fwd_clk[2] late 395.1 ps against fwd_clk[0] early 320.9 ps, pessimism 10.2 ps at u_core_clock_mux.u_select/Y, limit 60 ps
   PASS slow forwarded clock mismatch before OCV: 18.4 ps, limit 23 ps
   PASS fast forwarded clock spread with OCV: 28.0 ps, fwd_clk[0] late 239.4 ps against fwd_clk[1] early 205.6 ps, pessimism 5.7 ps at u_core_clock_mux.u_select/Y, limit 60 ps

Of the 64.0 ps, 18.4 ps is the nominal mismatch and about 20 ps the
difference between the early and the late arrival of each clock without
any derate, which the clock mux's state-dependent arcs start and the
branches carry down. The OCV derates on the two branches below the split
give the rest. The specification's 0.1 U derivation left the middle term
out (Cowfish-TGEN specification, section 6.3). The self-test delays
``fwd_clk[2]`` by one ``BUFx2``: its nominal spread of 43.4 ps would have
passed the former check, and the spread with OCV reads 90.3 ps and fails.
The selected report lines are in runs/P15_skew_summary.txt.

On the ECO's final layout (``make eco1-skew-report``, commit 4778cc8),
whose route moved clock wires over new cells, the figures are close:

.. code-block:: text

   FAIL slow forwarded clock spread with OCV: 62.9 ps, fwd_clk[2] late 395.3 ps against fwd_clk[0] early 322.3 ps, pessimism 10.2 ps at u_core_clock_mux.u_select/Y, limit 60 ps
   PASS slow forwarded clock mismatch before OCV: 17.2 ps, limit 23 ps
   PASS fast forwarded clock spread with OCV: 29.3 ps, fwd_clk[3] late 240.7 ps against fwd_clk[1] early 205.7 ps, pessimism 5.7 ps at u_core_clock_mux.u_select/Y, limit 60 ps

Every lane group passes at both corners, data within -11.7 to -8.5 ps of
its clock at SS. The lines are in runs/P15_eco1_skew_summary.txt. The
miss is listed in signoff/pending.

8 Sign-off of the base
======================

Release 1.1's configuration was signed off on this run's base with
``signoff run signoff/tgen.toml --record -j 10`` beside ``make -k
signoff-scripts``, the base's stages held (``-o``) because the base's
incremental-route script had changed in its check (section 9), at commit
74e4754. The sign-off ended SIGNOFF PASS, 29 passed and 5 not applicable,
in 2,537 s at 11.6 GB; its figures equal runs/signoff.csv's row of tgen,
which it rewrote unchanged. Every project script passed but the skew
report, which fails on the spread with OCV of section 7; its self-tests,
the clock report, scan shift, four-state, SLVT and Liberty comparisons
and their self-tests passed. The lines are in runs/P15_signoff_summary.txt.

9 Open
======

* The ECO with the ``ACTIVE`` mend misses setup on eight paths into
  ``response_data`` at SS on the extracted layout, by up to 30.9 ps, and
  two more keep less than the aim of +5 ps, so
  it is not signed off, and views/ still holds run P14's ECO views. The
  next step is to compare the edit's timing of these paths with the
  extracted one stage by stage, and to let the edit time the base's
  routed nets with the base's extracted parasitics and only the new nets
  by estimate, so that its setup mend on the new cells, or its choice of
  cut and isolation buffer on a critical net, sees these paths; that
  means a new edit and route of the ECO.
* The hold path through ``_129365_/Y`` keeps +2.3 ps at FF, under the
  aim of +3 ps and over sign-off's 0.
* The frozen bounds in signoff/tgen_eco1.toml follow from this run's
  cones, edit and route; no sign-off run has judged them yet.
* The forwarded clocks' spread with OCV misses at SS on both layouts
  (section 7).
* The base's incremental-route stage script changed in its rule check
  after this run built the base, so a rebuild redoes that stage; its
  route session is unchanged, and this run's check of it had found no
  new marker.
