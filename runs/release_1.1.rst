..  ---------------------------------------------------------------------------
..  release_1.1.rst : record of the release run of tgen 1.1
..  ---------------------------------------------------------------------------

==============================
Release 1.1: the release run
==============================

1 Run
=====

The release commit is af565b1, tagged ``v1.1``. It holds run P12's views,
P12's sign-off record (runs/signoff.csv) and an empty signoff/pending
(runs/P12_closure.rst). P12's build folder was lost with its machine
while a first release run was going, at about 00:52 UTC on 2026-12-28,
and that run left no result. Run P13 built the release commit again from
an empty folder (runs/P13_rebuild.rst); every stage database and every
view file of P13 is byte-identical to P12's, the SPEF and GDS aside,
which hold their time of writing.

The release run, on 2026-12-28 from 04:34 to 05:12 UTC, was:

.. code-block:: text

   git clone REPOSITORY rel && cd rel && git checkout af565b1   # clean, git status empty
   ln -s /var/cache/tgen-p13-af565b1 build
   make signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release

in a directory of its own, with build/ linked to P13's folder. Its log
begins with the sign-off recipe itself:

.. code-block:: text

   /usr/bin/time -f '%e s, %M kB' -o build/tgen/signoff/signoff.time signoff run signoff/tgen.toml --release -j 10 \
     --out build/tgen/signoff/tgen > build/tgen/signoff/signoff.log 2>&1 & signoff_job=$!; \

so make compared the content of every stage's inputs with the stamps of
P13's stages and redid none: no line ``inputs changed`` and no stage
command stands in the log. The make ran ``signoff run signoff/tgen.toml
--release -j 10`` beside the project's scripts (``make signoff-scripts``)
and exited with 0. The sign-off command took 2,273.6 s (37.9 minutes)
at a peak of 11.6 GB, and the scripts 1,976.8 s beside it. The locked limits lay beside the checkout, so the
lock check compared them.

2 Verdict
=========

.. code-block:: text

   SIGNOFF PASS tgen: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, each with all its items. ``rebuilt`` passed 7 of 7:
the committed views, P12's, equal P13's. ``clocks`` passed 13 of 13, the
clock slew at TT 46.0 ps against 60 ps. The record check compared 19
figures with runs/signoff.csv, P12's record, and found all within their
tolerance. The checks that had nothing to judge were: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block) and ``faults`` (no
planted fault is listed). The result lines and notes are in
runs/release_1.1_signoff_summary.txt, and the verdict lines of the
project's scripts in runs/release_1.1_scripts_summary.txt.

3 Figures
=========

Sign-off's figures of the release run equal those of P12's record run
(runs/P12_closure.rst, section 9) in every digit that report.json gives:

* setup +4.2 ps at SS, +5.0 ps at TT and +4.4 ps at FF in mode ``func``;
  hold +3.1 ps at SS, +11.8 ps at TT and +6.4 ps at FF in ``func``, and
  +18.3, +14.6 and +6.4 ps in ``shift``;
* clock skew 52.2 ps and port skew 34.3 ps as sign-off reads them,
  clock slew 46.0 ps at TT;
* 123,406 placed cells, 18,055 um2 of standard cells, utilization 57.7%,
  775,357 um of wire and 1,311,530 vias, 0 DRC markers and 0 router
  markers;
* 93.28 mW at TT on the workload, static IR drop 1.42% (9.95 mV);
* mutants 96.7% over all modules and 95.0% in control logic, with the
  survivors ``tgen_desc_bank.sv:94`` and ``:102``; coverage 100% of lines
  and branches.

The project's scripts passed: skew report and clock report at SS and FF
with their self-tests, SLVT share 8.0% of 123,072 logic cells, four-state
check (846 samples) and its self-test, scan shift of all 16 chains of the
final netlist in 1,446 shifts with its self-test, Liberty comparison of
3,280 paths at each corner with none beyond the tolerance and its
self-test, and the pictures' self-test. The release run's skew report
and clock report (``build/tgen/report/skew_report.rpt`` and
``clock_report.rpt``) are byte for byte the files committed as
runs/P12_skew_report.txt and runs/P12_clock_report.txt (compared with
``diff``).

4 Not done
==========

* The release run signed off run P13's database, not P12's, whose folder
  was lost; the two are equal stage by stage (run record P13, section 2),
  but P13's SPEF and GDS could be compared with P12's only through the
  final database that both are written from.
* The DRC deck ran on 96 of the die's 480 windows, as sign-off draws
  them; no other draw was run.
* The tags ``v1.1`` and ``v1.0`` are annotated tags of the
  repository; a checkout that lacks them can take them from this record
  and runs/release_1.0.rst (``v1.0`` at ab162a9, ``v1.1`` at af565b1).
