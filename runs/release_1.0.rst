..  ---------------------------------------------------------------------------
..  release_1.0.rst : record of the release run of tgen 1.0
..  ---------------------------------------------------------------------------

==============================
Release 1.0: the release run
==============================

1 Run
=====

The release commit is ab162a9, tagged ``v1.0``. Its database is run P10
(runs/P10_closure.rst). The run, on 2026-12-27 from 04:26 to 05:19 UTC,
was:

.. code-block:: text

   git pull                      # clean checkout of ab162a9, git status empty
   make -j3 signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release

in the checkout that holds run P10's build folder. Make compared the
content of every stage's inputs with the stamps of P10's stages and redid
none; it ran ``signoff run signoff/tgen.toml --release -j 10`` beside the
project's scripts (``make signoff-scripts``), and the make exited with 0.
The locked limits lay beside the checkout, so the lock check compared
them.

2 Verdict
=========

.. code-block:: text

   SIGNOFF PASS tgen: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, each with all its items; the record check compared
19 figures with runs/signoff.csv and found all within their tolerance.
The checks that had nothing to judge were: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels``
(no macro is a hardened block) and ``faults`` (no planted fault is
listed). The result lines and notes are in
runs/release_1.0_signoff_summary.txt, and the verdict lines of the
project's scripts in runs/release_1.0_scripts_summary.txt.

3 Figures
=========

Sign-off's figures of the release run equal those of the record run on
the same database (runs/P10_closure.rst, section 7):

* setup +0.5 ps at SS in mode ``func``, hold +2.5 ps at least in every
  mode and corner (+3.1 ps SS and +4.7 ps FF in ``func``, +2.5 ps SS and
  +3.4 ps FF in ``shift``);
* 124,166 placed cells, 18,110 um2 of standard cells, utilization 57.8%,
  778,433 um of wire, 0 DRC markers and 0 router markers;
* 93.34 mW at TT on the sustained workload, static IR drop 1.28% on VDD
  and 1.47% (10.3 mV) on VSS;
* mutants caught: 28 of 30 over all modules and 18 of 20 in control
  logic, the same draw and survivors as the record run (Cowfish-TGEN
  test plan, section 7); coverage 100% of lines and branches.

The project's scripts passed: skew report and clock report at SS and FF
with their self-tests, SLVT share 7.4% of 738,410 instances, four-state
check (846 samples) and its self-test, scan shift of all 16 chains of the
final netlist in 1,446 shifts with its self-test, Liberty comparison of
3,280 paths at each corner with its self-test (its tables of
differences by class are in runs/release_1.0_liberty_compare.txt), and
the pictures' self-test. The release run's skew report and clock report
(``build/tgen/report/skew_report.rpt`` and ``clock_report.rpt``) are
byte for byte the files committed as runs/P10_skew_report.txt and
runs/P10_clock_report.txt (compared with ``diff``).

4 Not done
==========

* The release run signs off run P10's database in the folder where it was
  built; no stage was rebuilt from the tag in an empty folder, which
  takes about ten hours. How a rebuild elsewhere can differ is given in
  Cowfish-TGEN release note, section 3.4.
* The DRC deck ran on 96 of the die's 480 windows, as sign-off draws
  them; no other draw was run.
