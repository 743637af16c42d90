..  ---------------------------------------------------------------------------
..  P11_closure.rst : repeatable stages, held-wire ECO route, margins
..  ---------------------------------------------------------------------------

=====================================================================
P11 Repeatable stages, held-wire ECO route and margin aims
=====================================================================

Run P11 is a build from an empty folder (``/var/cache/tgen-rel``, the
folder name of run P10) of the flow described below, at ``THREADS=10``.
A second build of the same commit in another empty folder
(``/var/cache/tgen-second-build``, a name of another length) ran beside it
to compare the databases.

1 Cause of the difference between folders
=========================================

Run P10's build and P08's had given identical databases through the
repair after the tree (``4_2_repair.odb``) and different ones from the
shift-mode hold repair (``4_cts.odb``) on, with the stage's log equal line
for line (run P09's record, section 7). A clean build of commit df600c3
was made again in P10's folder and in P08's, side by side at
``THREADS=10``. The two were identical through ``4_cts.odb``, so the
folder's name alone did not set the result. The shift-mode hold repair was
then run again by hand on that build's ``4_2_repair.odb``, 13 times, in
both folders, at 1 and 10 threads, with the make environment, with an
emptied one (``env -i``), with padding variables of 1 to 200 characters
and with address randomization switched off (``setarch -R``). The
databases are listed below by their MD5 sum.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Runs
     - Count
     - Database
   * - the stage in both folders, an emptied environment (once alone and
       once with 200 padding characters), one thread with an emptied
       environment (twice), no address randomization (twice)
     - 8
     - ``7e34bb8ed93c``
   * - an output path of another length in both folders, with the make
       or an emptied environment (three runs), and an emptied environment
       (once, the same command as a run of the first row)
     - 4
     - ``5c23d50622d9``
   * - 1 and 50 padding characters
     - 2
     - ``2e89737b743d``
   * - one thread, make environment
     - 1
     - ``8068d427d777``

Two identical commands gave different databases, so neither the folder,
the environment nor the thread count decides the result: it changes from
run to run. The DEFs of the four databases differ only in the orientation
of one to three cells (``_128710_`` XNOR2x2 N and FN, ``_128711_`` AND2x2
S and FS, and ``g_channel[19].u_channel.buffer_entry[0][190]`` S and FS).
The step that sets orientation is ``optimize_mirroring``. In the tool's
source (``src/dpl/src/OptMirror.cpp``, ``OptMirror.h``), its candidates
are the pins on the edge of each net's box, taken net by net in order of
the net's length. The nets are collected from an ``unordered_map`` keyed
by the net's address and sorted with an unstable sort, so nets of equal
length come in the order of the address hash, which changes with the
address layout of each run. The candidates are mirrored greedily, and a
different order flips different cells where the gains tie. Each call
mirrored about 50,000 cells and shortened the placement's wire length by
1.7 to 1.8%.

``optimize_mirroring`` is taken out of the placement, tree repair and
shift-mode hold repair stages. The shift-mode hold repair without it ran
four times on the same database, three at 10 threads and one at 1, and
gave one database (``55e44e5d3277``). Placement of P11 without mirroring
read the same setup and hold at placement as with it (func setup
-59.8 ps, hold -9.0 ps against -8.8 ps).

2 Changes
=========

The flow of this run differs from run P10's in these steps.

* ``optimize_mirroring`` is left out of placement, the tree repair and
  the shift-mode hold repair (section 1).
* Every routing stage checks the available memory alone before it
  starts, since the machines have no swap: global route 8 GB, detailed
  route 36 GB, incremental route 20 GB (``flow/route_memory.tcl``).
* The global route writes its final estimate as a SPEF for each corner,
  which ``make estimate-compare`` reads (section 4).
* The ECO takes hold paths under 6 ps (3 ps before) and swaps Vt for
  setup to a margin of 10 ps (0 before).
* The incremental route holds every routed net as fixed special wiring
  and routes only the nets that the ECO left without wires (run record
  E01). Routed nets whose wires pass over a new cell are left free, so
  that the router can move them (section 5).
* The forwarded-clock matching shares each group's window towards the
  block's own aims at sign-off, +5 ps of setup at SS and +3 ps of hold,
  and slows the leading data bits of each group by Vt swaps of their port
  buffer and inverter.
* The final reports time each mode as its constraints state, as the
  ECO's hold sessions and sign-off do.

3 Stages
========

The stages ran at ``THREADS=10`` with the second build beside them up to
the global route, and with the continuous-integration trials of the same
day beside them. Times and peaks are from ``make stage-times``.

==========================  =======  ========
Stage                       Minutes  Peak GB
==========================  =======  ========
Synthesis                       4.8       1.0
Floorplan                       0.9       0.7
Placement                      13.3       2.0
Clock tree                     28.3       2.9
Global route                   27.4       3.7
Detailed route                 91.4      32.1
ECO                             8.5       4.7
Incremental route              18.3      15.1
Matching                       11.7       2.2
Final layout and reports        8.2       3.2
==========================  =======  ========

The stages took 212.7 minutes one after another, the stopped attempts of
sections 5 and 6 left out.

The global route had no overflow (M2 to M7 at 22.77% of 5,896,176
tracks). The detailed route ended with 0 violations after 5,486 s, with
783,333 um of wire and 1,318,924 vias. On the global routes the worst
setup at SS was -45.6 ps and the worst hold at FF -3.9 ps in mode func,
the serializer outputs left out. The ECO found 33 setup endpoints under
its 10 ps margin and took 56 cells one Vt faster, after which its own
setup figure was +10.2 ps. Its hold sessions, as sign-off times each mode
and corner, found 4 paths under 6 ps at FF in mode func and 4 in mode
shift, worst -3.5 ps and -5.5 ps, all on ``u_bank_4`` scan inputs. Two launching flip-flops and one
buffer were taken one Vt slower, 4 buffers were changed to delay buffers
and 4 hold buffers were added, which left 8 nets to route.

4 Global-route estimates against extracted timing
=================================================

``make estimate-compare RUN=P11`` timed every endpoint of this build's
global-route database with the stage's own estimate (its SPEF) in the
flow's repair view and in sign-off's view, and the detailed route's
database, which holds the same netlist, with its extracted parasitics in
sign-off's view. The summary of the 200 worst endpoints of each mode,
corner and check is below; the whole table is
runs/P11_estimate_compare.txt.

.. code-block:: text

     mode   corner check   over  mean view   mean rc  largest
     func   SS     setup     40       -0.2       0.6     34.4
     func   SS     hold       0          -       1.4      3.2
     func   FF     setup      0          -      -1.5     -2.7
     func   FF     hold      32       -0.0       1.3    -12.7
     shift  SS     setup    155       -9.3     -14.4    -60.5
     shift  SS     hold     116          -       8.5     24.4
     shift  FF     setup    200          -     -30.9    -43.2
     shift  FF     hold      93        0.1      -5.3    -11.1

The view makes almost none of the difference: in mode func the flow's
two-corner session with the gate pin free reads within 0.8 ps of
sign-off's single-corner session on the same estimate. The parasitics
make it. Shift-mode setup has 4.4 ns of slack or more at every endpoint,
so its differences have no bearing on the repair. The differences that
matter have two causes, read from the worst paths in full.

* Port budgets. The port delays count from the register nearest the mean
  clock arrival, and the estimate puts the clock tree later than the
  extraction does: the reference register of ``ev_record[116]`` arrives
  at 340.0 ps on the estimate and 311.1 ps extracted. The estimate gives
  the clock nets 28% more capacitance than the extraction (1,357 against
  1,062 fF over 153 clock nets); they run on M5 to M7 with a
  double-spacing rule, which the layer values of the platform do not
  know. Input-port paths therefore move by up to about 20 to 30 ps
  against the registers that they reach. This is the difference on the
  AXI inputs in mode shift at SS (``u_axi_slave.w_data[4]``: +26.6 ps
  estimated, +3.2 ps extracted) and on the event inputs in mode func at
  SS (``u_intake.record_q[116]``: -8.5 against -33.4 ps), and it is the
  kind of difference that run P10 found on ``scan_in[9]`` and
  ``rst_core_n`` (run record P10, section 4).
* Short-net loads. Over all nets the estimate gives 19% more wire
  capacitance than the extraction (141,261 against 115,179 fF), but the
  chains of hold buffers on the input ports read 0.3 to 0.9 fF more load
  per stage extracted, about 2 to 3 ps per stage over 13 stages on
  ``u_intake.record_q[116]``.

No change to the estimates was made in this run. Fixing the first cause
needs the clock nets' estimate to follow their rule, or the port budgets
of the repair on the global routes to be set from the extracted latency;
neither was tried (section 8).

5 Incremental route
===================

The first incremental route held every routed net. It routed the 8 nets
in 236 s at a peak of 10.2 GB, kept every held wire, and stopped on two
second-metal shorts between new hold-buffer nets and held nets whose
wires pass over the new buffers (``net13154`` against
``eco_hold_net024123``, ``net15209`` against ``eco_hold_net124124``),
which no access to the buffers' pins could avoid while those wires were
fixed. A second attempt left free every routed net within a micron of
any cell on the nets to route: 433 nets, whose own wiring brought 277
markers into the first pass, and it was stopped in its second pass. The
stage now leaves free only the nets whose wires pass over a new cell (a
cell whose every signal pin is on a net to route).

.. code-block:: text

   eco_route: 8 signal nets to route, 125725 routed nets held
   eco_route: 4 new cells on the nets to route
   eco_route: 32 routed nets over new cells left free: [...]
   eco_route: 0 of 125693 held wires differ from the input
   eco_route: 15 of 32 free nets rerouted, 17 rule check boxes
   eco_route: 0 DRC violations
   eco_route: session route, 473.59 s, 13043836 kB
   eco_route: session check_before, 307.04 s, 14932536 kB
   eco_route: session check_after, 315.80 s, 15053220 kB
   eco_route: 348 markers in the check boxes before the route, 6 new after it
   eco_route: 1097.27 s, 15053220 kB

The router counted 48 markers after its first pass, 42 after the third,
and none after the fourth, the first in which it may move free nets. Of
the 32 free nets it moved 15, two clock leaf nets among the 32. The
fresh rule check found 6 new markers, all corner spacing on M3, which the
stage then listed and left to sign-off, as run record E01 describes.
Sign-off's routing check failed on exactly those six (section 8), so the
stage now fails on every new marker, and the route of nets beside held
wires still has to clear corner spacing. The stage took 18.3 minutes in one attempt, against 3.6 hours in three for
run P10, and peaked at 15.1 GB in its check sessions.

6 Forwarded-clock matching
==========================

The matching step took 703 s. It took three buffers of each group's
forwarded-clock branch from LVT to SLVT and no data bit's cells, since
no flavour step of a bit's port buffer or inverter raised its hold by
more than 0.2 ps without taking its setup below the group's worst. Its
report, as sign-off times each corner, is below for SS.

=====  ===========  ===========  ==========  ==========
Group  Setup before  Hold before  Setup after  Hold after
=====  ===========  ===========  ==========  ==========
0      12.2         -6.3         4.1         3.2
1      12.1         -5.9         4.2         3.5
2      12.7         -6.4         4.5         3.1
3      12.6         -6.3         4.6         3.1
=====  ===========  ===========  ==========  ==========

At FF every group has setup of +4.4 ps or more and hold of +17.8 ps or
more. The window left at SS, setup and hold together, is 7.3 to 7.7 ps
a group, where the aims need 8 ps, so the step leaves setup 0.4 to
0.9 ps short of +5 ps at SS with hold above +3 ps. The window is set by
the output window of 40 ps either side of the forwarded clock, less the
27 ps setup and 8 ps hold uncertainties and the 5% derates on the data
and forwarded-clock branches below their shared lane tap, about 110 and
140 ps long in run P10's worst paths. A larger window needs shorter
unshared branches in the lane group's clock tree, which this run did not
try.

7 Final layout
==============

The flow's final reports now time each mode and corner as sign-off does
(section 2). On this build's final layout they read:

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      +4.1         +3.1
func    FF      +4.4         +6.4
shift   SS      +4,504.9     +4.9
shift   FF      +4,674.5     +6.4
======  ======  ===========  ==========

Setup at SS in mode func is limited by the serializer outputs (section
6). Among registers it is +8.3 ps, on ``u_intake.record_q[74]``, where run
P10 had +0.5 ps on ``g_channel[23].u_channel.queue_due[0]`` to
``pulse_first_period[23]``: the ECO's Vt swaps to a 10 ps margin took
that group of paths off the top. Hold meets +3 ps in both modes and both
corners. The SLVT share of the final logic cells and sign-off's own
checks are given in section 8 as far as they ran.

The clock tree came out later than run P10's. The final report reads
``clk_core`` registers at 265.1 to 369.5 ps at SS, a spread of 104.4 ps,
where run P10's clock report read 257.4 to 326.4 ps and 69.0 ps; the
specification allows 350 ps and 80 ps. The tree stage of this build had
already put the latest group mean at 361.0 ps after its balance stages
(run P10's build: 346.7 ps), and the global route took 20 balance stages
out and left its latest registers at 399.2 ps on the global routes. The
late groups are the ``clk_cfg`` leaves, which take chains of 13 and 14
BUFx2 balance stages to come up to the core's latest group. The tree
stage sizes each chain from the delay of one stage on placement estimates
and adds stages where it falls short, but never takes stages out where a
chain overshoots, and the legalization of 14 stages moves the chain by
more than one stage's delay. Without the mirroring step the cells' pins
lie elsewhere, and the same chains came out later. The stage needs a
pass that takes out the stages that overshoot, after legalization, which
this run did not try.

8 Open and not done
===================

* The second build in ``/var/cache/tgen-second-build`` was identical to
  this run byte for byte through the global route (``5_1_global.odb``),
  the synthesized netlist aside, which holds its source paths. Its
  detailed route was not run, since two detailed routes of 32 GB do not
  fit side by side in 47 GB, so identity through the detailed route is
  not shown yet.
* Setup at SS on the serializer outputs is +4.1 ps, short of the block's
  own aim of +5 ps (section 6). Hold meets +3 ps everywhere.
* The clock tree misses the specification's insertion and spread at SS
  in the flow's final report (section 7).
* No change to the global-route estimates was made (section 4).
* Sign-off's slack and routing checks were run on the final layout,
  ``signoff run signoff/tgen.toml --only slack,routing -j 8``. Routing
  failed on the six corner-spacing markers of section 5:

  .. code-block:: text

     FAIL  routing      4 of 5 items passed, 1640 s
             fail rules/Corner_Spacing/M3: 6 in [...]/routing/violations.txt: _001283_ and net22665
             at 250.191 53.017 um, _022398_ and net14873 at 255.411 51.001 um, _090454_ and
             net22665 at 245.547 62.778 um and 3 more

  Slack passed (36 of 36 items, 1,023 s). Its worst slacks equal the flow's final reports of
  section 7 to 0.1 ps: setup +4.1 ps at SS, +4.9 ps at TT and +4.4 ps at
  FF on ``ser_data[33]``, hold +3.1 ps at SS on ``ser_data[173]`` and
  +6.4 ps at FF in mode func, and +4.9 ps at SS and +6.4 ps at FF in mode
  shift (runs/P11_worst_paths.txt, ``scripts/worst_paths.py``). The views,
  the project's scripts and the other sign-off checks were not run on
  this build, so its clock tree is judged here by the flow's report only.
  The SLVT share of its final logic cells is 7.9% of 124,499
  (``scripts/vt_share.tcl``).
* The build took 3.5 hours of stage time up to the final layout
  (section 3). The views and sign-off with the project's scripts took 83
  minutes more on run P10, so a release build of this flow should fit in
  about five hours; that was not shown.
