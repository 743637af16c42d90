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
