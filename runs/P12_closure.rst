..  ---------------------------------------------------------------------------
..  P12_closure.rst : record build of release 1.1 from an empty folder
..  ---------------------------------------------------------------------------

=====================================================================
P12 Record build of release 1.1 from an empty folder
=====================================================================

Run P12 is a build of the whole flow from an empty folder, the build of
release 1.1. A clean clone of main at commit cb5c8cd, with no uncommitted
change, was made in a directory of its own, and its ``build/`` linked to
``/var/cache/tgen-p12-cb5c8cd``, a new and empty folder. The run was

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

started on 2026-12-27 at 20:29 UTC, with its output logged. Nothing that
peaks over 10 GB ran beside its detailed and incremental routes. A first
start at commit 3cb701c, in ``/var/cache/tgen-p12``, was stopped in
synthesis after two minutes, when the port-register figure of section 3
was found wrong; that folder was removed, and the build above started
again from an empty folder of another name.

1 Changes since run T01
=======================

The flow of P12 is that of run T01 (runs/T01_clock_tree.rst) with these
changes, each judged there up to the global route only:

* the tree stage's copies of leaf buffers for registers over 30 um from
  their buffer (run record T01, section 7);
* the clock-net estimates of the global-route stage (run record E03);
* the port-register figure of the stage reports (section 3), which
  changes no database.

2 Checksums of a build
======================

``make stage-md5`` prints the MD5 of every stage database and of every
view file of a build folder (``MD5_BUILD``, by default ``build/``), one
line each in flow order, so that two builds can be compared with
``diff``. A missing file is listed as missing and fails the target. The
synthesized netlist holds the path of each RTL source from the flow's
own folder in its ``src`` attributes (``../../../var/cache/tgen-rel/repo/rtl/tgen.sv``
in run P11), so its MD5 follows the place of the checkout. The list
therefore also gives the MD5 of the netlist with those attribute lines
taken out, which two checkouts of one commit share wherever they lie. The
floorplan reads no attribute into the database.

Run on run P11's folder and on run T01's, which started from P11's placed
database, the two lists are equal through ``3_placed.odb`` and differ
from the tree stage on, and P11's folder, whose views were never built,
fails on its 11 missing view files:

.. code-block:: text

   $ make stage-md5 MD5_BUILD=/var/cache/tgen-rel/build    # run P11
   $ make stage-md5 MD5_BUILD=/var/cache/tgen-dev          # run T01
   $ diff p11.txt t01.txt
   15,40c15,38
   < bed0d8f8758a14384225549fa1b757dc  cts/4_1_tree.odb
   [... P11's 12 other stage files and 11 lines 'missing views/...' ...]
   < stage_md5: 11 of 37 files missing under /var/cache/tgen-rel/build/tgen
   ---
   > 53d5a129a64458abc539ca47e0bf6f77  cts/4_1_tree.odb
   [... T01's 12 other stage files and 11 view files ...]

Lines 1 to 14, from ``synth/1_synth.v`` to ``place/3_placed.odb``, are
equal. ``make stage-md5-selftest``, which CI runs, builds a folder of
small stand-in files, changes one database and the netlist's source path,
and requires the two lists to differ in the lines of those two files
alone, the netlist's line without attributes equal; it then removes one
view and requires the target to fail. With the digest reading no content,
and with the exit on a missing file taken out, the self-test failed.

3 Port-register count
=====================

The stage reports give a line ``port registers N, worst X ps from the
mean``: the registers behind the event link, sync and credit ports, and
the worst distance of their clock arrival from the mean of clk_core,
against the block's aim of 35 ps (Cowfish-TGEN specification, section
5.1). In runs P11 and T01 the tree stage counted 162 and every later stage
32.

The 162 are right: 128 registers behind ``ev_record``, one behind each of
``ev_valid`` and ``sync_in``, and 32 ahead of ``ev_credit``. The search
(``north_port_registers`` in ``flow/corners.tcl``) followed each port
through at most three cells of any kind. The hold repair after the tree
puts five or six delay buffers on each event input path; on T01's
``4_2_repair.odb`` the path of ``ev_record[0]`` runs through
``hold19525``, ``hold16791``, ``hold19526``, the port buffer
``input419`` and two more hold buffers before its register. From that
stage on the search found none of the 130 input registers and kept the
32 credit registers, whose path is a port buffer and an inverter. The
search now passes any number of buffers, inverters and delay cells and
counts at most three cells of logic. On T01's ``4_1_tree``,
``4_2_repair``, ``5_1_global`` and ``6_final`` databases it finds 162
registers each, and on ``6_final.odb`` the same 162 that the old search
found on ``4_1_tree.odb``.

The wrong count fed only that line. No port budget uses it: the port
delays of the constraints count from the register nearest the mean
arrival of all registers, which sign-off's constraint library picks
(``at_mean_arrival``), and sign-off's own check of port registers against
the mean reads its own paths. No README figure came from it. Runs P03 and
P04 gave the figure in their records, from the 32 registers; P03's record
says that its figure is incomplete, and P04's does not.

The fix changes ``flow/corners.tcl``, an input of every stage from the
tree on, so it was made in a commit of its own (cb5c8cd) before P12
reached the tree stage, and P12 builds every stage with it. The release
run, on a commit that changes no stage input after cb5c8cd, then redoes
no stage.

4 Synthesis to placement
========================

Synthesis, floorplan and placement gave run P11's databases: the MD5 list
of section 2 is equal to P11's from ``2_1_outline.odb`` through
``3_placed.odb``, and so is the netlist's line without its ``src``
attributes, though P11 was built from a checkout in
``/var/cache/tgen-rel/repo`` and P12 from one elsewhere. Only the
netlist's own line differs, by its source paths. The placement reports
read setup -59.8 ps and hold -9.0 ps in mode func, as in P11.

5 Clock tree
============

The tree stage copied 27 leaf buffers for far registers, among them the
8 registers of ``clknet_leaf_16_g_channel[8].u_channel.gated_clk`` that
broke the clock slew in run T01, and split one shared leaf. Its lines
are below.

.. code-block:: text

   cts: 8 of the registers of clknet_leaf_16_g_channel\[8\].u_channel.gated_clk over 30 um from its buffer on a copy of it
   cts: 27 leaf buffers copied for far registers
   cts: 1 registers of clknet_2_2_0_clock_tap_net_1_regs on a leaf buffer of their own, beside 9 buffers
   cts: before balance, clk_core 128 groups, means 199.7 to 305.4 ps
   cts: before balance, clk_cfg   16 groups, means 86.7 to 89.2 ps
   cts: before balance, memory    12 groups, means 208.8 to 263.5 ps
   cts: clk_cfg root delayed 210.6 ps by 12 stages, for 210.8 ps
   cts: round 1, 199 stages added, 0 taken out
   cts: round 2, 37 stages added, 0 taken out
   cts: round 3, 3 stages added, 0 taken out
   cts: round 4, 0 stages added, 0 taken out
   cts: after balance, clk_core 128 groups, means 283.8 to 314.4 ps
   cts: after balance, clk_cfg   16 groups, means 304.5 to 307.0 ps
   cts: after balance, memory    12 groups, means 276.8 to 283.0 ps
   cts: slow clk_core registers 18830, latency 281.8 to 315.4 ps, skew 33.7 ps, mean 298.7 ps
   cts: slow port registers 162, worst -8.2 ps from the mean
   cts: fast clk_core registers 18830, latency 179.4 to 212.9 ps, skew 33.5 ps, mean 196.5 ps
   cts: fast port registers 162, worst -6.7 ps from the mean

The copies add 10 register groups to T01's 118. Eight groups ended 0.2
to 4.4 ps over the window's ceiling of 310 ps with no stage left to take
out, and ``lane_tap_0`` stayed at 283.8 ps, under it, as in T01. These
are the figures of the trial on P11's placement in run record T01,
section 7, to the tenth of a ps. The repair after the tree left setup at
+6.0 ps at SS and hold at +9.3 ps at FF on placement estimates, and the
shift-mode hold repair hold at +15.2 ps (SS) and +10.9 ps (FF).

6 Global route
==============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS unless stated, stage estimates)
     - T01
     - P12
   * - clk_core registers at SS
     - 294.3 to 341.1 ps, skew 46.8 ps
     - 269.2 to 313.7 ps, skew 44.6 ps
   * - clk_core registers at FF
     - 189.1 to 248.6 ps, skew 59.5 ps
     - 175.9 to 221.3 ps, skew 45.4 ps
   * - Port registers from the mean, SS and FF
     - not counted (32 of 162 registers)
     - 27.6 ps and 20.5 ps over 162 registers
   * - Setup WNS and TNS at SS, func
     - -3.4 ps, -3.5 ps
     - -11.0 ps, -26.9 ps
   * - Hold WNS at FF, func
     - +9.3 ps
     - +10.0 ps
   * - Overflow
     - 0 (22.69% of tracks)
     - 0 (22.72% of tracks)
   * - Stage time
     - 541 s
     - 586 s

T01's tree was estimated without the clock-net values of run record E03,
which read the tree about 25 ps earlier; the same tree with them is the
trial of record T01, section 7, whose figures P12 repeats. The setup miss
of -11.0 ps at SS is on the estimates. Between the global route and the
final reports, setup among registers at SS went from -45.6 to +8.3 ps in
run P11 and from -3.4 to +19.6 ps in run T01, so the detailed route went
on from it (section 7).

7 Detailed route to the final layout
====================================

The detailed route ended with 0 violations in 2,750 s at a peak of
30.9 GB (T01: 2,895 s, 30.8 GB). The ECO's setup repair found 4 endpoints under its 10 ps margin, on
``u_cfg_bridge.response_data``, and took 4 cells one Vt faster, which
left +11.7 ps. Its hold sessions found 13 paths under 6 ps at FF in each
mode, worst +0.75 ps, on scan inputs and one data input of channels 9, 20
and 23; it added
13 hold buffers and changed 2 buffers to delay buffers, which left none.

The incremental route then routed the 26 nets that the ECO touched, with
124,197 routed nets held:

.. code-block:: text

   eco_route: 26 signal nets to route, 124280 routed nets held
   eco_route: 13 new cells on the nets to route
   eco_route: 83 routed nets left free: [...]
   eco_route: 0 of 124197 held wires differ from the input
   eco_route: 22 of 83 free nets rerouted, 27 rule check boxes
   eco_route: 0 DRC violations
   eco_route: round 0, 806 markers in the check boxes before the route, 0 new after it
   eco_route: 0 nets freed for markers in 0 repair rounds
   eco_route: 1221.28 s, 20005056 kB

It left no new marker and freed no net. It took 20.4 minutes against
T01's 6.9, since 83 routed nets pass over the new cells (T01: 32) and its
two rule-check sessions took 6 minutes each. The forwarded-clock matching
took 12 Vt swaps in its first round and none in its second, and predicted
0.1 to 0.3 ps over the aims at SS and 4.4 to 4.8 ps at FF, with no miss
of the window or the transition limit.

8 Final reports
===============

The flow's final reports, one mode and corner a session as sign-off
times them, read as below (ps; T01 from its record, section 6).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - T01
     - P12
   * - Setup at SS, func, worst (``ser_data``)
     - +3.7
     - +4.2 (``ser_data[40]`` in group 0)
   * - Setup at SS, func, among registers and port budgets
     - +19.6
     - +11.7 (``u_cfg_bridge.response_data[25]``)
   * - Hold at SS and FF, func
     - +3.3, +7.0
     - +3.1, +6.4
   * - Hold at SS and FF, shift
     - +17.9, +7.0
     - +18.3, +6.4
   * - clk_core registers at SS
     - 264.7 to 317.7, skew 53.0
     - 265.7 to 317.9, skew 52.2
   * - clk_core registers at FF
     - 174.3 to 216.8, skew 42.5
     - 174.4 to 217.3, skew 42.9
   * - Port registers from the mean, SS and FF
     - not counted (32 of 162 registers)
     - 34.3 and 25.1 over 162 registers
   * - Lane groups, spread of the 64 registers at SS
     - 
     - 1.7 to 2.2

The crossings between the ``clk_cfg`` tree and the other registers read
as below (setup, hold, in ps).

=====  ======  ========================  ========================
Mode   Corner  clk_cfg to clk_core       clk_core to clk_cfg
=====  ======  ========================  ========================
func   SS      +76.7, +82.6              +232.5, +25.2
func   FF      +354.4, +8.8              +301.3, +24.0
shift  SS      +9705.6, +108.3           +9781.5, +38.3
shift  FF      +9859.9, +19.8            +9843.6, +38.9
=====  ======  ========================  ========================

The port registers lie within 34.3 ps of the mean at SS, inside the
block's aim of 35 ps and sign-off's 44.4 ps; sign-off's own port check
reads the same 34.3 ps, at ``u_intake.record_q[102]``, over its 485 port
registers (section 9).

9 Sign-off
==========

``make signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` built
the views (12.9 minutes over their five steps) and ran the sign-off command and the project's
scripts side by side, the command in 28.0 minutes at a peak of 11.7 GB.
Its verdict and the failed or open items are below; every line of the
run is in runs/P12_signoff_summary.txt.

.. code-block:: text

   OPEN  rebuilt      1 of 7 items passed, 1 s
           fail views/tgen_fast.lib: 1719 entries differ from build/tgen/views/tgen_fast.lib [...]
           [... the two early models, the slow model and both constraint views ...]
   FAIL  clocks       13 of 15 items passed, 1363 s
           fail pending/slew/func/TT: nothing fails under the pending row tgen:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row tgen:clocks:slew/shift/TT: remove the row
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tgen (not signed off): 27 passed; failed: clocks; open: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared release 1.0's committed views with this build's, as
it must fail on any other build, under its pending row. ``clocks``
failed only because its two pending rows no longer excused anything: the
clock slew at TT is 46.0 ps at ``u_cfg_bridge.late_clear[7]`` with 0 of
19,028 clock pins over 60 ps, where run T01 had 72.8 ps on channel 8's
leaf 16. The copied leaf buffers therefore cleared that miss. Every other
check passed with all its items. Its figures:

* slack: setup +4.2 ps at SS, +5.0 ps at TT, +4.4 ps at FF on
  ``ser_data[192]`` (``output_setup``), +11.7 ps at SS among registers;
  hold +3.1 ps at SS on ``ser_data[245]`` (``output_hold``), +22.7 ps
  among registers at SS, +6.4 ps at FF, and +18.3, +14.6 and +6.4 ps in
  mode shift at SS, TT and FF;
* port skew of clk_core 34.3 ps at SS against 44.4 ps, clk_cfg 2.1 ps;
* 123,406 placed cells, 18,055 um2 of standard cells, utilization 57.7%,
  775,357 um of wire and 1,311,530 vias, 0 routing violations and 0 DRC
  markers in the deck's 96 windows, die 470.502 x 97.2 um;
* power 93.28 mW at TT on the workload (memories 66.84 mW, an estimate;
  clock network 10.00 mW; leakage 1.82 mW); static IR drop 1.28%
  (8.96 mV) on VDD and 1.42% (9.95 mV) on VSS;
* mutants 96.7% over all modules and 95.0% in control logic, survivors
  ``tgen_desc_bank.sv:94`` and ``:102``; lines and branches 100%.

The project's scripts (runs/P12_scripts_summary.txt) passed but one: the
skew and clock reports with their self-tests, the SLVT share (8.0% of
123,072 logic cells), the four-state check and its self-test, the scan
shift of all 16 chains in 1,446 shifts with its self-test, and the
pictures' self-test passed. The Liberty comparison failed at SS on
``axi_rdata[0]``, whose model came 1.1 ps later than flat timing against a
tolerance of 1.0 ps (run P10: 1.0 ps, within it). The views script read
the pin capacitances of the model line by line, and a bus group's own
``capacitance : 0.0000`` line, which stands ahead of its pins, was taken
for the pin before it. So ``axi_rdata[0]``, the last pin before the
``axi_rresp`` bus, was measured at each index load less 0 instead of
less its 0.6779 fF, which at its slope of 1.68 ps/fF is the 1.1 ps.
``axi_bresp[0]`` and ``scan_out[0]`` were measured the same way. A session
like the views' read ``axi_rdata[0]`` at 443.19 and 448.12 ps with the
loads that the first two index points stand for, against the model's
444.36 and 449.20 ps. The script now reads each pin's capacitance within
its own group (commit 6ee396b). The views were built again in P12's
folder at that commit, which redid only the view steps; 8 table lines of
each model changed, the abstract and the constraint views did not, and
``make liberty-compare liberty-compare-selftest`` then passed at both
corners with no figure beyond 1 ps and the self-test catching both
faults. The views committed with release 1.1 are those.

10 Clock report
===============

``make clock-report`` on P12's final layout (runs/P12_clock_report.txt),
against the specification's 350 ps and 80 ps and the block's aim of
335 ps and 72 ps:

.. code-block:: text

   Sinks                      Count      Min     Mean      Max     Skew
   clk_core flops, late       18830    275.1    294.2    327.4     52.3
   clk_core flops, early      18830    255.0    271.9    307.5     52.5
   clk_core memories, late       12    270.6    279.1    288.5     17.8
   clk_cfg flops, late          198    307.6    309.9    312.2      4.6
   Earliest flop  u_lane_out_0.ser_data[13]$_SDFF_PN0_/CLK
   Latest flop    g_channel[23].u_channel.buffer_entry[0][62]$_DFFE_PP_/CLK
   PASS slow clk_core insertion: 327.4 ps at g_channel[23].u_channel.buffer_entry[0][62]$_DFFE_PP_/CLK, limit 350 ps
   PASS slow clk_core skew: 52.5 ps over 18830 flops, limit 80 ps

At FF the latest flop is at 225.6 ps (``g_channel[0].u_channel.level``)
and the skew is 45.8 ps; the earliest is
``g_channel[14].u_channel.head_width[6]``. Both corners meet the
specification and the block's aims (T01: 327.2 ps and 53.3 ps at SS). The
skew report (runs/P12_skew_report.txt) puts the data bits of each lane
group 8.5 to 11.7 ps ahead of their forwarded clock at SS and 1.0 to
4.8 ps at FF, the forwarded clocks within 18.4 ps at SS, and every
transition at 14.3 ps or less.

11 Estimates against the extraction
===================================

``make estimate-compare RUN=P12`` compared the global-route estimates
with the extraction of the detailed route on P12's databases
(runs/P12_estimate_compare.txt). Among the 200 worst endpoints of each
mode, corner and check, 474 differ by more than 5 ps, against 636 on
P11's databases before the clock-net values of run record E03. In mode
func, 5 setup endpoints at SS differ by more than 5 ps (P11: 40) and 30
hold endpoints at FF (P11: 32); the rest are in mode shift, whose setup
has over 4.4 ns of slack.

.. code-block:: text

     mode   corner check   over  mean view   mean rc  largest
     func   SS     setup      5        0.0       1.0     46.6
     func   SS     hold       0          -      -0.5     -2.2
     func   FF     setup      0          -       0.3      1.7
     func   FF     hold      30       -0.0       2.8     11.7
     shift  SS     setup    200      -21.7     -26.7    -71.3
     shift  SS     hold      31          -       1.4     11.0
     shift  FF     setup    175          -     -24.7    -39.8
     shift  FF     hold      33        0.0       2.8     13.1

The largest func setup difference, 46.6 ps, and the classes of the
others were not traced in this record.

12 Stages and checksums
=======================

``make stage-times`` on P12's folder:

==========================  =======  ========
Stage                       Minutes  Peak GB
==========================  =======  ========
Synthesis                       3.0       1.0
Floorplan                       0.5       0.7
Placement                       6.5       2.0
Clock tree                     31.0       3.3
Global route                    9.8       3.6
Detailed route                 45.8      30.9
ECO                             4.9       4.7
Incremental route              20.4      20.0
Matching                        6.9       2.2
Final layout and reports        5.9       3.2
Views                          12.9       3.8
==========================  =======  ========

The stages up to the final layout took 134.7 minutes one after another,
and the views another 12.9. The sign-off command took 28.0 minutes and
the project's scripts 23.1 beside it; ``make stage-times`` adds the two
(51.1 minutes). The views' 12.9 minutes are the sum of their five steps;
their second build, at commit 6ee396b, took 7.5 minutes at ``make -j3``.

``make stage-md5`` on P12's folder after the views were rebuilt gives
runs/P12_md5.txt, the list that a second build of the release commit is
to be compared with. Its detailed route is ``c3716855e92f``, its final
database ``eb093bc061a1`` and its GDS ``81497564cf93``.

12.1 The incremental route at 6 and 10 threads
----------------------------------------------

After the record run, ``make pin-map RUN=P12`` was run in P12's checkout
without ``THREADS=10``. Its prerequisite, the final database, reaches the
incremental route through the stamps, and that stage's stamp holds its
thread count, so make ran the incremental route again at 6 threads, from
about 23:48 to 00:14 UTC. Its database was byte-identical to the one at
10 threads: its SHA-256 (``2b599a055bed...``) equals the one that the
matching stage's stamp had taken at 22:31, so no later stage was redone.
The first start of the release run, at 00:18, then found the stamp at 6
threads, began the stage again at 10 and was stopped within a minute,
its stamp rewritten and the database untouched. The stage was then run
once more at 10 threads in P12's checkout at commit 6ee396b (00:20 to
00:41, 1,245 s, 20.0 GB) and gave the same database a third time, with
the same lines as in section 7. The incremental route of P12 thus gives
one database at 6 and at 10 threads. The MD5 list above was taken after
the 6-thread run and holds that same database.

13 Open and not done
====================

* No second build of the release commit from another clean checkout in
  another empty folder had been made when this record was written, so
  identity from the tree on was shown only by run T01's detailed route
  (run record T01, section 8). Run P13 has since been that build, and
  equals P12's list of section 12 but for the SPEF's and GDS's time
  stamps and the netlist's source paths (run record P13, section 2).
* The incremental route took three times as long as in T01 (section 7);
  its rule-check sessions take 12 of its 20 minutes.
* The estimate comparison's largest func setup difference was not traced
  (section 11).
* The views' constraint files were not timed alone against sign-off's
  slack (``make views-alone``), as no record since run P05 has done.
* The pictures are runs/P12_final.png (layout by unit),
  runs/P12_clock.png (clock tree, routed wires) and
  runs/P12_congestion.png (global-route congestion).
