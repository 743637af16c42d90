..  ---------------------------------------------------------------------------
..  P14_eco1.rst : run P14, release 1.1 rebuilt and ECO eco1 on it
..  ---------------------------------------------------------------------------

=================================================
Run P14: release 1.1 rebuilt and ECO ``eco1``
=================================================

1 Run
=====

Run P14 builds release 1.1 from an empty folder and then release 1.2 as
the functional ECO ``eco1`` on its final database (Cowfish-TGEN
specification, section 8). The base was built at commit 0b60ebe up to
its global route, and on to its views at commit 68c8e16 in the same
folder, since its detailed route could not start beside another route in
the session before. No base stage input differs between those commits.
The ECO's stages were built in the same folder at commits 9aab48f to
c7acd1a, which hold the same ECO scripts as the record commit.

The record run is ``make signoff THREADS=10 SIGNOFF_CORES=10
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 00e6837, with
build/ linked to P14's folder. Its log starts with the sign-off command
and shows no stage of the base run again, and its ECO stage log is
empty, so it redid no stage of either. The base's sign-off ran on ten
cores and the ECO's beside it on the five left. That arrangement later
ran out of memory in the release run, and the target now runs the two
sign-offs one after the other (runs/release_1.2.rst).

A first record run, of commit 325efbd, was stopped after 18 minutes, and
the stop of its ECO sign-off took the base's with it. That ECO sign-off
had failed the frozen check, because the 98 fill cells cut
under the new cells were listed as exceptions and the check's placement
item counts no fill, so each of them matched no change. The list now
holds the four dead gates alone, and the fill is counted in the edit's
report. Every other check that had ended by then passed in both
configurations.

2 Base
======

Every base database from the floorplan on and every view equals run
P13's (runs/P13_md5.txt), except the files that carry their time of
writing and the synthesized netlist's source paths. The lines that differ
are below, and the checksums with the time stamps and source attributes
taken out are equal (runs/P14_md5.txt, written by ``make stage-md5``).

=============================  ==================================  ==================================
File                           P13                                 P14
=============================  ==================================  ==================================
synth/1_synth.v                168ad9d42ff1830231700c6b56131c1a    a5e1b41297186395c5ac6e6ea95faf52
final/6_final.spef             33a200f9002833a5ff9dac708401387e    f860f04f63b5b392fdaf3814867037ab
final/6_final.gds              cf1503d13f4233cebbc09421789b472e    94bd77dc7897e247454c70794e68cc7e
=============================  ==================================  ==================================

The base's detailed route took 72 minutes (30.4 GB), against 69 in P13,
with a CI run and smaller ECO trials beside it.

3 Cones
=======

The patch changes the next state of two registers, ``u_intake.link_err_count[0]``
and ``u_axi_slave.axi_rdata[0]`` (eco/eco_registers.py). Their cones in
the patched netlist were cut at the nets that the final database already
drives (eco/eco_cones.py). Of 116,743 cells of the patched netlist,
37,702 nets matched the base by structure. z3 proved 11 matches equal
on the way back from the two registers, 3 found by structure and 8 by
signature, refuted 4 candidates and left none undecided.

========================================  ======  ==============================
Register                                  Gates   Entering nets
========================================  ======  ==============================
``u_axi_slave.axi_rdata[0]``              7       10 cut at base gates and
``u_intake.link_err_count[0]``            6       8 register outputs, 18 in all
========================================  ======  ==============================

The edit (eco/eco_edit.tcl) copied the 13 gates, isolated each of the 18
entering nets by a BUFx2 at its driver, removed 4 dead gates of the old
cones (``_129179_``, ``_127192_``, ``_129177_``, ``_127191_``, 14 input
pins) and 98 fill cells under the new cells, and touched 56 nets. It
moved and resized no base cell, and the repair found nothing to do. The
edit took 157 s and 5.6 GB.

A first edit on run P13's database without the isolation buffers loaded
``_127158_`` (OAI21x1, the count's saturation term) with the new AND3 and
inverter. Its output went from 0.6 fF to 6.4 fF and its slew from 45 ps
to 126 ps, and the path from ``link_err_count[0]`` to
``link_err_count[11]`` fell from +104.0 ps to +3.1 ps at SS on the
extracted layout. The global-route estimate in the edit read that path
about 270 ps better, so the edit's own check did not catch it. The
buffers at the drivers, and a check of every path through a loaded
driver on the extracted layout, were added for that reason.

4 Route
=======

The incremental route (flow/eco_route.tcl) routed the 56 touched nets
with every other wire held.

::

    eco_route: 56 signal nets to route, 124277 routed nets held
    eco_route: 0 of 124093 held wires differ from the input
    eco_route: 25 of 184 free nets rerouted, 26 rule check boxes
    eco_route: 0 DRC violations
    eco_route: 0 signal nets without wires
    eco_route: round 0, 493 markers in the check boxes before the route, 0 new after it

The routing session took 746 s and 18.3 GB. The rule checks before and
after took 377 s and 352 s at 26.6 GB, and the stage 1,477 s in all.

5 Frozen figures
================

The sign-off's frozen check against release 1.1's final database gave the
figures below, against the bounds of specification section 8.3.

=================  =====  =====
Figure             Value  Bound
=================  =====  =====
``cells_moved``    0      0
``cells_added``    31     240
``cells_removed``  4      none
``cells_resized``  0      none
``nets_rerouted``  84     101
=================  =====  =====

The four removed cells are the dead gates listed under ``except``. The
fill cut under new cells is not counted by the check, and the final stage
placed new fill in what the new cells left free.

6 Timing
========

6.1 Changed registers
---------------------

The worst paths into and out of the two registers, timed one mode and
corner a session on the extracted layout, all meet the aims (+5 ps setup
among registers, +3 ps hold). The line for setup to the ``axi_rdata[0]``
port is reported and not judged.

==============================  =====  ======  =========  =========  ======================================
Register                        Check  Path    SS (ps)    FF (ps)    Worst at SS
==============================  =====  ======  =========  =========  ======================================
``axi_rdata[0]``                setup  into    +426.6     +606.4     from ``u_cfg_bridge.state[1]``
``axi_rdata[0]``                hold   into    +109.0     +63.3      from ``response_data[0]``
``axi_rdata[0]``                hold   out     +47.7      +19.3      to ``axi_rdata[7]/SI``
``link_err_count[0]``           setup  into    +100.8     +476.3     from ``link_err_count[1]``
``link_err_count[0]``           setup  out     +106.8     +440.4     to ``link_err_count[11]`` (SS)
``link_err_count[0]``           hold   into    +204.8     +110.6     from ``core_reset``
``link_err_count[0]``           hold   out     +51.4      +20.8      to ``link_err_count[7]/SI``
==============================  =====  ======  =========  =========  ======================================

Through the ten base gates and eight registers whose outputs the ECO
loads, the worst setup is +46.0 ps at SS (``core_reset``, the synchronous
reset that the count's cone reads) and the worst hold +16.4 ps at FF
(``u_axi_slave.reload_high[0]``). Through ``_127158_`` setup is +91.9 ps
at SS. At global route, before the route, the edit read all these paths
between +17.7 ps (hold) and +272.0 ps, each meeting the aims.

6.2 Block
---------

The final reports of the ECO, one mode and corner a session, equal the
base's worst figures to 0.2 ps.

========================  =========  ============  ==========  ============
Figure (ps)               Base SS    ECO SS        ECO TT      ECO FF
========================  =========  ============  ==========  ============
func setup, worst         +4.18      +4.18         +4.96       +4.44
func setup, registers     +11.74     +11.74        +108.58     +141.60
func hold, worst          +3.14      +3.14         +11.81      +6.35
``ser_data`` setup        +4.18      +4.18         +4.96       +4.44
``ser_data`` hold         +3.14      +3.14         +11.81      +17.80
shift setup, worst        +4497.24   +4497.33      +4632.92    +4695.98
shift hold, worst         +18.29     +18.33        +14.58      +6.35
========================  =========  ============  ==========  ============

The base column is P14's base, whose reports equal run P12's. The base's
FF figures equal the ECO's but for func setup among registers (+143.18
ps) and shift setup (+4696.15 ps).

7 Sign-off
==========

Both configurations passed in the record run. The base's sign-off ran
2,660 s on ten cores and its scripts 2,563 s, and the ECO's sign-off
2,911 s on five cores and its scripts 1,949 s, side by side. Every
check's line is in runs/P14_signoff_summary.txt, and the ECO's script
lines in runs/P14_eco1_scripts_summary.txt.

::

    SIGNOFF PASS tgen: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tgen_eco1: 30 passed; not applicable: antenna, levels, faults, record
    signoff: tgen passed
    signoff: tgen_eco1 passed

Sign-off's figures of both are below. The base's equal run P12's.

=================================  ===========  ===========
Figure                             tgen         tgen_eco1
=================================  ===========  ===========
setup slack, worst (ps)            +4.2         +4.2
hold slack, worst (ps)             +3.1         +3.1
placed cells                       123,406      123,433
cell area (um2)                    18,055.5     18,057.4
utilization                        57.66%       57.67%
wire length (um)                   775,357      775,849
power, TT (mW)                     93.28        93.28
static IR drop                     1.42%        1.42%
clock skew, sign-off (ps)          52.2         52.2
clock slew, TT (ps)                46.0         46.0
=================================  ===========  ===========

The ECO's scripts all passed: the clock report (clk_core insertion
327.4 ps and skew 52.6 ps at SS, 225.6 ps and 45.8 ps at FF, against
327.4, 52.5, 225.6 and 45.8 ps for the base), the skew report at SS and
FF (every lane group and forwarded clock within its limit), scan shift
through all 16 chains of the ECO's final netlist, the four-state check
on the patched RTL and its self-test, SLVT 8.0% of 123,099 logic cells,
and the Liberty comparison of the ECO's views, 3,280 paths at each
corner with none beyond the tolerance.

``make views-alone`` on the ECO's views, last run on the base at run
P05, gives the figures below beside sign-off's.

===========  ===============  ===============  ==============  ==============
Mode, corner Views setup      Sign-off setup   Views hold      Sign-off hold
===========  ===============  ===============  ==============  ==============
func SS      +4.2 ps          +4.2 ps          +3.1 ps         +3.1 ps
func FF      +4.4 ps          +4.4 ps          +5.6 ps         +6.4 ps
shift SS     +4497.6 ps       +4497.3 ps       +22.7 ps        +18.3 ps
shift FF     +4697.6 ps       +4696.0 ps       +6.4 ps         +6.4 ps
===========  ===============  ===============  ==============  ==============

The views read FF hold in func mode 0.8 ps worse than sign-off, and
shift SS hold 4.4 ps better.

The patched testbench passed on the patched RTL (bench, coverage 100% of
lines and branches, mutants 28 of 30 and 19 of 20) and on the patched
netlist and the ECO's final netlist (gatesim), and the ECO's final
netlist equals the patched netlist (equiv) and the patched RTL (rtl).

8 Picture
=========

The ECO's 31 new cells are ringed on the placement by unit.

.. image:: P14_eco1_cells.png
