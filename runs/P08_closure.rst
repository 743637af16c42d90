..  ---------------------------------------------------------------------------
..  P08_closure.rst : second hold round, clean-checkout build to the views
..  ---------------------------------------------------------------------------

=================================================================
P08 Second hold round, built from a clean checkout to the views
=================================================================

This run built ``tgen`` with ``make signoff THREADS=10 SIGNOFF_CORES=8``
in a fresh clone of commit 2f0caef on a new machine of the same kind (15
cores, 48 GB), from synthesis on, with an empty build folder. Its flow
differs from run P07's by the second hold round on the global routes. The
views stage of commit adc1804 (early timing models) was taken in before
the chain reached it. The chain was stopped before sign-off once the
flow's final reports showed one hold miss, and the ECO stage got a hold
step for it (commit 8758d56); ``make views`` then redid the stages from
the ECO on. No sign-off run was made on this build.

1 Determinism
=============

Every stage up to the first hold round on the global routes gave the
figures of run P07, which was built on another machine from the
floorplan on: the same 14 balance stages taken out, the same 548 hold
buffers on 487 endpoints, the same clock latencies (290.5 to 345.2 ps at
SS) and the same setup (-14.0 ps at SS on the global routes). The second
hold round then found 207 endpoints under its margin and added 223 hold
buffers, as in its trial on P07's tree database, and left hold at FF at
+10.0 ps after its own legalization and rerouting.

2 Stages
========

This machine ran each stage about twice as long as P07's did. The
detailed route ran beside a CI trial for its first 50 minutes.

================  =========  =======  ===================================================
Stage             Time (s)   Memory   Result
================  =========  =======  ===================================================
synthesis         429        1.0 GB   unchanged inputs since P06
global placement  534        2.0 GB   776 lane output cells fixed, at most 0.85 um off
scan stitch       181        1.0 GB   168 scan hops from lane registers buffered
clock tree        1,462      3.0 GB   SS 265.8 to 327.1 ps, skew 61.3 ps (estimates)
repair            671        2.7 GB   as P07
shift repair      289        2.5 GB   shift hold +15.0 (SS), +10.9 (FF)
global route      1,812      3.7 GB   no overflow, 22.48%; SS 290.5 to 345.2 ps, skew
                                      54.7 ps; setup -14.0 ps (SS), hold +10.0 ps (FF)
detailed route    9,144      32.2 GB  0 violations after 7 passes
ECO, first        303        4.6 GB   no swap (its hold step then covered scan inputs
                                      only)
matching, first   759        2.1 GB   12 stages taken to SLVT; margins 3.1 to 3.8 ps
                                      (SS), 4.3 to 4.6 ps (FF)
================  =========  =======  ===================================================

The router left 35,705 violations after its first pass, 4,032 after the
second, 2,107 after the third, 47 after the fourth and none after the
seventh. Its memory peaked at 32.2 GB (P07: 31.8 GB).

3 Timing after the first ECO
============================

The flow's extracted final reports, one corner a session, gave the figures
below (ps) on the database of the first ECO and matching.

=================================  ================  ================
Figure (flow's final reports)      SS                FF
=================================  ================  ================
Setup WNS, mode func               +3.9              +4.3
Hold WNS, mode func                +3.1              -0.6
Hold WNS, mode shift               +14.3             +0.2
=================================  ================  ================

The second hold round closed the scan-input paths of P07 (``scan_in[9]``
to ``u_bank_4.read_data[14]`` SI, -9.2 ps in P07, now +0.7 ps in mode
func at FF). One endpoint missed instead: ``ev_record[74]`` to
``u_intake.record_q[74]`` D at -0.6 ps at FF, through four RVT hold
buffers and the LVT input buffer ``input518``. The global route had left
it at +10 ps; the routed wires took 10.6 ps of it. The ECO stage saw the
path at +0.2 ps, since it holds both corners in one session, where
OpenSTA reads this path 0.8 ps better than one corner alone. Its hold
step took only scan-input launches one Vt slower, so it left the path.

4 ECO hold step
===============

The ECO stage now takes the buffers on every hold path under 3 ps in its
two-corner session one Vt slower, footprints and wires kept, where their
outputs keep 60 ps of setup, outside the serializer ports. Tried on this
run's final database, it swapped two buffers (``input518`` to RVT among
them) and gave the path +2.2 ps in the two-corner session.

With the hold step, ``make views`` redid the ECO (2 buffers swapped, no
other change), the forwarded-clock matching (the same 12 swaps and
margins), the final stage and the views. The flow's final reports, one
corner a session, then gave the figures below (ps).

=================================  ================  ================
Figure (flow's final reports)      SS                FF
=================================  ================  ================
Setup WNS, mode func               +3.9              +4.3
Hold WNS, mode func                +3.1              +0.2
Hold WNS, mode shift               +14.3             +0.2
=================================  ================  ================

``ev_record[74]`` to ``u_intake.record_q[74]`` went from -0.6 to +1.4 ps
at FF. The worst hold path at FF in both modes is now the scan input of
``g_channel[23].u_channel.buffer_entry[0][154]`` at +0.2 ps, which
the ECO stage does not change since no buffer lies on it. These are the
flow's figures; sign-off's may differ by a few tenths of a picosecond,
and TT is not among them.

5 Early timing models
=====================

On this run's tree database at SS, with no derate, the clock reached the
register of ``ser_data[0]`` at 374.1 ps early and 397.3 ps late: the
kit's cells give each input pin a capacitance range, of which early
timing takes the low end. A Liberty arc holds one table, filled from the
late arrival, so the single model of each corner showed every output
later than it comes for hold analysis. The views now add
``tgen_slow_early.lib`` and ``tgen_fast_early.lib`` for
``read_liberty -min``, the late model with each clock-to-output table
moved to its port's early arrival. On the first build of the views the
forwarded clocks' rising arcs moved by -814 ps: ``test_mode``, free in
the model session and with a port delay, reached the forwarded-clock
gates as data. With those paths set aside for the measurement, the SS
model's tables moved by -19.0 to -20.6 ps on ``fwd_clk`` and
``ser_data``, -20 to -31 ps on ``scan_out``, ``ev_credit`` and the
AXI4-Lite data and responses, -43 to -50 ps on ``axi_bvalid`` and
``axi_rvalid``, and -126 to -138 ps on the three AXI4-Lite readies,
which several registers drive. The late model stayed byte for byte the
same.

``make liberty-compare`` on the committed views gave 105 figures beyond
1 ps at SS and 82 at FF (P07, single models: 744 and 730), none missing.
Inputs and the ``ser_data`` to ``fwd_clk`` skews match within 0.1 ps. The
rest are output arrivals: the late models up to 1.9 ps (FF) and 2.2 ps
(SS) earlier than flat timing, worst on ``ev_credit``, and the early
models as much later, so the early side is now within 2.2 ps and no longer
20 to 140 ps optimistic for hold. The cause of the ``ev_credit``
differences was not traced.

6 Not checked or not done
=========================

* No sign-off run was made on this build, so ``runs/signoff.csv`` is not
  written yet and no sign-off figure of this run is given.
* The project's skew report, clock report and scan shift simulation were
  not run on this build.
* The clean-checkout build was not carried to ``make signoff``'s end: the
  chain was stopped before sign-off, and the stages from the ECO on were
  redone with the ECO hold step, which is a committed change of the flow.

7 Later
=======

A sign-off run was made on this build's final database afterwards, at
commit 8d72464: 28 checks passed and slack failed by 0.7 ps of shift-mode
hold at FF on ``scan_in[9]``. It is recorded in runs/P09_closure.rst,
section 1. The project's skew and clock reports were run on this build's
final database too, and passed at SS and FF.
