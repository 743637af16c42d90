..  ---------------------------------------------------------------------------
..  release.rst : release note of tgen
..  ---------------------------------------------------------------------------

===========================
Cowfish-TGEN release note
===========================

1 Release
=========

``tgen`` is delivered as a routed block with its hand-off views. The
status of each release, the figures of the run that made it and how to
rebuild it are in the project's README. This note lists what the
releases deliver, their known limits (section 3) and what changed in
releases 1.1 (section 4) and 1.2 (section 5).

1.1 Release 1.1
---------------

The release's database is run P12: a clean checkout of commit cb5c8cd
built from an empty folder by ``make signoff THREADS=10 SIGNOFF_CORES=10
SIGNOFF_FLAGS=--record``, with its views rebuilt at commit 6ee396b after
the views script was corrected (run record P12). That sign-off passed
every check but ``rebuilt``, open while views/ held release 1.0's views,
and ``clocks``, which failed only on its pending rows for a clock slew
that no longer failed. The release commit holds P12's views, its record
(runs/signoff.csv) and an empty signoff/pending.

The release commit is af565b1, tagged ``v1.1``. Its release run, ``make
signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` on a clean
checkout of it, redid no stage and ended SIGNOFF PASS, with every project
script passing (runs/release_1.1.rst). P12's build folder was lost with
its machine before that run ended, so the run signed off run P13, a
second build of the release commit from an empty folder whose stage
databases and views are byte-identical to P12's, the time stamps of the
SPEF and GDS aside (run record P13, section 2). Make redoes a stage only
when the content of its inputs changes, and no stage input differs
between the release commit and P13's build, which is that commit.

Release 1.0 (tag ``v1.0``, commit ab162a9) signed off run P10, a clean
checkout of commit 8d72464 built in a folder of its own up to the detailed
route, with its stages from the ECO on redone at commit 5230eab; its
release run is recorded in runs/release_1.0.rst.

1.2 Release 1.2
---------------

Release 1.2 is release 1.1's routed block with three changes at the
ports, made as the ECO ``eco1`` on release 1.1's final database (section
5). A record dropped in the clock of a ``LINK_ERR`` write is counted after
the clear, ``ID`` reads 0x54470101, and ``ACTIVE`` shows a channel while
its record waits in the channel's FIFO or is read from it (Cowfish-TGEN
interface, sections 7.1 and 7.3). The RTL in rtl/ stays release 1.1's,
and the changes are patches under eco/eco1/ that the build applies to a
copy.

Release 1.2 is not signed off and not tagged. Run P14 built the ECO
without the ``ACTIVE`` mend and signed it off with ``--record`` at commit
00e6837, SIGNOFF PASS for both configurations with every project script
passing (run record P14). The views in ``views/`` are that ECO's, and
release 1.1's are in ``views/release_1.1/``. Run P15 rebuilt release 1.1
and built the ECO with the mend to its final layout, whose extracted
path check misses setup into ``response_data`` at SS by up to 30.9 ps
(run record P15, section 6). Run P16's fix stage mends those paths and
the slews on that layout, but the route of the nets of the six buffers
that it sizes stops in the router (run record P16). The fix stage now
also strips the wires of the routed nets over the sized cells; that
change has been tried on the base's routed database only, where the
route ended clean with and without it (run record P17), so the mended ECO has no final layout, no sign-off and no
committed views.

2 Views
=======

The views are written from the final database by ``make views``, each
corner in an OpenSTA session of its own (Cowfish-TGEN integration notes,
section 12). The files of release 1.2, committed in ``views/`` by ``make
eco1-views-commit``, are written by the same sessions from the ECO's
final database. Those of release 1.1 stay in ``views/release_1.1/``.
Sign-off's rebuilt check compares each set with the files that its
configuration's run builds.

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
  (runs P10 and P12), mostly flip-flops, each with an inverter and an
  enable gate in ASAP7. The final layout of run P12 holds 123,406 placed
  cells with 18,055 um2 of standard-cell area, and sign-off reads a
  utilization of 57.7%; the other figures are in the README's target
  table.

3.2 Verification
----------------

Listed misses and unreached behaviour are given in Cowfish-TGEN test plan,
sections 5 and 6:

* ``ACTIVE`` is read two clocks behind the channel state, as the interface
  now states (Cowfish-TGEN interface, section 7.3). In release 1.1 a
  record that waits for its FIFO read behind other channels of its half
  is not shown, for up to 15 clocks. Release 1.2 mends it, and its
  registers run fails on release 1.1's RTL (Cowfish-TGEN test plan,
  section 3.3).
* The forwarded clocks' spread with OCV at SS is 64.0 ps against the
  limit of 60 ps on release 1.1's layout and 62.9 ps on the mended ECO's
  (skew report, run P15), a listed miss (Cowfish-TGEN specification,
  section 6.3).
* No run places a late edge within a few clocks of a ``LATE`` read on
  purpose, so the ``LATE`` read check is the weakest of the register
  checks.
* A record that starts a train needs 6 clocks after the rise before it
  with ``PENDING_EDGES`` = 2 and 9 clocks with 4 or 6, more than the 4 of
  other records (Cowfish-TGEN interface, section 5.4), and 8 clocks
  behind a train faster than the period rows (section 5.5). No testbench
  run is aimed at those rows.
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
  plan, sections 3.6 and 7). Run P12's full sign-off left two
  survivors, ``tgen_desc_bank.sv:94`` and ``:102``, both proved above,
  and no other.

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

* Setup at SS has +4.2 ps of margin on ``ser_data[192]`` against its
  forwarded clock and +11.7 ps among registers and port budgets, and hold
  has +3.1 ps at least in every mode and corner (run P12's sign-off). The
  ``ser_data`` window holds about 7.5 ps of setup and hold together at SS,
  which the forwarded-clock matching shares towards +4 ps of setup and
  +3 ps of hold (Cowfish-TGEN specification, section 6.2).
* The routers' results depend on the thread count, so a rebuild must keep
  ``THREADS=10``. Release 1.0's flow gave different databases from run to
  run from the placement on, through the tool's mirroring step, which is
  no longer used (run record P11, section 1). Run P12's databases equal
  run P11's, built from another checkout in another folder, through the
  placement, and run T01's detailed route gave the same database in two
  folders. Run P13, a second build of the release commit in another
  checkout and another empty folder, equals P12 in every stage database
  and view file, the SPEF's and GDS's time stamps and the netlist's
  source paths aside (run record P13, section 2); ``make stage-md5``
  lists what to compare, the SPEF and GDS also without their stamps. A
  rebuild whose Liberty models differ from the committed views beyond
  sign-off's tolerance fails the rebuilt check.

4 Changes in release 1.1
========================

Release 1.1 changes the flow from the placement on and leaves the RTL,
the constraints' budgets and the floorplan as release 1.0 has them. Each
change answers a miss or a weakness that a run record describes.

4.1 Repeatable builds
---------------------

* ``optimize_mirroring`` is left out of the placement, the repair after
  the tree and the shift-mode hold repair. Its order of nets follows the
  address hash of each run, so two identical commands gave different
  databases (run record P11, section 1).
* Every routing stage checks the machine's available memory, swap not
  counted, before it starts: the global route needs 8 GB, the detailed
  route 36 GB and the incremental route 24 GB (run records P11, section
  2, and T01, section 5).
* ``make stage-md5`` lists the MD5 of every stage database and view file
  of a build in flow order, so that two builds compare line by line. The
  synthesized netlist names its sources by their path from the flow's
  folder, so its MD5 is also given without those attributes (run record
  P12, section 2).

4.2 Clock tree
--------------

* The balance aims at a fixed window, 290 to 310 ps at SS on placement
  estimates and 15 ps earlier for the memories, and in rounds adds stages
  to the groups under it and takes stages out of the groups over it, with
  a legalization each round. Release 1.0's balance only added stages, and
  aimed at the latest group as it came out (run record T01, sections 1
  and 2).
* A register that shares its net with lower clock buffers first gets a
  leaf buffer of its own, since a stage ahead of that net delayed every
  leaf below it too (run record T01, section 1).
* ``clk_cfg`` is delayed once, by one chain ahead of its root, where each
  of its 16 leaves had a chain of its own (run record T01, section 1;
  Cowfish-TGEN specification, section 5.2).
* The registers of a leaf that lie over 30 um from its buffer move to a
  copy of that buffer at their centre, fed from the same net. This answers
  the clock slew of 72.8 ps at TT, against sign-off's 60 ps, on eight
  registers of one leaf in run T01 (run record T01, section 7).
* The global route no longer trims balance stages, and it re-estimates the
  clock nets with layer values fitted to their spacing rule, which brought
  every port budget's reference register within 4.7 ps of its extracted
  latency, where it had been up to 30.7 ps late (run record E03).

4.3 ECO and incremental route
-----------------------------

* The ECO swaps Vt to 10 ps of setup margin and takes hold paths under
  6 ps, and the forwarded-clock matching shares each lane group's window
  towards +4 ps of setup at SS and +3 ps of hold (run record P11, section
  2; Cowfish-TGEN specification, section 6.2).
* The incremental route holds every routed net and routes only the ECO's
  nets and the routed nets over new cells (run record E01). The held
  wiring is given to the router as core wiring with its true line ends,
  whose lack had left six corner-spacing markers in run P11; markers left
  after a route free their nets for up to three more routes, and any
  marker still left fails the stage (run record E02).

4.4 Reports
-----------

* The final reports time each mode as its constraints state, as the ECO's
  hold sessions and sign-off do, and list the paths between the
  ``clk_cfg`` tree and the other registers both ways (run records P11,
  section 2, and T01, section 6).
* The stage reports' port-register figure counts the 162 registers behind
  the event link, sync and credit ports at every stage. From the repair
  after the tree on, it had counted only the 32 credit registers, since
  its search stopped behind the hold buffers on the input paths (run
  record P12, section 3).
* The SLVT check counts logic cells only, with fillers, decaps, taps and
  tie cells left out and the memories apart.

5 Changes in release 1.2
========================

Release 1.2 changes the block's function and leaves the flow of the base
as release 1.1 has it. The ECO adds its own stages, which run on an
existing base folder (``make eco1``) and are signed off under
signoff/tgen_eco1.toml (Cowfish-TGEN specification, section 8).

* The changed registers are found by proof. Yosys proves every other
  signal of the two RTL versions equal. ``u_intake.link_err_count[0]``,
  ``u_axi_slave.axi_rdata[0]`` and the 32 ``u_cfg_bridge.response_data``
  registers change.
* Only logic that the final database lacks is added. The cones are cut
  at nets that the base already drives, found by structure and by
  signature, and each cut is proved equal by z3. Without the ``ACTIVE``
  mend the ECO adds 13 gates (run P14), and with it 260 (run P15).
* Each net that enters the new logic gets a buffer at its driver, so that
  the base's paths through that driver keep their timing (run record P14,
  section 3).
* The edit moves and resizes no base cell. Setup of the changed
  registers is mended on their own new cells, and every touched net is
  routed by the incremental route with all other wires held.
* The paths into and out of the changed registers and through every
  loaded driver are timed on the extracted layout and must meet the
  block's aims. With the ``ACTIVE`` mend ten setup paths into
  ``response_data`` miss the aim at SS after the route, down to
  -30.9 ps, and 17 loads of isolation buffers exceed the slew limit
  (run record P15, section 6, and run record P16).
* A fix stage times the routed ECO on its own extraction and swaps the
  threshold voltage of cells on failing paths, base cells included,
  which moves no cell or wire, and sizes new cells whose loads stay over
  the slew limit. On run P15's route it left every path at its aim
  (setup +6.2 ps at SS at worst) and no slew over the limit with 28
  swaps and 6 sizes, and the route of the sized cells' nets then failed
  (run record P16) on routed nets over them that kept their old wires.
  Those nets now lose their wires with the sized cells' own nets (run
  record P17).
* The incremental route's rule check runs each box with three tilings of
  the checker, moved along the diagonal by a third of a tile, and counts
  a marker only when a tiling that holds it inside a tile reports it,
  since the checker reports false markers at its tiles' edges (run
  record P15, section 5). Its boxes are merged wherever they meet. The
  base's incremental route runs the same script.
* The ``clk_cfg`` arcs of the timing models move by up to 6.8 ps at SS,
  because the register that their port delays count from changed
  (Cowfish-TGEN integration notes, section 12).
