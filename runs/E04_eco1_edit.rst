..  ---------------------------------------------------------------------------
..  E04_eco1_edit.rst : first trial of the eco1 edit stage
..  ---------------------------------------------------------------------------

=====================================================================
E04 First trial of the ECO eco1 edit stage, on run P13's database
=====================================================================

Release 1.2 is release 1.1's routed block with the ``LINK_ERR`` clear and
``ID`` revision change of Cowfish-TGEN specification, section 8. This
record covers the stages of the ECO written so far: the patched copy of
the sources, its synthesis, the proof that finds the changed registers,
the cone extraction and the edit of release 1.1's final database up to
the placement of the new cells, and one trial of the incremental route,
which failed (section 5). Repair, fill, reports and views of the ECO are
not written yet, so nothing here is signed off.

1 Run
=====

A copy of run P13's build folder (``/var/cache/tgen-p13-af565b1``, whose
databases equal run P12's) was the base, with ``build/`` of a checkout of
the ``eco1`` work linked to it. The targets ran in order, with
THREADS=10:

.. code-block:: text

   make eco1-source eco1-synth eco1-edit THREADS=10
   make eco1-route THREADS=10

No base stage was redone. The run is not P14, which builds the base from
an empty folder (runs/runs.rst).

2 Testbench cases
=================

``make eco1-source`` applies ``eco/eco1/rtl.patch`` and
``eco/eco1/bench.patch`` to a copy of ``rtl/``, ``tb/`` and
``design.json``. The bench patch changes the reference model to count a
drop in the clock of the clear and to expect ``ID`` = 0x54470101, and adds
directed cases to the ``link`` and ``registers`` runs: a sweep of 14
trials that drops one record at a different offset from a ``LINK_ERR``
write, a write to the saturated counter between drops in the clocks
before, of and after it, and an ``ID`` read.

``signoff run signoff/tgen_eco1.toml --only lock,design,bench`` passed on
the patched copy: lock 1 of 1, design 14 of 14, and every one of the 12
runs ends BENCH PASS (4.3 s of simulation in all). The same bench on
release 1.1's RTL failed as it must. These are the first failing lines:

.. code-block:: text

   test=link,seed=6       ERROR [clock 3486] LINK_ERR read 0 after a clear with a drop -4 clocks from the response, expected 1
   test=link,seed=6       ERROR [clock 69516] LINK_ERR read 1 after a clear of 0xFFFF between drops, expected 2
   test=registers,seed=7  ERROR [clock 114] ID read 54470100, expected 54470101

Every other run failed on the ``ID`` read alone. Coverage and mutants on
the patched copy passed with 28 of 30 mutants caught over all modules and
19 of 20 in control logic. The survivors are the descriptor-bank mutants
already answered in Cowfish-TGEN test plan, section 7, and the draw put
no mutant on the changed lines.

The bench cannot take the clock of a write from the interface document,
which does not name it. It measures the drop's clock against the write
response at its own ports and takes the write as done four ``clk_core``
clocks before the response (``CLEAR_LEAD``), a figure read from the
patched RTL. Under both releases the sweep reads 0 for early drops and 1
for late ones. Only that assumed clock tells them apart. A change of the
port's write latency needs a new ``CLEAR_LEAD``.

3 Changed registers
===================

``eco/eco_registers.py`` proved 201,638 signals of the two RTL versions
equal and left 4 unproven, which reach the data inputs of two registers:

.. code-block:: text

   unproven link_err_count.d[0]
   unproven u_axi_slave.local_read_data[0]
   unproven u_cfg_bridge.link_err_count.d[0]
   unproven u_intake.link_err_count.d[0]
   changed axi_rdata[0]
   changed link_err_count[0]
   changed u_axi_slave.axi_rdata[0]
   changed u_cfg_bridge.link_err_count[0]
   changed u_intake.link_err_count[0]

The five names are two registers, ``u_intake.link_err_count[0]`` and
``u_axi_slave.axi_rdata[0]``, each also named after the port and block
input that it feeds. The first trial traced only the last unproven
signal, because Yosys's selection stack applies the cone to the top entry
alone. The signals are now joined first, and the trace found the read
data register.

4 Cones and edit
================

The patched netlist (116,739 cells) gives the cones below. The edit
copied them into P13's final database, moved the two data inputs, removed
the gates that lost their loads, and legalized the new cells with every
other cell locked. ``check_placement`` passed.

==================================  =====
Figure                              E04
==================================  =====
Registers with a changed next state 2
Gates in their cones                64
Nets entering the cones             50
Cells added                         64
Dead cells removed                  5
Fill cells removed under new cells  195
Entering nets to be rerouted        50
Edit stage                          68.8 s, 2.2 GB
==================================  =====

The dead cells were ``_129179_`` (OA211x2), ``_127192_`` (AND4x1),
``_129177_`` (OAI22x1), ``_129178_`` (NAND2x1) and ``_127191_`` (NAND2x1).
The first trial of the edit stopped at the first register, because the
database stores the brackets of escaped Verilog names escaped. The stage
now escapes them for its look-ups.

5 Incremental route trial
=========================

``make eco1-route THREADS=10`` ran the flow's incremental route on the
edited database. It held 123,973 routed nets, freed 278 neighbours, and
rerouted 34 of them. The router reported no violation, and no held wire
changed. The stage failed, as its own check must, because the 64 new nets
were left without wires:

.. code-block:: text

   eco_route: 114 signal nets to route, 124251 routed nets held
   eco_route: 0 of 123973 held wires differ from the input
   eco_route: 34 of 278 free nets rerouted, 35 rule check boxes
   eco_route: 0 DRC violations
   eco_route: 64 signal nets without wires
   eco_route: session route failed (935.5 s, 19.0 GB)

The edit made the new nets without global-route guides. The flow's own
ECO stage opens ``global_route -start_incremental`` before its edits and
closes it after the placement, which gives new nets their guides. The
edit stage must do the same before the route is tried again.

6 Open
======

- The cones copy synthesis's own buffers. The count register's cone holds
  a chain of four ``BUFx2`` on ``core_reset``, whose copies were placed up
  to 80 um apart, since each sits at the mean of its far loads. Taking
  buffers out of the copy, and leaving the drive to the repair of the
  touched nets, would cut the cells added and the nets rerouted.
- The cones repeat logic that the database already holds, such as the
  count's saturation detector. The method copies the whole cone by design.
- Repair of the touched nets, a passing incremental route, fill, the reports of
  both modes at SS, TT and FF, SPEF, GDS and views of the ECO, and the
  ECO's sign-off are not written or run. Timing of the edited database was
  not read.
- The frozen check's ``except`` entries for the five dead cells and the
  cut fill are not in signoff/tgen_eco1.toml yet, since their names follow
  the final placement.
- No layout picture of the ECO's cells was made.
