..  ---------------------------------------------------------------------------
..  P07_closure.rst : lane-cell, rail-cut and clock-trim closure run
..  ---------------------------------------------------------------------------

=======================================================
P07 Lane cells, rail cuts and clock trim, to sign-off
=======================================================

This run rebuilt ``tgen`` from the floorplan on with the changes that the
misses of run P06 called for: the cells below each lane tap taken to the
fastest SLVT cells that fit, the forwarded-clock matching aimed at the
middle of the earliest and latest data, one V1 cut every 0.54 um on the
rails, clock leaf clusters of at most 40 um, wider slew and hold margins
on the global routes, balance stages trimmed on the global routes, and the
wide clock nets at twice the spacing and the layer's own width. It ran in
the working build with ``make`` at ``THREADS=8`` for every stage but
detailed routing (``THREADS=10``), from commit bed9ba4. Synthesis was that
of P06, since its inputs had not changed.

1 Output window trials
======================

Run P06 missed ``ser_data`` output hold by 19.3 to 22.0 ps at SS, with the
window 12.1 to 15.0 ps too narrow (setup plus hold slack of each group's
worst bits). Before this run the candidate cells were tried on P06's
routed and extracted database: the cells below the lane taps were swapped
in place, one set at a time, every wire was kept, and each corner was
timed in a session of its own with the SPEF of that database, the
forwarded-clock chains of P06 unchanged. The figures are the sum of the
worst setup and the worst hold slack of each group's 64 pins (ps), the
width of the window that is left after OCV, uncertainty and the spread of
the bits; the matching delay only moves the data within it.

=====  =========================================================  ================  ===============
Trial  Cells below the lane tap                                   SS, groups 0-3    FF, groups 0-3
=====  =========================================================  ================  ===============
base   P06: LVT ``SDFHx1``, RVT ``INVx1``, LVT ``BUFx4`` port     -12.1 to -15.0    12.6 to 14.6
       buffers, RVT gate, LVT half and rib buffers
a      port buffers and gates SLVT                                -8.6 to -11.6     13.6 to 15.6
b      a, and half and rib buffers SLVT                           -6.7 to -9.8      not timed
d      SLVT ``SDFHx4`` registers, ``INVx1`` and ``BUFx6f`` port   -0.1 to +1.9      17.3 to 19.3
       buffers, SLVT gate, ``BUFx8`` halves, ``BUFx6f`` ribs
=====  =========================================================  ================  ===============

Trial d gave 13 to 15 ps more window at SS. Each bit on its own then had
2.6 to 3.0 ps of window at SS; the rest is the spread of the group's bits.
A shorter matching chain adds to that, since OCV takes a tenth of the
forwarded clock's latency as well: trial d kept P06's ten stages, about
54 ps more than its faster data path needs. The ``SDFHx4`` (1.674 um) is
wider than the pins' pitch (1.488 um), so the registers of even and odd
pins now take the second and third rows in turn.

The drivers of P06's twelve slew misses (an ``INVx8`` of 49 loads over
43 by 33 um) were tried one Vt faster on the same database: the slew stayed
at 342 ps at FF, since the wire sets it. The repair on global routes
therefore takes a 35% slew margin in place of 20%, and the ECO's swap for
slew stays as a last step for drivers that a swap can help. P06's fifteen
clock pins over 60 ps at TT all hung on one clock leaf
(``clknet_4_5_0_clock_tap_net_3_regs``, 62 to 67 ps at SS), so clusters are
now at most 40 um across.

2 Stages
========

The stage times and results are listed below. The first global route of
this run put the latest registers at 354.5 ps at SS: the balance stages
that the tree stage sets on placement estimates had delayed some channel
gates, leaves and ``clk_cfg`` groups past the groups without stages. The
global-route stage now takes stages out of every group whose latest
register lies over 338 ps there (14 stages of ``BUFx2``), and the figures
below are those of the stage with that step. Two earlier tries of the step
stopped on the parasitics state (EST-0104) after odb edits; the resizer's
``remove_buffers`` takes them out cleanly.

================  =========  =======  ===================================================
Stage             Time (s)   Memory   Result
================  =========  =======  ===================================================
power grid        9          0.6 GB   243,894 V1 cuts on the rails (P06: 3.65 million)
global placement  206        2.0 GB   776 lane output cells fixed, at most 0.85 um off
scan stitch       49         1.0 GB   168 scan hops from lane registers buffered
clock tree        715        2.9 GB   SS 265.8 to 327.1 ps, skew 61.3 ps (estimates)
repair            347        2.7 GB   SS setup +5.1 ps, FF hold +8.5 ps, 6 matching stages
shift repair      118        2.5 GB   shift hold +15.0 (SS), +10.9 (FF)
global route      1,032      3.7 GB   no overflow, 22.48%; SS 290.5 to 345.2 ps, skew
                                      54.7 ps; setup -14.0 ps (SS), hold -7.0 ps (FF)
detailed route    4,290      31.8 GB  0 violations after 8 passes
ECO               185        4.6 GB   no setup miss, 6 flip-flops one Vt slower, no slew
                                      pin over 310 ps
matching          449        2.1 GB   12 stages taken to SLVT
================  =========  =======  ===================================================

3 Detailed route
================

The router left no violation: 35,920 after the first pass, 4,121 after the
second, 47 after the fourth and none after the eighth. Its memory peaked
at 31.8 GB, against 44.3 GB in run P06 with a V1 cut every 36 nm on the
rails; the stage now checks for 40 GB of memory and swap before it starts.
The wide clock nets at twice the spacing and the layer's own width gave no
Rect Only or width marker, and sign-off's routing and deck checks pass.

4 Timing
========

The matching step took three of each chain's six ``BUFx2`` stages to SLVT,
which left every group in the window with 3.2 to 4.3 ps to spare at SS and
4.3 to 18.2 ps at FF (runs/P07_fwd_match.txt). The extracted final reports,
one corner a session, and sign-off's slack give the figures below (ps).

=================================  ================  ================  ================
Figure (sign-off, mode func)       SS                TT                FF
=================================  ================  ================  ================
Setup WNS, ``ser_data`` included   +3.9              +4.8              +4.3
Hold WNS, ``ser_data`` included    +3.2              +4.7              -9.2
Hold WNS, mode shift               +3.1              +2.4              -11.5
clk_core flip-flops, clock report  263.2 to 329.4    not reported      177.5 to 225.0
clk_core memories, clock report    272.6 to 283.3    not reported      181.0 to 193.8
clk_core skew, clock report        66.2              not reported      47.5
Data to forwarded clock (nominal)  -11.6 to -8.1     not reported      -4.7 to -0.9
=================================  ================  ================  ================

The only misses are two scan-input endpoints at FF in mode func and four
in mode shift, worst ``scan_in[9]`` to ``u_bank_4.read_data[14]`` SI at
-9.2 ps and -11.5 ps (runs/P07_worst_paths.txt). The path is four RVT
``BUFx2`` hold buffers from the port, which the repair on global routes
had set to +10.0 ps at FF; the legalization and rerouting in the same
stage took the stage's own report to -7.0 ps, and the detailed route to
-9.2 ps. No Vt swap can slow RVT buffers further. After this run the
global-route stage got a second hold round on the rerouted wires (margin
10 ps, at most 1% of new buffers). Tried on this run's tree database in a
scratch folder, it found 207 endpoints under the margin, added 223 hold
buffers and left hold at FF at +10.0 ps after its own legalization and
rerouting, with setup unchanged (-14.0 ps at SS on the global routes).
It has not been routed or signed off yet.

5 Sign-off
==========

``make signoff`` ran ``signoff run`` beside the project's scripts. The
sign-off command gave SIGNOFF FAIL with 24 checks passed: routing, drc,
clocks and electrical failed only because their pending rows from P06
covered nothing any more, slack was open and record not written. With
those rows removed, a second ``signoff run`` on the same build gave
SIGNOFF OPEN with 28 checks passed, slack and record open
(runs/P07_signoff_summary.txt). The
project's skew report and clock report passed at SS and FF, the scan
shift simulation passed all 16 chains of the final netlist, and the
Liberty comparison failed as before on the early output arrivals (744
figures at SS and 730 at FF beyond 1 ps).

Power was 93.3 mW on the workload and the static IR drop 1.47% (10.3 mV
at TT). The SLVT share is 7.4% of the final instances, fillers included.

The misses by class, before and after, are listed below.

===========  ==================================  ==================================
Class        P06                                 P07
===========  ==================================  ==================================
drc          85 on M5 to M7 (wide nets)          none
routing      332 on M5 (wide nets)               none
slack        data hold -22.0 (SS), SI -4.3 (FF)  data passes at SS, TT and FF;
                                                 SI -9.2 (FF, 2 endpoints)
clocks       65.9 ps on 15 pins at TT            passes, 55.0 ps at TT
electrical   334 ps on 12 pins                   passes
skew report  passes, -28.6 to -16.8 at SS        passes, -11.6 to -8.1 at SS
clock        passes, 342.7 ps, skew 68.0         passes, 329.4 ps, skew 66.2
route memory 44.3 GB                             31.8 GB
===========  ==================================  ==================================

6 Not checked or not done
=========================

* The design was not rebuilt from a clean checkout for this record, and no
  ``--record`` run was made, since slack is still open.
* The output-window trials of section 1 were made on copies of P06's
  database in a scratch folder, by swapping masters in place; they are not
  a target of the Makefile.
* The integration notes' generated includes (pin map, memories, output
  timing) were regenerated from this run; their other figures still come
  from run P05.
