..  ---------------------------------------------------------------------------
..  runs.rst : table of implementation runs
..  ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something is listed below, with the stage it
reached. Slack is at the slow corner in mode ``func`` on ``clk_core`` and
``clk_cfg`` paths, in ps, with ideal clocks before the clock tree. Area is
the synthesized standard-cell area in um2. Overflow is that of a global
route. From P03 on, slack is after the clock tree, at both corners, and
Hold is at FF. From P04 on, slack leaves out the ``ser_data`` ports, whose
figures are in the records, and the DRC column counts the router's
violations. Run P04 used the clock-tree scripts of commit 0ba1b86 before
their instance names were made distinct, on the placed database of
4682b69, so it names no commit. For P05, slack is from the extracted final
reports of each corner, and the sign-off result is in its record. For P06 and
P07, WNS and hold are sign-off's and take in the ``ser_data`` ports, and
Area is the standard-cell area that sign-off's placement check reads on
the final layout. For P08, whose build started from a clean checkout of
commit 2f0caef, WNS and hold are those of its sign-off at commit 8d72464,
after the ECO hold step (runs/P09_closure.rst, section 1). Run
P09 redid P08's stages from the ECO on at commit 5f51e6c; its WNS and hold
are sign-off's, its DRC column counts sign-off's routing markers, and
Area is sign-off's cell area. Run P10 is a clean checkout of commit
8d72464 built in a folder of its own, whose stages from the ECO on were
redone at commit 5230eab up to the final layout; its WNS, hold, DRC
and area are those of its full sign-off, the record run at commit
5766a9e, which no stage of the build redid. The release run of release
1.0 signed off P10's database again at commit ab162a9 with SIGNOFF PASS
(runs/release_1.0.rst). Runs P01a and P01b were
made before the first commit, at ``PENDING_EDGES`` = 6, so they name no
commit. Trials of the incremental route on two ORFS blocks, which
decided its method, are recorded in runs/E01_eco_route.rst, and its
attempts on run P11's ECO database after the corner-spacing markers in
runs/E02_eco_corner.rst. Neither has a row below. Run P11 was built
from an empty folder, its stages through the detailed route at commits
3f102a4 and ab63f3f and those from the ECO on up to commit 97dc832
(sections 5 and 6); its WNS and hold are
the flow's final reports, timed as sign-off times them, and its DRC
column counts the router's violations.

Run T01 redid P11's stages from the clock tree on, on P11's placed
database, with the tree script of commit 9c9eae6 and the later stages at
commit 41cd8cc; its WNS, hold, DRC and area are those of its full
sign-off, which failed on the clock slew at TT and on the views, which it
did not commit (runs/T01_clock_tree.rst). The clock-net estimates of the
global routes were fitted on P11's databases (runs/E03_clock_estimate.rst)
and have no row below.

Run P12 is the build of release 1.1: a clean checkout of commit cb5c8cd
built from an empty folder, with its views rebuilt at commit 6ee396b; its
WNS, hold, DRC and area are those of its full sign-off with ``--record``,
which failed only on the spent pending rows of the clock slew and on the
release 1.0 views, both cleared in the release commit
(runs/P12_closure.rst).

Run P13 is a second build of the release commit af565b1 from a clean
checkout in an empty folder, made after P12's folder was lost with its
machine; its stage databases and views equal P12's byte for byte, the
SPEF's and GDS's time stamps aside, and its WNS, hold, DRC and area are
those of the release run of release 1.1, which signed off its database
(runs/P13_rebuild.rst, runs/release_1.1.rst).

Run E04 is the first trial of ECO eco1's edit stage, on a copy of run
P13's folder: the changed registers, their cones and the placement of the
new cells in release 1.1's final database (runs/E04_eco1_edit.rst). It
has no row below, since nothing of it is routed.

Run P17 builds release 1.1's base again on a new machine, equal to P15
through the detailed route, and tries the fix stage's sizes with the
nets over the sized cells stripped and not, on the base's routed
database; both routes end clean (runs/P17_trial.rst). It has no row
below, since it built no final layout.

Run E04 is superseded by run P14, whose edit cuts the cones at the nets
that the base already drives and gives the new nets their guides.

Run P15 builds release 1.1's base again from an empty folder
(``/var/cache/tgen-p15``), equal to P14's in every stage, and ECO
``eco1`` with the ``ACTIVE`` mend on it: 260 gates, 341 isolation
buffers and 49 repair buffers added, 278 dead gates removed, and 1,081
nets routed incrementally with a rule check over three tilings of the
checker. The ECO's extracted path check misses setup into
``response_data`` at SS, down to -30.9 ps, so the ECO is not signed off.
The row below is the record run of the base (runs/P15_eco1.rst).

Run P16 adds the ECO's fix stage on P15's routed ECO: threshold-voltage
swaps and buffer sizes timed on the extracted layout meet every aim of
the changed registers' paths and the slew limit, and the route of the
sized buffers' nets stops in the router (runs/P16_eco1_fix.rst). It has
no row below, since nothing of it is routed.

Run P14 builds release 1.1's base from an empty folder
(``/var/cache/tgen-p14``), equal to P13's in every stage, and release
1.2's ECO ``eco1`` on it: 13 gates and 18 isolation buffers added, 4
dead gates removed, 56 nets routed incrementally with every other wire
held, and the changed registers' paths met on the extracted layout. Its
record run signs off both configurations (runs/P14_eco1.rst). The row
below is the ECO's.

====  =======  ============  ======  ========  =====  ========  ===  ========  ==================
Run   Commit   Stage         WNS     TNS       Hold   Overflow  DRC  Area      Record
====  =======  ============  ======  ========  =====  ========  ===  ========  ==================
S01   1cd273e  synthesis     n/a     n/a       n/a    n/a       n/a  15,568    S01_size.rst
P01a  none     placement     -447.5  not kept  +9.1   not run   n/a  not kept  P01_place_pe6.rst
P01b  none     placement     -252.0  not kept  +9.0   not run   n/a  not kept  P01_place_pe6.rst
P02a  277104e  placement     -45.3   -384.6    +8.9   not run   n/a  n/a       P02_place_pe2.rst
P02   bf5afa8  placement     -17.8   -102      +8.9   0         n/a  15,773    P02_place_pe2.rst
P03   6640d04  global route  -324.7  -116,700  -91.2  0         n/a  n/a       P03_cts_groute.rst
P04   none     route pass 1  -118.9  -4,592    -25.3  0         48k  n/a       P04_trunk_tree.rst
P05   951c646  sign-off      +0.5    0         -11.3  0         0    15,773    P05_signoff.rst
P06   a2791fa  sign-off      +3.3    0         -22.0  0         332  17,976    P06_closure.rst
P07   bed9ba4  sign-off      +3.9    0         -11.5  0         0    18,097    P07_closure.rst
P08   2f0caef  sign-off      +3.9    0         -0.7   0         0    18,114    P08_closure.rst
P09   5f51e6c  sign-off      +3.9    0         +3.1   0         1    18,114    P09_closure.rst
P10   5230eab  sign-off      +0.5    0         +3.4   0         0    18,110    P10_closure.rst
P11   97dc832  final layout  +4.1    0         +6.4   0         0    n/a       P11_closure.rst
T01   41cd8cc  sign-off      +3.7    0         +3.3   0         0    18,041    T01_clock_tree.rst
P12   cb5c8cd  sign-off      +4.2    0         +3.1   0         0    18,055    P12_closure.rst
P13   af565b1  sign-off      +4.2    0         +3.1   0         0    18,055    P13_rebuild.rst
P14   00e6837  sign-off      +4.2    0         +3.1   0         0    18,057    P14_eco1.rst
P15   74e4754  sign-off      +4.2    0         +3.1   0         0    18,055    P15_eco1.rst
====  =======  ============  ======  ========  =====  ========  ===  ========  ==================
