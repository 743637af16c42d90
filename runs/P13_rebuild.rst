..  ---------------------------------------------------------------------------
..  P13_rebuild.rst : second build of release 1.1 from an empty folder
..  ---------------------------------------------------------------------------

=====================================================================
P13 Second build of release 1.1 from an empty folder
=====================================================================

Run P12 (runs/P12_closure.rst) was the build of release 1.1. Its release
run had started at 00:41 UTC on 2026-12-28 when the machine was replaced,
at about 00:52, and the new machine held neither P12's build folder nor
the release run's result. Run P13 builds the release commit again, from
an empty folder, so that the release run has a database to sign off, and
compares every stage with P12's checksums (runs/P12_md5.txt).

1 Run
=====

A clean clone of main at the release commit af565b1, with no uncommitted
change, was made in a directory of its own, and its ``build/`` linked to
``/var/cache/tgen-p13-af565b1``, a new and empty folder. The run was

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

started at 00:55 UTC, with its output logged. Nothing that peaks over
10 GB ran beside its detailed and incremental routes. The stages' inputs
are those of P12: between P12's commit cb5c8cd and af565b1 the flow
changed only in the views script, at commit 6ee396b, with which P12's
views were built again (runs/P12_closure.rst, section 9); the other
changes are the checksum target, the committed views, the sign-off
record and documents.

When make reached the sign-off recipe, after the views, P13's make was
stopped, and the release run (runs/release_1.1.rst) was started on P13's
folder at once. The release run is thus P13's sign-off; P13 has no
``--record`` run of its own, and runs/signoff.csv stays the record of
P12's sign-off, which the release run's ``record`` check compares with.
This saved one sign-off of about 40 minutes on this machine.

2 Checksums against P12
=======================

``make stage-md5 MD5_BUILD=/var/cache/tgen-p13-af565b1`` after the views
gives runs/P13_md5.txt. Against runs/P12_md5.txt:

.. code-block:: text

   $ diff runs/P12_md5.txt runs/P13_md5.txt
   1c1
   < c86c252d3117a06aa75ab9345360dc32  synth/1_synth.v
   ---
   > 168ad9d42ff1830231700c6b56131c1a  synth/1_synth.v
   25,27c25,30
   < 920b8b4bf3603bbfc7e4581126c1a1fd  final/6_final.spef
   < 81497564cf9368d021cf2d6b4ef84a54  final/6_final.gds
   < 81497564cf9368d021cf2d6b4ef84a54  views/tgen.gds
   ---
   > 33a200f9002833a5ff9dac708401387e  final/6_final.spef
   > e3ad3d7a821b80a2004a9b4d672e5660  final/6_final.spef without its date
   > cf1503d13f4233cebbc09421789b472e  final/6_final.gds
   > 4524c2d570617f005b64550d45dc7cfd  final/6_final.gds with time stamps zeroed
   > cf1503d13f4233cebbc09421789b472e  views/tgen.gds
   > 4524c2d570617f005b64550d45dc7cfd  views/tgen.gds with time stamps zeroed
   31c34,35
   < 920b8b4bf3603bbfc7e4581126c1a1fd  views/tgen.spef
   ---
   > 33a200f9002833a5ff9dac708401387e  views/tgen.spef
   > e3ad3d7a821b80a2004a9b4d672e5660  views/tgen.spef without its date

Every stage database from the floorplan to the final layout, the final
DEF and netlist, the netlist without its ``src`` attributes, the
abstract, the power netlist, the four Liberty models and the two
constraint views are byte-identical to P12's. The synthesized netlist
differs only in its source paths, as its line without attributes shows.
The SPEF and the GDS differ: the SPEF holds the time of writing in its
``*DATE`` line, and the GDS in the time stamps of its library and
structures. ``make stage-md5`` now also lists the SPEF without its date
and the GDS with those stamps set to zero (commit d3168ae), so that the
next build compares on those lines too. P12's SPEF and GDS are gone with
its folder, so those two lines could not be compared with P12; both
files are written from the final database, which is identical.

The committed views, those of P12, are therefore those of P13 as well,
and the release run's ``rebuilt`` check compares them with P13's.

3 Stage times
=============

``make stage-times`` on P13's folder, beside P12's (runs/P12_closure.rst,
section 12):

==========================  =======  ========  ===========
Stage                       Minutes  Peak GB   P12 minutes
==========================  =======  ========  ===========
Synthesis                       4.6       1.0          3.0
Floorplan                       0.9       0.7          0.5
Placement                       9.7       2.0          6.5
Clock tree                     41.5       3.3         31.0
Global route                   16.2       3.6          9.8
Detailed route                 69.3      31.0         45.8
ECO                             7.7       4.7          4.9
Incremental route              32.4      20.0         20.4
Matching                        9.7       2.2          6.9
Final layout and reports        8.2       3.2          5.9
Views                          18.0       3.8         12.9
==========================  =======  ========  ===========

The stages up to the final layout took 200.1 minutes one after another
and the views 18.0 more, about 1.5 times P12's on every stage; the
replacement machine has the same 15 cores and 47 GB but runs slower, and
no stage did different work (section 2). The peaks equal P12's to
0.1 GB. The release run's sign-off times are in runs/release_1.1.rst.

4 Estimates against the extraction: the largest difference
==========================================================

Run P12's estimate comparison (runs/P12_closure.rst, section 11) left
its largest func setup difference untraced: ``u_cfg_bridge.response_data[15]``
at SS read +43.6 ps on the global-route estimate and -3.0 ps extracted
on the detailed route, and four more ``response_data`` bits differed by
12 to 34 ps. Since P13's global and detailed routes are byte-identical
to P12's (section 2), their worst paths to bits 15 and 12 were timed on
P13's databases in sign-off's view at SS, once on
``5_1_global.odb`` with the global route's estimate
(``global_estimate_slow.spef``) and once on ``5_2_route.odb`` with
parasitics extracted by ``flow/extract_spef.tcl``, and compared stage by
stage. Both gave P12's figures (+43.6 and -3.0 ps for bit 15, +36.1 and
+2.5 ps for bit 12).

Both paths start at ``u_cfg_bridge.desc_cfg_request[1]`` and share their
clocks. Between estimate and extraction the launch arrival differs by
2.9 ps, the capture arrival by 0.7 ps and the data path ahead of the net
below by 5.9 ps (bit 15). Nearly all the rest lies in one net of each
path, a two-pin net of about 117 um
(half-perimeter) driven by a ``BUFx2``:

.. code-block:: text

   path to bit 15, estimate / extracted       load fF     slew ps      next stage ps
   place13441 (BUFx2) -> _129695_ (AND3x1)    23.9/34.3   117.6/173.1  75.3/111.6
   path to bit 12
   place13438 (BUFx2) -> _129751_            24.2/31.6   123.5/160.4  103.8/137.4

The next stage's delay holds the wire's own delay and the slower input
slew, and gives 36.3 and 33.6 ps of the 46.6 and 33.7 ps. The routed
wires are about 134 um long, 15% over the half-perimeter: ``net13441``
lies mostly on M6 (114 um), ``net13438`` on M6 (86 um) with 40 um on M2
to M4, and the extraction loads each buffer 7.4 and 10.4 fF (31% and 44%)
more than the estimate. The estimate thus misses on long signal nets
with a weak driver, where the wire's load and resistance set the delay;
the clock-net fit of run record E03 does not touch signal nets. The ECO's setup repair on the
extracted route is what takes these endpoints up (P12: 4 cells of
``u_cfg_bridge.response_data`` one Vt faster, +11.7 ps after it), so no
flow change follows from this in release 1.1. The wire lengths were
summed from the routed shapes by layer with an OpenROAD script of a few
lines run by hand; the script is not committed, and no other flagged
endpoint was traced.

5 Open and not done
===================

* P13's SPEF and GDS could not be compared with P12's by content: P12's
  files are gone with its folder, and its list holds their whole-file
  checksums only, time stamps included. Both are written from a final
  database that is byte-identical to P12's.
* P13 had no ``--record`` sign-off of its own (section 1); its sign-off
  is the release run, whose ``record`` check compared its figures with
  P12's record.
* The estimate's misses on long signal nets (section 4) are not fixed in
  the flow, and only the two largest were traced. Three more flagged
  ``response_data`` endpoints were not traced.
* The views' constraint files were not timed alone against sign-off's
  slack (``make views-alone``).
* The incremental route took 32.4 minutes here (P12: 20.4); its
  rule-check sessions took 9.2 and 9.8 of them.
