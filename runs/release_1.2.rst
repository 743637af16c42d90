..  ---------------------------------------------------------------------------
..  release_1.2.rst : release run of tgen 1.2, first attempt
..  ---------------------------------------------------------------------------

==============================
Release 1.2: the release run
==============================

1 Run
=====

Release 1.2 is not tagged yet. Its candidate commit was 60be597, which
holds run P14's release 1.2 views in views/, release 1.1's in
views/release_1.1/, the record rows of both configurations
(runs/signoff.csv) and an empty signoff/pending (run record P14).

The release run, on 2026-12-28 from 21:29 UTC, was:

.. code-block:: text

   git clone REPOSITORY rel && cd rel     # commit 60be597, git status empty
   ln -s /var/cache/tgen-p14 build
   make signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release

Its log begins with the sign-off recipe, and its ECO stage log is empty,
so it redid no stage of the base or of the ECO. The target then ran the
base's sign-off on ten cores and the ECO's beside it on five.

2 Result
========

The ECO's sign-off was killed by the kernel's out-of-memory killer 646 s
into the run, after ten checks had passed (lock, rebuilt, design, size,
structure, bench, crossings, equiv and coverage, with antenna not
applicable):

.. code-block:: text

   Out of memory: Killed process 6197 (python3) total-vm:18771376kB, anon-rss:14671364kB
   Command terminated by signal 9
   make[1]: *** [eco/eco1.mk:195: signoff-eco1] Error 1

In the record run the same two sign-offs had run side by side to the end.
Their reported peaks, 11.6 GB and 15.0 GB, are those of the largest
single process of each, and the tools that each starts come on top, so
the two together can pass the machine's 47 GB. ``make signoff`` now
builds the ECO's stages first and runs the ECO's sign-off after the
base's, one at a time.

The base's sign-off ran to its end beside it, in 2,580 s at a peak of
11.2 GB, and passed with every project script of the base passing:

.. code-block:: text

   SIGNOFF PASS tgen: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: tgen passed
   signoff: tgen_eco1 failed

Its record check compared the base's figures with runs/signoff.csv and
found them within their tolerance. Every check's line of both
configurations is in runs/release_1.2_signoff_summary.txt.

3 Open
======

Release 1.2 has no passing release run, so it is not tagged, and
signoff/pending holds a row for it. The next release run is the same
command on a clean checkout of the commit that holds the corrected
``make signoff`` target, in P14's folder.
