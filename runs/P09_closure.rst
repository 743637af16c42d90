..  ---------------------------------------------------------------------------
..  P09_closure.rst : shift-mode hold as sign-off times it, measured models
..  ---------------------------------------------------------------------------

=====================================================================
P09 Shift-mode hold as sign-off times it, measured timing models
=====================================================================

Run P09 carried run P08's build on from the ECO stage. Synthesis to the
detailed route are P08's, built from a clean checkout of commit 2f0caef
(runs/P08_closure.rst); every stage from the ECO on was redone by
``make -j3 views THREADS=10`` at commit 5f51e6c, whose ECO and views
scripts differ from P08's, and the views were committed from this run
(commit 06fc386). Sign-off ran on P08's database first and then on this
run's, both with ``--record``.

1 Sign-off of P08
=================

``signoff run signoff/tgen.toml --record -j 6`` on P08's final database
(commit 8d72464, 62 minutes) passed 28 checks and failed one, slack:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 2607 s
           fail hold/shift/FF: -0.000658 ns (at least 0), scan_in[9] to u_bank_4.read_data[14]$_DFFE_PP_/SI; 1 of 38928 endpoints miss, by 0.000658 ns in all
   SIGNOFF FAIL tgen (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

The next paths in shift mode at FF were ``ev_record[74]`` to
``u_intake.record_q[74]`` at +0.1 ps, the scan input of
``g_channel[23].u_channel.buffer_entry[0][154]`` at +0.2 ps and
``ev_record[111]`` and ``ev_record[98]`` at +1.0 and +1.3 ps. Every other
mode and corner had at least 3.3 ps of hold and setup was +3.9 ps at SS.
The flow's final reports had put the worst shift-mode hold at FF at
+0.2 ps, and the ECO's two-corner shift session put ``scan_in[9]`` above
3 ps.

2 Cause
=======

Two candidates were tried on P08's database.

* Parasitics. Sign-off extracts its own SPEF and sets each cut layer's
  resistance to the platform's values first. Giving the flow's
  extraction the same settings (commit 78c077e) changed nothing: the
  flow's SPEF already carried them (17.2 ohm at V1, as in sign-off's),
  and the change was taken back (commit ec641de).
* The clock gates in shift mode. OpenSTA passes no rising edge through a
  channel clock gate whose clock arc carries the kit's condition
  ``(ENA) + (!ENA * SE)`` while ``SE`` is held at 1, so the flow's
  sessions leave ``scan_en`` free in shift mode. Sign-off instead reads
  the mode as it is, ``scan_en`` at 1, with copies of the sequential
  libraries without that condition. The channel clocks then take another
  arc of the gate, and the register nearest the mean clock arrival, from
  which the port delays count, changes. A session on P08's routed
  database at FF alone, with such copies and ``scan_en`` at 1, read
  ``scan_in[9]`` at -0.658 ps, sign-off's figure within a femtosecond, and
  ``ev_record[74]`` at -2.0 ps before P08's ECO swap.

3 Changes
=========

* The ECO stage (commit 5f51e6c) finds shift-mode hold paths under 3 ps
  in one session per corner that reads the shift constraints unchanged
  and copies of the kit's sequential libraries without the clock-gate
  condition, written to the stage folder. Functional mode is still
  repaired in the ECO's two-corner session.
* A hold path whose buffers are all RVT gets one of them changed to the
  delay buffer ``HB2xp67`` of the same size (0.27 x 0.27 um), about
  10 ps slower at FF, where that buffer's wires land on the delay
  buffer's pins as they are: every first-metal landing within the cell
  on a shape of the same pin, and every via enclosure at least the
  first-metal spacing from any other shape. No wire changes. The
  platform keeps the x0.67 cells out of synthesis and repair for their
  pin access; here the wires are in place already.
* The timing models measure their clock-to-output tables at each load
  (section 6).

4 Stages
========

The ECO, matching and final stages ran beside the detailed route of
another build on the same machine.

================  =========  =======  ===================================================
Stage             Time (s)   Memory   Result
================  =========  =======  ===================================================
ECO               580        4.7 GB   mode func: 2 buffers one Vt slower, 3 delay buffers;
                                      mode shift: 10 paths under 3 ps at FF (-2.0 to
                                      +2.7 ps), none at SS; 6 buffers one Vt slower, 9
                                      delay buffers; 10 buffers passed over since their
                                      wires did not fit; no net touched
matching          907        2.1 GB   the same 12 swaps and margins as P08: 3.1 to 3.8 ps
                                      (SS), 4.3 to 4.6 ps (FF)
final             144        3.1 GB   0 unconnected supply pins; stream 191 MB
views, timing     605        2.2 GB   each corner, 1,388 tables measured at 7 loads
================  =========  =======  ===================================================

The flow's extracted final reports, one corner a session, gave the figures
below (ps). Their shift-mode sessions still leave ``scan_en`` free.

=================================  ================  ================
Figure (flow's final reports)      SS                FF
=================================  ================  ================
Setup WNS, mode func               +3.9              +4.3
Hold WNS, mode func                +3.1              +3.2
Hold WNS, mode shift               +14.3             +3.2
=================================  ================  ================

5 Sign-off of P09
=================

``signoff run signoff/tgen.toml --record -j 10`` on this run's final
database (commit 06fc386, 69 minutes, beside other runs) passed 28 checks
and failed one, routing (runs/P09_signoff_summary.txt):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2442 s
   FAIL  routing      4 of 5 items passed, 4163 s
           fail rules/NS_Metal/M1: 1 in build/signoff/rec2/routing/violations.txt: net19590 at 274.151 63.219 um
   SIGNOFF FAIL tgen (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

Slack now passes in every mode and corner: setup +3.9 ps (SS), +4.8 ps
(TT) and +4.3 ps (FF), on ``ser_data`` against its forwarded clock;
hold +3.1 ps at SS and FF in mode func, +3.3 ps (SS) and +3.1 ps (FF) in
mode shift, and +8.7 ps or more at TT. ``scan_in[9]`` to
``u_bank_4.read_data[14]`` SI, -0.7 ps in P08's sign-off, is no longer
among the worst (runs/P09_worst_paths.txt). Power is 93.4 mW and static
IR drop 1.47%.

The routing failure is one first-metal notch marker on the output net
of ``hold19590``, one of the delay buffers of section 3, on the
``scan_in[9]`` path. Its output via was placed on BUFx2's lower output
stub, which reaches from 0.145 to 0.252 um across the cell; HB2xp67's
stub starts at 0.202 um, and the via's enclosure, from 0.198 um, now
overhangs its end. The ECO's check had asked only that the via's centre
lie on the same pin and that its enclosure keep the spacing to other
shapes. Commit b22f8a7 asks in addition that the first metal around each
landing, to the spacing beyond it, be the same in the delay buffer as in
the present cell. On P08's routed database it refuses ``hold19590`` and
seven more of the ten buffers of the ``scan_in[9]`` and
``ev_record[74]`` paths, all landing on a stub, and still accepts
``hold23318`` and ``hold17066``, which land on the output bar that both
cells share; asked against each cell's own master, it accepts all ten.
The stages from the ECO on have not been redone with it, so no sign-off
has judged it yet.

The record was written by this run to ``runs/signoff.csv`` but is not
committed, since the run did not pass; ``tgen:record`` stays in
signoff/pending.


6 Timing models
===============

The clock-to-output tables of run P08's models were filled by
``write_timing_model``, which changes the port loads within one session.
A probe on P08's database at FF showed that OpenSTA does not carry a port
load set after ``read_spef`` into the net's parasitic network. With the
loads set to 0, 5 and 11.52 fF in turn in one session, ``ev_credit[1]``
rose at 249.7, 249.7 and 251.3 ps (late); with the parasitics read again
after each load, at 249.7, 255.3 and 262.5 ps. The model gave 253.9 ps
(fall, late) at 5 fF against 256.1 ps flat. The wire from its port buffer
to the pin, 5.3 fF, carried 4.2 ps of delay at no load, 8.9 ps at 5 fF
and 15.2 ps at 11.52 fF (fall). The views script now measures
every clock-to-output table: for each of the 7 loads of the index, every
output gets that load less its pin capacitance, the parasitics are read
again, and the early and late arrival and the fastest and slowest
transition at each pin are taken for each clock edge, measured from the
edge's own time. The late model takes the late figures and the early
model the early ones.

On this run's views the late arrivals moved by up to +55.9 ps at SS and
+90.2 ps at FF from ``write_timing_model``'s, at 184 fF on
``ev_credit[1]``. ``make liberty-compare`` passed at both corners:

.. code-block:: text

   liberty_compare: slow, 3280 paths, 0 missing, 0 beyond the tolerance
   liberty_compare: fast, 3280 paths, 0 missing, 0 beyond the tolerance

The largest output differences are -0.9 to +0.9 ps at SS and -0.5 to
+0.5 ps at FF, on ``axi_rdata[0]``; inputs and the ``ser_data`` to
``fwd_clk`` skews match within 0.05 ps (Cowfish-TGEN integration notes,
section 13). P08's models gave 105 (SS) and 82 (FF) figures beyond 1 ps,
up to 2.2 ps.

7 Clean clone in another folder
===============================

A clean clone of commit 8d72464 in another folder was built with ``make
signoff THREADS=10 SIGNOFF_CORES=6`` beside the runs above, as the start
of a release build. Its synthesized netlist differs from P08's only in
the source paths that Yosys writes into it, and its databases are the
same as P08's byte for byte through the repair after the tree
(``4_2_repair.odb``). The database of the shift-mode hold repair
(``4_cts.odb``) differs, although that stage's log, without the tool's
information lines and times, matches P08's line for line. From the
global route on the figures differ too: M2 has one routing track fewer
(1,352,085 against 1,352,086), the global route counts 1,049,113 vias
against 1,048,585 and takes other clock-balance stages out, and the
detailed route, 0 violations after 9,771 s at a peak of 32.0 GB, has
1,312,594 vias against 1,313,614. The cause was not traced.

Its stages from the ECO on were stopped each time the ECO changed and
redone with the flow of commit b22f8a7. Its ECO found 5 shift-mode hold
paths under 3 ps at FF and made 3 Vt swaps and 2 delay buffers; on 19
buffers the wires did not fit a delay buffer under the tightened check.
Its two-corner functional session found no path to change.
``signoff run signoff/tgen.toml --only routing,slack`` on its final
database then failed slack:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1589 s
           fail hold/func/FF: -0.005716 ns (at least 0), scan_in[9] to u_bank_4.read_data[14]$_DFFE_PP_/SI; 2 of 38928 endpoints miss, by 0.008088 ns in all
           fail hold/shift/FF: -0.00684 ns (at least 0), scan_in[9] to u_bank_4.read_data[14]$_DFFE_PP_/SI; 2 of 38928 endpoints miss, by 0.01034 ns in all

On this build the ``scan_in[9]`` path is 6 ps short at FF in both modes.
No buffer on it takes a delay buffer with its wires kept, and the ECO
times functional mode with both corners and ``test_mode`` free, where the
path did not show. So the ECO needs functional-mode sessions timed as
sign-off times them, like the shift-mode ones, and a way to add delay
where no buffer fits. Its routing check had not finished when the run
was stopped.

8 Pictures
==========

The final layout picture of this run is the same file, byte for byte, as
P08's (runs/P08_final.png), since the ECO only changed cells in place.
