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

5 Route and later stages
========================

The incremental route of the fourth edit's 1,081 touched nets, with every
other wire held, had reported 0 signal nets without wires, 0 new shapes
outside its rule-check boxes and 0 antenna violations when the session
ended, and its stage had not written its database. The ECO's final
layout, reports, extracted path checks, views and picture were not
built, and its sign-off did not run.

6 Forwarded clocks with OCV
===========================

The skew report now judges the spread of the forwarded clocks with the
SDC's derates. On release 1.1's final layout of this run, which the ECO
does not change near the clock tree, it misses the limit at SS:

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
The selected report lines are in runs/P15_skew_summary.txt. The miss is
listed in signoff/pending.

7 Open
======

* The ECO with the ``ACTIVE`` mend has no routed database, no extracted
  path check and no sign-off. The frozen exception list and bounds in
  signoff/tgen_eco1.toml and the views in views/ are still run P14's. The
  fourth edit's 278 dead gates and 2,548 cut fill cells give the new
  list, and the bounds follow from g = 260, e = 348, f = 2,548 and the
  route's r, once it is known.
* The paths out of the changed registers and through the loaded drivers
  are judged only on the extracted layout now. Six hold paths from
  ``response_data`` to ``axi_rdata`` read +2.6 ps at FF at global route,
  so the extracted check must be watched there.
* The forwarded clocks' spread with OCV misses at SS (section 6), on
  release 1.1's layout as on the ECO's.
* A new machine needs the base rebuilt first: 216 minutes one stage after
  another here (section 2), before the ECO's stages and the two
  sign-offs.
