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
the final layout. For P08, WNS and hold are from the flow's final
reports of the first ECO, one corner a session, since no sign-off run was
made; its build started from a clean checkout of commit 2f0caef. Runs P01a and P01b were made before the first commit, at
``PENDING_EDGES`` = 6, so they name no commit.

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
P08   2f0caef  final         +3.9    0         -0.6   0         0    n/a       P08_closure.rst
====  =======  ============  ======  ========  =====  ========  ===  ========  ==================
