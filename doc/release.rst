..  ---------------------------------------------------------------------------
..  release.rst : release note of tgen
..  ---------------------------------------------------------------------------

===========================
Cowfish-TGEN release note
===========================

1 Release
=========

Release 1.0 of ``tgen`` is the routed block with its hand-off views. Its
status, the figures of the run that made it and how to rebuild it are in
the project's README. This note lists what the release delivers and its
known limits.

The release's database is run P10: a clean checkout of commit 8d72464
built in a folder of its own up to the detailed route, with its stages
from the ECO on redone at commit 5230eab, all at ``THREADS=10``. Its full
sign-off at commit 5766a9e passed every check but the record, whose
pending row had nothing left to excuse; the row is removed and the record
(runs/signoff.csv) is committed from that run.

The release run is ``make signoff THREADS=10 SIGNOFF_CORES=10
SIGNOFF_FLAGS=--release`` on a clean checkout of the release commit, tagged
``v1.0``, in run P10's build folder. Make redoes a stage only when the
content of its inputs changes, and no stage input differs between the
commits above and the release commit, so the release run builds nothing
again and signs off P10's database with ``signoff run signoff/tgen.toml
--release`` beside the project's scripts. That run, at commit ab162a9
on 2026-12-27, gave SIGNOFF PASS with 30 checks passed and every project
script passing; its record is runs/release_1.0.rst.

2 Views
=======

The views are written from the final database by ``make views``, each
corner in an OpenSTA session of its own (Cowfish-TGEN integration notes,
section 12). The files committed in ``views/`` are checked by sign-off's
rebuilt check against the ones that each sign-off run builds.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 38

   * - File
     - Committed
     - Corners
     - Use
   * - ``tgen.lef``
     - yes
     - any
     - abstract: pins as placed on M5, supply mesh on M8 and M9 as pins,
       M1 to M7 blocked
   * - ``tgen_slow.lib``
     - yes
     - SS (0.63 V, 100 C)
     - timing model for max analysis (``read_liberty -max``)
   * - ``tgen_slow_early.lib``
     - yes
     - SS (0.63 V, 100 C)
     - timing model for min analysis (``read_liberty -min``)
   * - ``tgen_fast.lib``
     - yes
     - FF (0.77 V, 0 C)
     - timing model for max analysis (``read_liberty -max``)
   * - ``tgen_fast_early.lib``
     - yes
     - FF (0.77 V, 0 C)
     - timing model for min analysis (``read_liberty -min``)
   * - ``tgen_func.sdc``, ``tgen_shift.sdc``
     - yes
     - both
     - constraints of the modes ``func`` and ``shift`` as the chip reads
       them, without ``set_driving_cell``
   * - ``tgen.gds``
     - no, rebuilt
     - any
     - final layout, memories as empty cells
   * - ``tgen.v``, ``tgen_pg.v``
     - no, rebuilt
     - any
     - final netlist without and with fill, decap and supplies
   * - ``tgen.spef``
     - no, rebuilt
     - SS and FF
     - parasitics of the routed block; the kit has one set of extraction
       rules, so one file serves both corners

The skew report of the output timing (Cowfish-TGEN integration notes, sections 8.2
and 14) is committed with each run record in ``runs/``.

3 Known limits
==============

3.1 Function
------------

* ``PENDING_EDGES`` = 2. Each channel holds two pending edges, which
  places every edge exactly for trains with a period of 16 ticks or more
  and at least 8 ticks from each fall to the next rise (Cowfish-TGEN
  interface, section 5.4). Faster trains with periods of 8 to 31 ticks
  follow the hold of Cowfish-TGEN interface, section 5.5. A rise in the
  word of the fall before it is placed at bit 0 of the next word and sets
  ``LATE``, and its pulse is shortened, down to no width. No edge is
  dropped or reordered. One pulse a clock at every phase and width (8-tick
  trains) needs ``PENDING_EDGES`` = 4, and two pulses a clock (4-tick
  trains) need 6, whose 219,366 cells after synthesis (run S01) exceed
  the size ceiling.
* Size. The first estimate was about 50,000 instances. At
  ``PENDING_EDGES`` = 2 the block has 119,063 cells after synthesis
  (run P10), mostly flip-flops, each with an inverter and an enable gate
  in ASAP7. The final layout of run P10 holds 124,166 placed cells with
  18,110 um2 of standard-cell area, and sign-off reads a utilization of
  57.8%; the other figures are in the README's target table.

3.2 Verification
----------------

Listed misses and unreached behaviour are given in Cowfish-TGEN test plan,
sections 5 and 6:

* ``ACTIVE`` is read two clocks behind the channel state, as the interface
  now states (Cowfish-TGEN interface, section 7.3). The checks of the
  test plan pass on the RTL.
* No run places a late edge within a few clocks of a ``LATE`` read on
  purpose, so the ``LATE`` read check is the weakest of the register
  checks.
* The configuration bridge's lost-response mark cannot change an output
  with any legal input sequence (Cowfish-TGEN test plan, section 6), so
  no run reaches
  it.

Mutant survivors of sign-off's mutant check (Cowfish-TGEN test plan,
section 7):

* ``tgen_clock_mux.sv:16``, clock mux select stuck at functional: caught
  by the test-mode case of ``test=registers``, which caught it in the
  record run's draw.
* ``tgen_desc_bank.sv:94`` and ``:102``, ``read_issued`` terms stuck at 1:
  proved equivalent at every output of ``tgen`` by ``make mutant-equiv``,
  from a start of zeros; a random power-up state was not proved.
* ``tgen_desc_bank.sv:41``, ``cfg_wait[0]`` stuck at 0 in the grant's
  compare with 4: proved equivalent at every output of the bank, with its
  inputs free, by ``make mutant-equiv``, from a start of zeros.
* ``tgen_channel.sv:678``, ``rise_close`` offset term stuck at 0
  (mutant 108): open at release 1.0, since it differs only for trains of
  period 8 to 15 ticks, beyond the period limit of ``PENDING_EDGES`` = 2.
  The trains run has since gained rounds of such trains, checked exactly
  against Cowfish-TGEN interface, section 5.5, and caught it when
  sign-off's bench and mutant checks were run again (Cowfish-TGEN test
  plan, sections 3.6 and 7). The full sign-off was not repeated.

3.3 Timing models
-----------------

The models hold nominal delays of the routed block, with the clock
propagated through the block's own tree. Each clock-to-output table is
measured at the seven loads of its index, and a load between them is
interpolated. Each arc holds one table, so a port reached by several
paths carries the latest of them in the late model and the earliest in
the early model, and the chip's own derates come on top. The
combinational arcs from ``test_mode`` to ``fwd_clk`` keep the tables that
``write_timing_model`` gives, whose wire delay does not follow the load;
they carry no transition while the chip holds ``test_mode`` at 0. How far the models follow flat timing
of the block, and the margins that a chip should leave on the block's
ports, are given in Cowfish-TGEN integration notes, section 13.

3.4 Margins and rebuilds
------------------------

* Setup at SS has +0.5 ps of margin in mode ``func``, on
  ``g_channel[23].u_channel.queue_due[0]`` to ``pulse_first_period[23]``,
  and hold has +2.5 ps at least in every mode and corner (run P10's
  sign-off).
* The routers' results depend on the thread count and, from the
  shift-mode hold repair on, differed between two clean builds of one
  commit in different folders (Cowfish-TGEN integration notes, section
  12). A rebuild of ``v1.0`` elsewhere therefore need not give run P10's
  database: its timing figures can move by a few ps, and sign-off's
  rebuilt check can then find its Liberty models beyond the tolerance of
  the committed views. The released views are those of run P10, and the
  release run signs off that database. The cause, the tool's mirroring
  step, is recorded in run P11's record and removed from the flow after
  this release.
* The incremental route of the ECO took three attempts on run P10; two
  stopped with DRT-1231 on scan-enable pins that the ECO had not touched,
  and the cause was not traced (runs/P10_closure.rst, section 3). After
  this release the stage holds every routed net and routes only the
  ECO's nets (run record E01).
