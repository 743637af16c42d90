..  ---------------------------------------------------------------------------
..  P10_closure.rst : hold as sign-off times it, hold buffers in the ECO
..  ---------------------------------------------------------------------------

=====================================================================
P10 Hold as sign-off times it, with hold buffers in the ECO
=====================================================================

Run P10 is the clean clone of commit 8d72464 described in
runs/P09_closure.rst, section 7, built in a folder of its own. Its stages
up to the detailed route were made there from that clean checkout; their
inputs are unchanged since. The stages from the ECO on were redone at
commit 5230eab by ``make -j3 signoff THREADS=10 SIGNOFF_CORES=8``, whose
ECO differs from P09's (section 2), up to the final layout, where the
chain was stopped; sign-off's routing and slack checks then passed on
it (section 5).

1 Cause
=======

On this build, with the ECO of commit b22f8a7, sign-off's slack failed by
hold at FF (runs/P09_closure.rst, section 7):

* ``scan_in[9]`` to ``u_bank_4.read_data[14]`` SI: -5.7 ps in mode func,
  -6.8 ps in mode shift. The path is four BUFx2 hold buffers, all RVT,
  and the endpoint register's clock arrives 55.6 ps after the register
  that the port delay counts from.
* ``rst_core_n`` to ``u_timebase.reload_flag`` D: -2.4 ps in mode func,
  -3.5 ps in mode shift.

The ECO's functional hold was judged in one session with both corners
loaded and ``test_mode`` free. A probe of the four BUFx2 on the
``scan_in[9]`` path showed every output via on BUFx2's output stub at
0.162 to 0.180 um, where HB2xp67 has no output metal, so no buffer could
become a delay buffer with its wires kept; and no other cell of the same
size slows a buffer.

2 Changes
=========

Commit b608363:

* The ECO judges hold as sign-off does: the database as the repair has
  left it is written to the stage folder and timed in four sessions side
  by side, one for each mode and corner, each with the mode's
  constraints as they are, the extracted parasitics and copies of the
  kit's sequential libraries without the clock-gate condition. Each path
  under 3 ps takes the Vt swaps and a delay buffer, as before, and the
  sessions run again after each round of changes, at most four rounds.
  The ``ser_data`` outputs stay with the matching step that follows.
* A path that no swap can slow any more gets a hold buffer (BUFx2, RVT)
  in front of the input pin along it nearest the endpoint that keeps
  100 ps of setup. The detailed placer places it with every other cell
  locked, and the nets that it cuts lose their wires.
* The incremental route (``eco_route.tcl``) now runs in every build; a
  round without new cells passes the database on. It runs with the
  stage's thread count in place of four threads.
* ``make signoff`` passes ``SIGNOFF_FLAGS`` to the sign-off command, so
  that the run that signs off can also write the record.

3 Stages
========

The ECO and its incremental route ran beside the continuous-integration
run of commit 5230eab and the trial of section 4 on the same machine.

ECO (663 s, 4.7 GB). The first round of sessions read, under 3 ps:

=====  ======  =======================  =====================================
Mode   Corner  Paths under 3 ps         Worst
=====  ======  =======================  =====================================
func   SS      256, all ``ser_data``    -6.8 ps, left to the matching step
func   FF      2                        -5.7 ps, ``scan_in[9]`` to
                                        ``u_bank_4.read_data[14]`` SI
shift  SS      0
shift  FF      5                        -6.8 ps, ``scan_in[9]``, the same
=====  ======  =======================  =====================================

The figures at FF equal sign-off's on the earlier ECO of this build;
the ECO's two-corner session had not shown the functional ones. The
round took 3 buffers one Vt slower, changed 2 to delay buffers, and put a hold buffer in front of
``u_bank_4.read_data[14]`` SI and one in front of ``_215520_`` B, the pin
nearest ``u_timebase.reload_flag`` D on the ``rst_core_n`` path that keeps
100 ps of setup. The second round's sessions read no path under
3 ps but the ``ser_data`` outputs. 25 buffers were passed over for a
delay buffer since their wires did not fit. The new cells were placed
with every other cell locked, and 4 nets were left to route.

Incremental route (13,021 s in all, peak 33.5 GB). Each attempt runs in
a session of its own; the router's first passes cover the whole block
even for a few new nets.

* Attempt 1 stopped after 1,957 s with DRT-1231 on
  ``g_channel[21].u_channel.pulse_record`` SE, a pin about 39 um from the
  nearer hold buffer, on a net that the round had not touched.
* Attempt 2, with that net's wires destroyed as well, stopped after
  4,520 s, in its third pass, with DRT-1231 on
  ``g_channel[20].u_channel.buffer_entry[0][3]`` SE, also untouched.
* Attempt 3, with both nets' wires destroyed, routed 6 nets in 6,543 s:
  pin access 8 minutes, then passes of 30.6, 31.1, 10.1, 14.5, 2.1, 1.4
  and 9.3 minutes. The router's own check counted 1,193 markers after
  the first pass and 1,154 after the second and third, nearly all of
  them first- and second-metal spacing (857 and 296 after attempt 2's
  second pass); the fourth pass left 12, and the seventh none.
  Antenna check: 0 violations.

The stage's own log and the log of attempt 1 were overwritten afterwards,
when a report target started with another thread count asked for the
stage again and was stopped within a minute; the database and the logs of
attempts 2 and 3 are as the stage left them, and the figures above were
read before.

4 Hold on the global routes
===========================

To see whether the global-route stage could leave these paths enough
hold, so that the ECO would need no new cells, that stage was run again
on P10's tree database in a trial folder with two changes of its own: the
sequential libraries without the clock-gate condition, and ``test_mode``
held at 0 as the functional constraints say, as sign-off times them. The
trial's trims of clock-balance stages were P10's own, within 0.2 ps, and
its hold rounds ended at +10.0 ps at FF (P10's: +9.8 ps). Both paths read
well above the margin on the global routes:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path, hold at FF
     - Global routes, before repair
     - Global routes, end of stage
     - Sign-off, first ECO
   * - ``scan_in[9]`` to ``u_bank_4.read_data[14]`` SI
     - +20.5 ps
     - +22.0 ps
     - -5.7 ps (func)
   * - ``rst_core_n`` to ``u_timebase.reload_flag`` D
     - not reported
     - +26.0 ps
     - -2.4 ps (func)

So the view of the mode pins and clock gates does not explain the
misses: on these paths hold reads 27.7 and 28.4 ps less on the extracted
routed design than on the global-route estimates, and a hold margin on
the global routes would have to cover that on every such path. Which
part of the paths, clock or data, takes the difference was not measured:
a session that was to report both paths in full on the global routes had
given no output after 50 minutes and was stopped. The trial was not carried
on to the detailed route, and the flow's global-route stage is unchanged.

5 Sign-off checks of P10
========================

The make chain was stopped once the final layout was streamed (final
stage 132 s, 3.1 GB; GDS 191 MB), and ``signoff run signoff/tgen.toml
--only routing,slack -j 12`` ran on this run's final database alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1701 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  routing      5 of 5 items passed, 1899 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=7.7843e+05 period_ns=0.8889 setup_slack_ns=0.000527 hold_slack_ns=0.002481
   SIGNOFF PARTIAL tgen (not signed off): 2 passed; not run: lock, design, bench, [...], rebuilt, levels, goals, faults, record

Routing passes: the incremental route's 6 nets and the router's repairs
around them left no marker of the kit's rules (runs/P10_signoff_summary.txt).
Slack passes in every mode and corner. Worst setup is +0.5 ps at SS in
mode func (``g_channel[23].u_channel.queue_due[0]`` to
``pulse_first_period[23]``, the same as on this build's first ECO), +4.3 ps
at FF and +4.8 ps at TT. Worst hold is +3.1 ps at SS (``ser_data[173]`` against its
forwarded clock) and +4.7 ps at FF (``ev_record[8]``) in mode func, and
+2.5 ps at SS (``axi_wdata[7]``) and +3.4 ps at FF (``ev_record[8]``) in
mode shift; ``scan_in[9]`` is no longer among the worst paths.
The matching step kept each lane group's predicted margins at 3.1 to
3.8 ps (SS) and 4.3 to 4.6 ps (FF) with 12 swaps, as in P09.

6 Views and reports
===================

After those checks, ``make -j3 views THREADS=10`` built this run's views
(constraints 432 s; timing 607 s at SS and 584 s at FF, 1,388
clock-to-output tables measured at 7 loads each), and ``make
views-commit`` copied them into views/: the LEF is unchanged, and the
Liberty models and constraint views differ from P09's, this being another
build. ``make skew-report clock-report THREADS=10`` passed at SS and FF
(runs/P10_skew_report.txt, runs/P10_clock_report.txt): data bits of each
lane group at -11.7 to -8.1 ps from their forwarded clock at SS,
forwarded clocks within 18.4 ps, transitions up to 14.3 ps; clk_core
insertion up to 326.4 ps (SS) and 222.0 ps (FF), skew 69.0 ps (SS) and
54.9 ps (FF).

7 Full sign-off and record
==========================

At commit 5766a9e, a checkout of that commit in the same folder ran
``make -j3 signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``
(03:16 to 04:12 UTC on 2026-12-27). No stage was redone but the flow's
final reports, which had been stopped before; every other stage's inputs
had the same content. Sign-off ran beside the project's scripts:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  bench        17 of 17 items passed, 194 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  crossings    2 of 2 items passed, 321 s
   PASS  mutants      2 of 2 items passed, 623 s
   PASS  lvs          7 of 7 items passed, 762 s
   PASS  macros       11 of 11 items passed, 952 s
   PASS  gatesim      24 of 24 items passed, 1348 s
   PASS  rtl          6 of 6 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 1614 s
   PASS  placement    4 of 4 items passed, 1888 s
   PASS  parasitics   3 of 3 items passed, 1916 s
   PASS  electrical   13 of 13 items passed, 1916 s
   PASS  slack        36 of 36 items passed, 1921 s
   PASS  corners      11 of 11 items passed, 1921 s
   PASS  power        4 of 4 items passed, 2105 s
   PASS  exceptions   3 of 3 items passed, 2844 s
   PASS  constrained  19 of 19 items passed, 2845 s
   PASS  clocks       13 of 13 items passed, 2845 s
   PASS  sdc          22 of 22 items passed, 2846 s
   PASS  ir           2 of 2 items passed, 3021 s
   PASS  routing      5 of 5 items passed, 3172 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tgen:record: remove the row
   SIGNOFF FAIL tgen (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

Every check passed but the record, which failed only because its pending
row had nothing left to excuse: the run wrote runs/signoff.csv (17
figures), which is committed, and the row is removed. The lock check had
nothing to compare in this folder, which has no locked limits beside it;
CI and the release run compare them. Figures: setup +0.5 ps and hold
+2.5 ps (worst of every mode and corner), cell area 18,110 um2, 124,166
placed cells, utilization 57.8%, wire 778,433 um, power 93.34 mW at TT on
the sustained workload (memories 66.84 mW by their stated powers), static
IR drop 1.28% on VDD and 1.47% (10.3 mV) on VSS, 0 DRC and 0 routing
markers, and the committed views equal those rebuilt (LEF and SDC
identical, 0 Liberty entries differ). The whole log's result lines are in
runs/P10_signoff_summary.txt and the worst paths of each timing report in
runs/P10_worst_paths.txt (``scripts/worst_paths.py``).

The project's scripts all passed (runs/P10_scripts_summary.txt): the
skew and clock reports with their self-tests, as in section 6; the SLVT
share, 7.4% of 738,410 instances; the four-state check, 846 samples with
no unknown, and its self-test; the scan shift simulation of all 16 chains
of the final netlist in 1,446 shifts, with its self-test's broken chain 5
failing alone; the Liberty comparison, 3,280 paths at each corner with
none missing and none beyond 1 ps, and its self-test; and the pictures'
self-test. The pictures of this build are runs/P10_placed.png,
P10_clock.png, P10_congestion.png, P10_final.png and P10_lane.png.

Sign-off's mutant check drew a survivor that earlier draws did not have,
``tgen_desc_bank.sv:41`` (``cfg_wait[0]`` stuck at 0 in the grant's
compare with 4). ``make mutant-equiv`` now proves it equivalent at every
output of the bank (Cowfish-TGEN test plan, section 7).

8 Not done
==========

* No stage of this build was run twice at the pinned thread count, so
  whether the incremental route repeats exactly was not shown here.
* The release run (``--release`` on a checkout of the release commit) is
  recorded on its own in the release record.
