..  ---------------------------------------------------------------------------
..  E02_eco_corner.rst : corner spacing beside held wiring in the ECO route
..  ---------------------------------------------------------------------------

=====================================================================
E02 Corner spacing beside held wiring in the incremental route
=====================================================================

The incremental route (``eco_route.tcl``) holds every routed net as
special wiring while it routes the ECO's nets and the few routed nets that
pass over new cells. On run P11 it ended with 6 corner-spacing markers on
M3 between moved nets and held ones, which the router had not reported and
on which sign-off's routing check failed (run record P11, sections 5 and
8). The stage was run again on P11's ECO database
(``5_3_1_repair.odb``) at 10 threads, with its output in folders of its
own. Sign-off and the stages after this one were not run on the results.

1 Cause
=======

The router reads a special box as a path along its centre line. A box of
shape type NONE is read with extended ends, so half the wire width is
added at both ends, and a box of any other type is read with truncated
ends (``io::Parser::updateNetRouting`` in the router's source, read but not
built). The held wiring had been copied as boxes of type NONE, which the
router therefore saw 9 nm longer at each end on M3. All six markers lie
between two line ends on neighbouring M3 tracks whose via enclosures stop
3 nm apart, one beyond the other. The lengthened held end reached past the
new end, so the checker saw a short parallel run at legal spacing instead
of a corner.

The routed database of P11 was checked with ``drt::check_drc`` in six
boxes of 6 um around the markers, once with every net as plain wiring and
twice with the nets held as in the route except the five moved nets of
the markers. The following table gives the corner-spacing markers that
each check found. A check of held wiring reports no marker between two
held shapes, so its six are exactly the six new ones.

===================================  ==========================
Held wiring in the check             Corner-spacing markers
===================================  ==========================
Plain wiring, as sign-off reads it   6
Special boxes of type NONE           0
Special boxes of type COREWIRE       6
===================================  ==========================

2 Fix
=====

The held wiring is copied as boxes of type COREWIRE, so the router sees it
exactly. The special wiring exists only during the route, so its type
reaches no later stage.

The stage also repairs what new markers remain. The nets of every new
marker, held ones included, are left free for another route of the routed
database, and the check is repeated, for at most three rounds. The input
is checked again only in the boxes that a round adds, and a marker left
after the third round fails the stage as before.

3 Results
=========

Three attempts were made, all on the same input at 10 threads. Attempt 1
had the COREWIRE copy alone, attempt 2 the repair rounds with the copy
made as NONE again (a local copy of the script, to produce the markers),
and attempt 3 the committed stage. Attempts 1 and 3 wrote byte-identical
databases. The table below compares them with the stage of run P11.

=================================  ==========  ==========  ==========  ==========
Figure                             P11         Attempt 1   Attempt 2   Attempt 3
=================================  ==========  ==========  ==========  ==========
Held wiring copied as              NONE        COREWIRE    NONE        COREWIRE
Router's markers after pass 1      48          8           48          8
Free nets moved                    15 of 32    8 of 32     15 of 32    8 of 32
Check boxes                        17          10          17 and 23   10
Markers in the boxes before        348         301         348         301
New markers after the route        6           0           6           0
Repair rounds (nets freed, moved)  none        none        1 (11, 6)   0
New markers at the end             6           0           0           0
Stage time                         18.3 min    11.1 min    22.8 min    10.3 min
Peak memory                        15.1 GB     15.1 GB     15.1 GB     15.1 GB
=================================  ==========  ==========  ==========  ==========

In every attempt the router reported 0 violations at the end, no held wire
differed from the input, and no net was left without wires. The committed
stage printed these lines in attempt 3:

.. code-block:: text

   eco_route: 8 signal nets to route, 125725 routed nets held
   eco_route: 32 routed nets left free: [...]
   eco_route: 0 of 125693 held wires differ from the input
   eco_route: 8 of 32 free nets rerouted, 10 rule check boxes
   eco_route: 0 DRC violations
   eco_route: session route, 378.76 s, 13013960 kB
   eco_route: session check_before, 120.99 s, 14933816 kB
   eco_route: session check_after, 119.54 s, 15053824 kB
   eco_route: round 0, 301 markers in the check boxes before the route, 0 new after it
   eco_route: 0 nets freed for markers in 0 repair rounds

In attempt 2 the first route reproduced P11's six markers exactly. Round 1
freed their 11 nets, held the other 125,722 unchanged, moved 6 of the 11
in 212 s, and the check of all 23 boxes found no new marker.

4 Sign-off's routing check
==========================

P11's build folder was copied and ``make`` was run on it at the stage's
commit 00ae6aa, which redid the incremental route, the forwarded-clock
matching and the final layout, since only the stage's script had
changed. The incremental route gave the same lines as attempt 3. On that
final layout, ``signoff run signoff/tgen.toml --only routing`` passed,
where it had failed on P11's six markers:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 445 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

5 Not done
==========

* The timing effect of the moved nets was not measured.
* The repair rounds were seen to work only on corner spacing that the
  router could not see beside the NONE copy. A second round and the
  failure after the third were not provoked.
* The 40 router markers of P11's first pass that are gone with the
  COREWIRE copy were counted, not traced one by one.
