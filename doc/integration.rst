..  ---------------------------------------------------------------------------
..  integration.rst : notes for placing tgen in the chip
..  ---------------------------------------------------------------------------

=========================================
Cowfish-TGEN integration notes
=========================================

1 Block
=======

Cowfish-TGEN (``tgen``) is a hardened ASAP7 block of 470.502 x 97.200 um,
a 5:1 strip that sits between the sequencer on its north side and the
serializer bank on its south side. It takes timed event records from the
sequencer over a credit link, and drives 32 channels of 8-bit serializer
words, one word per channel and ``clk_core`` clock, in four lane groups
that each carry a forwarded clock. Its ports and behaviour are specified
in Cowfish-TGEN interface. The block is placed flat with its memories
inside it, and the chip sees it only through the views of section 12.

Every figure in these notes comes from run P12, the build of release 1.1,
unless it names another run: the generated pin map, memory placement and
output-timing tables, the insertion delays, the scan chains, the power,
the IR drop, the reference registers and the model comparison. Run P12
was built from a clean checkout in an empty folder of its own, and its
database is the one that the release run signs off (Cowfish-TGEN release
note, section 1).

2 Pins and memories
===================

2.1 Pin map
-----------

Signal pins lie on the north and south edges only. The south edge carries
the serializer ports in the serializer's channel order, and the north edge
carries the event link, the AXI4-Lite port, ``sync_in``, the clock and
reset entries at mid-edge and the scan ports over their chains. The LEF
abstract holds the same positions.

.. include:: integration_pins.inc

2.2 Memories
------------

The block holds eight ``fakeram_256x64`` descriptor banks and four
``fakeregfile_128x64`` FIFO memories in one row along the north core edge.
Their organization is given in Cowfish-TGEN specification, section 2.2.
The kit's memories have no layout, so their cells in the GDS are empty
and their timing and power rest on typical-only models.

.. include:: integration_memories.inc

3 Clocks
========

3.1 Clock inputs
----------------

The clocks that the chip supplies and receives are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - Clock
     - Direction
     - Frequency
     - Condition
   * - ``clk_core``
     - in
     - 1.125 GHz
     - from the chip PLL, entering at the middle of the north edge
   * - ``clk_cfg``
     - in
     - 562.5 MHz
     - from the chip divider, every rising edge on a rising edge of
       ``clk_core`` at the block's pins
   * - ``scan_clk``
     - in
     - 100 MHz
     - chip test clock, used in scan shift only
   * - ``fwd_clk[3:0]``
     - out
     - 1.125 GHz
     - ``clk_core`` through a gate beside each lane group's output
       registers, one per group

``clk_cfg`` and ``clk_core`` are timed inside the block as one synchronous
pair with no synchronizer. Both are defined on their ports with a rising
edge at time 0, so the block's timing assumes that every rising edge of
``clk_cfg`` coincides with a rising edge of ``clk_core`` at the pins. Any
offset between the two at the pins adds directly to the setup or the hold
of every path between the domains, which the block closes with the same
27 ps of setup and 8 ps of hold uncertainty as its other paths. The chip
must therefore derive both clocks from one divider tree and balance them
to the block's pins. No functional clock may be asynchronous to another.

3.2 Insertion delay
-------------------

The chip balances its own registers on the block's port paths against the
insertion delay inside the block. The latencies from each clock pin to the
block's registers in run P12, from its clock report
(``make clock-report``), are listed below (ps, nominal delays, with the
pins driven by ``BUFx4_ASAP7_75t_L``).

=====================  =====  ======  =======  ======  ======  =======  ======
Sinks                  Count  SS min  SS mean  SS max  FF min  FF mean  FF max
=====================  =====  ======  =======  ======  ======  =======  ======
clk_core flops, late   18830  275.1   294.2    327.4   179.8   195.6    225.6
clk_core flops, early  18830  255.0   271.9    307.5   168.5   182.6    208.3
clk_core memories      12     270.6   279.1    288.5   180.5   184.8    187.4
clk_cfg flops, late    198    307.6   309.9    312.2   177.0   179.2    181.3
=====================  =====  ======  =======  ======  ======  =======  ======

The port budgets of section 4 count from the mean arrival at the block's
registers. A chip tree that brings its own registers on these paths to
that mean at the block's clock pin meets the budgets as they are signed
off. The constraint views of section 12.4 name the register that stands
for the mean in each clock domain.

4 Port budgets
==============

The block is signed off with every input driven by ``BUFx4_ASAP7_75t_L``
and every output loaded with 5 fF. The chip's part of each path must stay
within the delays below.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Ports
     - Clock
     - Delay outside the block
   * - ``ev_valid``, ``ev_record``, ``ev_credit``
     - clk_core
     - 400 ps in and out (sequencer adjacent)
   * - ``sync_in``
     - clk_core
     - 480 ps (reference across the die)
   * - AXI4-Lite
     - clk_cfg
     - 890 ps in and out
   * - ``rst_core_n``
     - clk_core
     - half the period, 444 ps
   * - ``rst_cfg_n``
     - clk_cfg
     - half the period, 889 ps
   * - scan ports in shift
     - scan_clk
     - half the period, 5 ns

5 Resets
========

5.1 Reset lengths
-----------------

Both resets are synchronous and active low, so their clocks must run
while they are asserted. They are listed below with their minimum lengths
from Cowfish-TGEN interface, section 8.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Reset
     - Clock
     - Minimum length
     - Effect at the ports
   * - ``rst_core_n``
     - clk_core
     - 8 clocks
     - no record accepted while low, ``ev_credit`` and every ``ser_data``
       bit low from the second clock, AXI4-Lite transfers ended from the
       first ``clk_cfg`` edge at which ``rst_core_n`` is low
   * - ``rst_cfg_n``
     - clk_cfg
     - 4 clocks
     - no AXI4-Lite transfer accepted, ``axi_bvalid`` and ``axi_rvalid``
       low from the first ``clk_cfg`` edge at which ``rst_cfg_n`` is
       sampled low

5.2 Reset sequences
-------------------

At power-up both clocks are started first, and both resets are then held
low for at least 8 ``clk_core`` clocks, which is also 4 ``clk_cfg``
clocks. They may be released in any order. The first transfer on each
port may be presented in the first clock after its reset ends.

A core reset alone stops the event link and the AXI4-Lite port. A transfer
that it cuts short ends with SLVERR, unless the core side had completed it,
and a descriptor write ended with SLVERR may or may not have been done. A
configuration reset alone leaves the channels, the time base and the event
link running. It drops a response that the core side holds for the
configuration side and resets ``RELOAD`` and the descriptor staging word.
Memory contents survive both resets, so descriptors written before a reset
stay valid.

6 Event link
============

The sequencer starts from no credits after a core reset. Once
``rst_core_n`` is high, the block pulses every ``ev_credit`` bit eight
times, one pulse a clock, and these credits arrive within 12 clocks of the
end of the reset. The sequencer then holds a credit count per channel,
sends a record only to a channel for which it holds a credit, and adds one
for each pulse. The block returns a credit when a record leaves the
channel's FIFO, or at once for a record dropped for a nonzero reserved
field. A record sent to a full FIFO is dropped and counted in
``LINK_ERR``, and its credit is not returned. Bits 127:92 of every record
must be zero.

A write to ``LINK_ERR`` clears the drops counted before its clock, so
software that reads and then clears ``LINK_ERR`` misses the drops between
the read and the write. The clock of the write is the fourth ``clk_core``
clock before the one whose ``clk_cfg`` edge first shows ``axi_bvalid``
(Cowfish-TGEN interface, section 7.3). Release 1.2 counts the drop of the
write's own clock, which release 1.1 lost.

In release 1.2 ``ACTIVE`` also shows a channel while its record waits in
the FIFO or is read from it. In release 1.1 a record that waited for its
FIFO read behind other channels of its half (up to 15 clocks) was not
shown, so software that polls ``ACTIVE`` for idle channels must allow for
that gap on release 1.1. Driver code that must run on both releases can
tell them apart by the revision in bits 7:0 of ``ID`` (0x00 for release
1.1, 0x01 for release 1.2). The register map is the same.

7 Sync and reload
=================

The chip's timing reference pulses ``sync_in`` to reload the time base
with ``RELOAD``. A reload is prepared as follows:

1. Write ``RELOAD_LO`` and ``RELOAD_HI``, and wait for both write
   responses, since the time base reads the register directly.
2. Pulse ``sync_in`` for one ``clk_core`` clock.
3. Send records for the new time base from the clock of the pulse on.

The count of the second clock after the pulse is the value of ``RELOAD``.
A pulse whose value equals the running count changes nothing, so a
periodic sync from a steady reference does no harm. A pulse that changes
the count cancels every armed edge, train and prefetched descriptor, and
the outputs are low from the first word of the new count. Records accepted
before the pulse are judged by the old count when they are armed, and may
then be cancelled, so they must not carry times of the new time base. The
rules are given in Cowfish-TGEN interface, section 3.3.

The 40-bit count rolls over every 2\ :sup:`40` ticks, 122.2 s, without
effect. Every edge must lie less than 2\ :sup:`39` ticks (61.1 s) ahead of
the count.

8 Serializer interface
======================

8.1 Lane groups
---------------

The south edge carries ``ser_data[255:0]`` and ``fwd_clk[3:0]`` in the
serializer's channel order. The lane groups are listed below.

=====  ==========  ========================  ===============
Group  Channels    Data bits                 Clock
=====  ==========  ========================  ===============
0      0 to 7      ``ser_data[63:0]``        ``fwd_clk[0]``
1      8 to 15     ``ser_data[127:64]``      ``fwd_clk[1]``
2      16 to 23    ``ser_data[191:128]``     ``fwd_clk[2]``
3      24 to 31    ``ser_data[255:192]``     ``fwd_clk[3]``
=====  ==========  ========================  ===============

Channel c is on bits 8c+7 to 8c, and bit 8c is the earliest tick. The
data changes on the rising edge of its group's forwarded clock. The
latency from the tick count to the pins is 5 clocks for every channel.
The forwarded clocks run whenever ``test_mode`` is low, also while the
channels are idle or in reset. In shift mode they are held low and the
data pins toggle with the scan chains, so the serializer must ignore its
inputs while ``test_mode`` is high.

8.2 Output timing
-----------------

At the pins, at SS and FF with OCV, each group's data must lie within
40 ps of its forwarded clock's rising edge, the four forwarded clocks
within 60 ps of each other, and every transition under 40 ps. The
serializer places its own capture point within that window, so the window
is the block's whole budget. The figures hold for a load of 5 fF on each
pin, so the serializer's inputs must sit next to the south edge and load
each pin with no more.

.. include:: integration_output.inc

The spread of the four forwarded clocks with OCV is judged by the skew
report (section 14), with the SDC's 5% derates, as the late arrival of
one clock against the early arrival of another. On the final layout of
the ECO with the ``ACTIVE`` mend (run P15), whose route moved clock wires
over its new cells, it reads 62.9 ps at SS, also a miss, and 29.3 ps at
FF, with a nominal mismatch of 17.2 ps. The data figures are
nominal. OCV on the data window is judged by sign-off timing of
``ser_data`` against the forwarded clocks, with 5% derates, 27 ps of setup
and 8 ps of hold uncertainty. In run P12 that check passes at SS, TT and
FF, with +4.2 ps of setup and +3.1 ps of hold at SS, +4.4 ps of setup and
+17.8 ps of hold at FF, and +5.0 ps and +11.8 ps at TT (sign-off's slack
check) (run P05 missed output hold by up to 68.8 ps
at SS). With 5%
derates each skew grows by 5% of the unshared latency of the data path and
5% of that of the clock path, as derived in Cowfish-TGEN specification,
section 6.2.

9 Scan
======

The block has 16 scan chains, stitched after global placement. The
placed flip-flops are sorted by x and cut into 16 stretches of the strip,
and chain k holds stretch k, from the west. Each chain runs from
``scan_in[k]`` down the west half of its stretch and back up the east half
to ``scan_out[k]``, and both pins lie on the north edge over the stretch.
The flip-flops on the ``clk_cfg`` tree are walked as one run, so a chain
changes clock tree at most once. The memories are not in the chains.

The scan flip-flops (``SDFH``) have an inverted output only, so a chain
inverts its data once for each flip-flop. The chains of run P12, as
traced from the final netlist by ``make scan-shift``, are listed below.
That target shifts a pattern through every chain of the final netlist in
simulation at 100 MHz and compares what leaves each ``scan_out`` pin; on
run P12 all 16 chains pass (Cowfish-TGEN test plan, section 3.5). The
stitching follows placement, so the lengths can move between runs (run
P05 had chain 2 at 1,190 flip-flops and chain 13 at 1,189).

==========================================  ==========  ==============
Chains                                      Flip-flops  Data at output
==========================================  ==========  ==============
0, 1, 2, 3, 4, 5, 9, 10, 11, 12, 14, 15     1,189       inverted
6, 7, 8, 13                                 1,190       not inverted
==========================================  ==========  ==============

The modes are set by two ports as below.

==========  =========  =====================================================
test_mode   scan_en    Effect
==========  =========  =====================================================
0           0          functional mode
1           1          scan shift, every register on ``scan_clk``, every
                       channel clock gate open, ``fwd_clk`` low
==========  =========  =====================================================

``test_mode`` selects ``scan_clk`` for both clock domains and may change
only while the clocks are stopped. Shift is timed at 100 MHz by the shift
constraints. From run P06 on every chain output has a port buffer, so
no ``scan_out`` port shares a net with a functional register any more
(run P05 had none, and ``scan_out[6]`` loaded the register that drives
``ev_credit[4]``, section 13).

10 Power and layers
===================

The supply pins are VDD and VSS, each the whole M8 and M9 mesh of its net
in the abstract. The block routes signals on M1 to M7 and carries power
only on M8 and M9, so the chip may strap onto the mesh anywhere over the
block but must route no signal across it.

The power on the testbench's sustained workload, at the typical corner
(0.70 V), as sign-off's power check reads it, is listed below with the run
that gave each figure. The memories' share comes from their typical-only
models and is an estimate.

======================  ==========  ====
Part                    Power (mW)  Run
======================  ==========  ====
Total                   93.3        P12
Memories (estimate)     66.8        P12
Clock network           10.0        P12
Leakage                 1.8         P12
======================  ==========  ====

The figures are sign-off's power figures of run P12's record run.

Static drop inside the block is limited to 3% per rail from its M9 pins.
It is computed with each of the eight descriptor banks at 1.5 mW and each
of the four FIFO memories at 1.2 mW, 16.8 mW in all, and with the cells at
the workload's power. Run P12 gave 1.28% (8.96 mV) on VDD and 1.42%
(9.95 mV) on VSS, with ideal supplies on the 22 M9 straps of each net
(run P05: 1.28% and 1.32%). From run P07 on the grid joins the M1 and M2
rails by one V1 cut every 0.54 um, where run P05 had one every 36 nm.
The chip grid's own drop to those straps adds to it, so the chip's budget
must leave room for both.

11 Deliverables
===============

The views handed over are listed below. All are built by make from a
clean checkout, and ``make signoff`` rebuilds the block and runs its
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - final layout of ``tgen``, with the memories as empty cells
   * - LEF
     - abstract with the pins as placed, the supply mesh as pins and the
       signal layers blocked
   * - Liberty
     - timing models for the chip top: at SS and at FF, one for max
       analysis (late arrivals) and one for min analysis (early arrivals)
   * - Netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics of the routed block, one file for both corners
   * - SDC
     - functional and scan-shift constraints as the chip reads them
   * - Skew report
     - each lane group's data-to-clock skew, the spread of the four
       forwarded clocks and the output transitions, read from the routed
       database at SS and FF (section 14)

12 Hand-off views
=================

``make views`` writes the views of the routed block to ``build/tgen/views/``
from the final database (``build/tgen/final/6_final.odb``) and its stream.
The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - File
     - View
     - Made by
   * - ``tgen.gds``
     - layout
     - copy of the final stream (``6_final.gds``)
   * - ``tgen.lef``
     - abstract
     - written from the final database by ``flow/views.tcl``
   * - ``tgen_slow.lib``
     - timing model, SS, max analysis
     - ``write_timing_model`` in a session with only the SS Liberty loaded,
       its clock-to-output tables measured at each load (section 12.2)
   * - ``tgen_slow_early.lib``
     - timing model, SS, min analysis
     - ``tgen_slow.lib`` with the early arrivals and fastest transitions of
       the same measurement (section 12.2)
   * - ``tgen_fast.lib``
     - timing model, FF, max analysis
     - ``write_timing_model`` in a session with only the FF Liberty loaded,
       its clock-to-output tables measured at each load (section 12.2)
   * - ``tgen_fast_early.lib``
     - timing model, FF, min analysis
     - ``tgen_fast.lib`` with the early arrivals and fastest transitions of
       the same measurement (section 12.2)
   * - ``tgen.v``
     - netlist
     - ``write_verilog`` without fill and decap cells
   * - ``tgen_pg.v``
     - netlist with supplies
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - ``tgen.spef``
     - parasitics
     - the final extraction (``6_final.spef``), or OpenRCX with the kit's
       rules if that file is missing
   * - ``tgen_func.sdc``, ``tgen_shift.sdc``
     - constraints
     - the block's constraints of each mode, resolved on the final
       database

The abstract, the models and the constraints of release 1.1 are
committed in ``views/release_1.1/`` by ``make views-commit``. Those of
release 1.2, built on the database of ECO ``eco1``, are committed in
``views/`` by ``make eco1-views-commit``. Each file starts with a comment
that names the make targets that wrote and committed it. Sign-off compares the committed files with the ones just
built, and the Liberty figures may differ by 1% or 0.5 ps. Built twice from
the P05 database, at 4 and at 2 threads, every view came out identical,
the netlists included. That test was made on run P05, and no later record
repeats it. Run P08, built from a clean checkout on another machine of
the same kind at the same thread count, repeated run P07's
figures at every stage up to the first hold round on the global routes.
A clean clone built in another folder gave P08's databases byte for byte
through the repair after the clock tree, and different ones from the
shift-mode hold repair on (run P09's record, section 7). The cause was
``optimize_mirroring``, whose result changes from run to run in any
folder (run P11's record, section 1). It is no longer used, and two
builds of one commit in differently named empty folders then gave
identical databases through the global route (run P11). Views rebuilt
from a clean checkout of release 1.0 still need not equal the committed
ones, and a release commits the views of its own build: those in
``views/release_1.1/`` are run P12's, the build of release 1.1. Run P12's databases
equal run P11's, built from another checkout in another folder, through
the placement, the synthesized netlist's source paths aside, and the
detailed route of run T01 gave the same database in two folders (run
records P12, section 4, and T01, section 8). Runs P13 and P14, two more
builds of release 1.1 from empty folders, equal P12 at every stage, the
time stamps of the SPEF and GDS and the netlist's source paths aside
(run records P13 and P14). The views in ``views/`` are those of run P14's
ECO, whose ports, pins and outline are frozen. That ECO lacks the
``ACTIVE`` mend. The mended ECO has no final layout that meets its
aims yet (run records P15 and P16) and no committed views, so views/ is
not yet release 1.2 as the interface states it. Their ``clk_core`` arcs
are within 0.1 ps of release 1.1's. Their ``clk_cfg`` arcs moved by up to
6.8 ps at SS and 3.4 ps at FF, because the ``clk_cfg`` port delays count
from the register nearest the mean clock arrival, which is
``u_axi_slave.axi_rdata[0]`` after the ECO and ``u_axi_slave.w_data[11]``
before it. A top built against release 1.1's views must be timed again
with release 1.2's.
The netlists and the SPEF are not committed.

The two corners of the views are those of sign-off, given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Corner
     - Liberty
     - Parasitics
   * - SS
     - kit's SS cells (0.63 V, 100 C), ``tgen_slow.lib`` and
       ``tgen_slow_early.lib``
     - ``tgen.spef``
   * - FF
     - kit's FF cells (0.77 V, 0 C), ``tgen_fast.lib`` and
       ``tgen_fast_early.lib``
     - ``tgen.spef``

12.1 Abstract
-------------

The abstract has the size of the die and the signal pins as they are
placed, each a 0.024 x 0.192 um shape on M5 at the die edge. The supply
pins VDD and VSS carry every M8 and M9 strap of their nets, 9 on M8 and 22
on M9 each. M1 to M7 are each blocked by one obstruction over the whole
die, pins included, as the kit's memories are, so the chip routes nothing
across the block and reaches it only at its pins. M8 and M9 carry no
obstruction.

12.2 Timing models
------------------

Each model is written from the final database with ``tgen.spef`` and the
functional constraint view, with every clock propagated through the
block's own tree. Each corner is written in a session of its own. With
both corners loaded, OpenSTA gives a generated clock the slow corner's
latency at the fast corner too, and the fast model would carry the slow
clock-to-output, which hides hold failures at the chip.

The constraint view has no ``set_driving_cell``. ``write_timing_model``
keeps the ports' driving cell, which would then enter the model's clock
insertion and its setup and hold arcs, while the chip's timer adds its own
driver a second time. The models hold no derates, port delays or output
loads, because ``write_timing_model`` sets them aside, and the chip applies
its own.

The settings of the model sessions that differ from functional sign-off
are given below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Reason
   * - ``test_mode`` left free
     - OpenSTA passes no rising edge through a clock gate whose enable is
       held high, so with ``test_mode`` at 0 the forwarded clocks would
       have no rising arc. The models therefore hold setup and hold arcs
       from ``test_mode`` to ``clk_core`` and arcs from ``test_mode`` to
       ``fwd_clk``. These carry no transition while the chip holds
       ``test_mode`` at 0 by case analysis in functional timing.
   * - ``scan_clk`` held at 0
     - The clock muxes never pass ``scan_clk`` in functional mode, and it
       would otherwise reach ``fwd_clk`` as data.
   * - Forwarded clocks removed
     - ``write_timing_model`` relates a generated clock's arcs to its own
       output port, and a reader drops such arcs. Without the generated
       clocks, ``fwd_clk[3:0]`` get clock-to-output arcs from ``clk_core``.
   * - Derates and output loads removed, then timed once
     - ``write_timing_model`` takes its clock-to-output arcs from the
       arrivals that the session already holds. Arrivals timed with the
       5 fF loads counted each load twice, up to 28 ps at SS on the P05
       database, a measurement not repeated on later runs.

A rising ``clk_core`` edge only raises ``fwd_clk`` and a falling one only
lowers it. ``write_timing_model`` gives both arcs a table for the other
transition as well, and fills the falling edge's rise with the negated
edge time (about -440 ps). These 16 tables are removed from each model
after it is written, since a chip would take them as edges of the
forwarded clocks.

The chip creates each forwarded clock on the block's pin, as the block's
constraints do on its port. For an instance ``u_tgen``, lane group 0 is
declared as follows.

.. code-block:: tcl

   create_generated_clock -name fwd_clk0 -source [get_pins u_tgen/clk_core] \
       -master_clock clk_core -divide_by 1 [get_pins {u_tgen/fwd_clk[0]}]

Its latency is then the model's arc from ``clk_core`` to ``fwd_clk[0]``.

Each output's clock-to-output tables are indexed by the load that a
reader sees there: the chip's load on the pin plus the pin capacitance
that the model gives the port, which is the wire from the port buffer to
the pin. ``write_timing_model`` fills them by changing the port loads
within one session, but OpenSTA carries a port load that changes after
the parasitics are read into the net's parasitic network only when they
are read again. The wire's share of the delay then stays that of the
first load timed: on P08's FF model, ``ev_credit[1]`` fell 253.9 ps after
``clk_core`` with 5 fF on the pin, against 256.1 ps timed flat with the
5 fF from the start, and the model's transition there was 16.8 ps
against 34.1 ps at the pin. The views script therefore measures every
clock-to-output table itself: for each load of the table's index, every
output gets that load less its pin capacitance, the parasitics are read
again, and the arrival and transition at each pin are taken for each
clock edge. An index load below a pin's own capacitance is never looked
up, since a reader adds that capacitance; those entries keep the shape
that ``write_timing_model`` gave them, moved to meet the first measured
entry. The combinational arcs from ``test_mode`` to ``fwd_clk`` keep
``write_timing_model``'s tables; they carry no transition while the chip
holds ``test_mode`` at 0.

A Liberty arc holds one delay table, and the outputs arrive earlier for
hold analysis than for setup, even with no derate: the kit's cells give
each input pin a capacitance range, of which early timing takes the low
end and late timing the high end, so the block's clock tree and output
paths are faster on the early side (about 23 ps of clock latency at SS at
the output registers on run P08's tree database), and an output fed by
several registers arrives first from the nearest. A model read for hold analysis with the late
arrivals would show the data later than it comes, which hides hold
misses at the chip. Each corner therefore has two models from the same
measurement: ``tgen_slow.lib`` and ``tgen_fast.lib`` hold the late
arrivals and the slowest transitions, for max analysis, and
``tgen_slow_early.lib`` and ``tgen_fast_early.lib`` the early arrivals and
the fastest transitions, for min analysis. Their setup and hold arcs are
the same. The chip reads them as a pair for each corner:

.. code-block:: tcl

   read_liberty -corner ss -max views/tgen_slow.lib
   read_liberty -corner ss -min views/tgen_slow_early.lib
   read_liberty -corner ff -max views/tgen_fast.lib
   read_liberty -corner ff -min views/tgen_fast_early.lib

The models cover functional mode only. Scan shift can be timed flat with
``tgen.v``, ``tgen.spef`` and ``tgen_shift.sdc``. How far the models
follow flat timing is given in section 13.

12.3 Netlists and parasitics
----------------------------

``tgen.v`` holds every cell of the layout except the fill and decap cells
(LEF class CORE SPACER), as the final netlist does. The tap cells remain,
with no connections. ``tgen_pg.v`` holds every cell, fill and decap
included, with its supply pins on ``VDD`` and ``VSS``, for LVS and
power-aware simulation.

ASAP7 has one set of extraction rules, so one SPEF serves both corners and
the Liberty of each corner gives the cell delays. A SPEF for each corner
would be two identical files. The platform gives the power-only layers M8
and M9 no resistance, so they take the values of the extraction rules
before extraction.

12.4 Constraints
----------------

``tgen_func.sdc`` and ``tgen_shift.sdc`` are the block's own constraints
of each mode in the kit's units (ps and fF), resolved on the final
database so that they read without any procedure. They differ from the
block's files in two ways.

* ``set_driving_cell`` is removed, since the chip drives the inputs with
  its own cells.
* The port delays of the block's files count from the mean clock arrival
  at its registers, found by a procedure that sign-off installs. In the views
  each clock's port delays name the register nearest that mean with
  ``-reference_pin``, chosen at SS and FF together, and every clock is
  propagated.

The reference registers of run P12's views are listed below.

==========  ==========================================================
Clock       Reference register clock pin
==========  ==========================================================
clk_core    ``g_channel[15].u_channel.head_time[28]$_DFFE_PP_/CLK``
clk_cfg     ``u_axi_slave.w_data[11]$_DFFE_PP_/CLK``
scan_clk    ``u_timebase_lane_2/count[17]$_SDFF_PP0_/CLK``
==========  ==========================================================

Sign-off itself reads the block's files and picks the register at each
corner alone, so its budgets can differ from the views' by the difference
between those registers' latencies. Read alone on the P05 database at SS,
with the SPEF, that run's ``tgen_func.sdc`` gave a worst setup slack of
+0.5 ps and a worst hold slack of -68.8 ps, the figures of the sign-off of
run P05. This check was made on run P05 only and was not repeated on later
runs, so the views of run P12 have not been timed alone against its
sign-off.

13 Model accuracy and margins
=============================

``make liberty-compare`` times each pair of models against flat timing of
the block at its corner, one corner a session. The model side reads the
late model for max analysis and the early model for min analysis, as a
chip does (section 12.2). Both sides get the same context:
zero port delays, ideal input drive, 5 fF on every output and no derates
or uncertainty. The script compares the setup and hold slack of every
input, the early and late arrival of every output for each launching
clock edge, and the skew of each ``ser_data`` bit against the rising edge
of its forwarded clock. A path that either side lacks fails the
comparison, and so does any figure that differs by more than 1 ps.
``make liberty-compare-selftest`` compares copies of the models with one
setup arc removed from the late model and one clock-to-output arc made
20 ps late in both, which must add exactly those failures. The clocks, ``scan_clk``, ``scan_en``,
``test_mode`` and the unused ``axi_wstrb`` inputs are left out.

The largest differences on the P12 database, from the comparison of its
views rebuilt at commit 6ee396b, are listed below (ps). A
positive figure means that the model makes the path look better than
flat timing does.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Paths
     - SS
     - FF
     - Worst at
   * - Input setup slack
     - +0.0
     - +0.0
     -
   * - Input hold slack
     - +0.0
     - +0.0
     -
   * - Output late arrival
     - -0.2 to +0.2
     - -0.3 to +0.1
     - ``ev_credit[2]`` rise; ``axi_rdata[27]`` (SS) and ``ev_credit[1]``
       (FF) fall
   * - Output early arrival
     - -0.2 to +0.2
     - -0.1 to +0.3
     - ``ev_credit[2]`` rise
   * - ``ser_data`` to ``fwd_clk`` skew, late
     - +0.0
     - +0.0
     -
   * - ``ser_data`` to ``fwd_clk`` skew, early
     - +0.0
     - +0.0
     -

``make liberty-compare`` on run P12's views compared 3,280 figures at each
corner.

Both corners pass with no path missing and no figure beyond 1 ps. Run
P10's models, and P12's first ones, had ``axi_rdata[0]`` 1.0 and 1.1 ps
late at SS: the views script read the capacitance of the ``axi_rresp``
bus group (0) as that of the pin before it, so it measured
``axi_rdata[0]`` without its own 0.68 fF, and ``axi_bresp[0]`` and
``scan_out[0]`` the same way. It now reads pins alone, and the remaining
differences are at most 0.3 ps. Earlier models differed far more, for
causes now removed from the views script:

* Run P05's single model of each corner held the late arrival only, so
  early analysis saw every output 20 to 142 ps later than it comes
  (``axi_wready`` at SS); the early models of section 12.2 answer this.
* ``write_timing_model`` filled the tables by changing the port loads in
  one session, and OpenSTA carries a changed port load into the wire's
  parasitic network only when the parasitics are read again, so the
  tables missed part of the wire's delay at every load but the first: on
  run P08's models the late arrivals were up to 2.2 ps early at 5 fF, on
  ``ev_credit``, with 105 (SS) and 82 (FF) figures beyond 1 ps, and at
  184 fF the tables were up to 90 ps early. The tables are now measured
  at each load (section 12.2).
* P05's ``ev_credit[4]`` was 37 ps later in flat timing, since its
  register also drove ``scan_out[6]`` and that port's load slowed it,
  which a table indexed by the port's own load cannot show. Every
  ``scan_out`` now has its own port buffer.

A chip that times the block from the models should leave the margins
below on the block's ports, beyond its own uncertainty (ps): the largest
difference of each class, rounded up, and at least 1 ps.

=============================================  =====  =====
Margin                                         SS     FF
=============================================  =====  =====
Setup on every output                          1      1
Hold on every output                           1      1
Skew of ``ser_data`` to ``fwd_clk``, each way  1      1
=============================================  =====  =====

The inputs need no margin of their own for the model. The chip's clock
slew and crosstalk at the pins are not part of this comparison, so the
chip keeps at least the block's own 8 ps of hold uncertainty on them.

14 Skew report
==============

The skew report measures the output timing of section 8 on the routed
block at SS and FF. ``make skew-report`` runs ``scripts/corner_report.sh
skew``, which opens one OpenROAD session per corner with
``scripts/skew_report.tcl``. Each session loads the Liberty of one corner
only, because with two corners loaded a generated clock's latency mixes
them. The report passes when both corners pass.

14.1 Inputs
-----------

The inputs are set by the environment variables below.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Variable
     - Default
     - Content
   * - ``REPORT_DB``
     - ``build/tgen/final/6_final.odb``
     - routed database
   * - ``REPORT_SPEF``
     - none
     - parasitics of that database, else extracted in the session
   * - ``REPORT_PARASITICS``
     - ``extract``, or the SPEF when given
     - ``global`` estimates parasitics from global routes, for a database
       that is not yet routed in detail
   * - ``REPORT_DIR``
     - ``build/tgen/report``
     - reports and session logs
   * - ``PLATFORM_SETTINGS``
     - ``build/tgen/synth/platform.tcl``
     - kit files of the synthesis configuration
   * - ``THREADS``
     - 4
     - threads of each session

A session reads the database and the Liberty of its corner, then
``constraints/tgen_func.sdc`` with ``::clock_tree_built`` set to 1, then
the parasitics. Extraction uses the kit's ``rcx_patterns.rules``, with M8
and M9 given the resistance of the extraction rules first.

14.2 Measurement
----------------

The spread of the forwarded clocks is judged with the OCV derates of the
constraints. For every ordered pair of forwarded clocks the report takes
the late arrival of the rising edge of one at its pin, less the early
arrival of the other, less the clock reconvergence pessimism of the two:
the late minus the early arrival of the rising ``clk_core`` edge at the
last pin that their clock paths share (the trunk split, at
``u_core_clock_mux.u_select/Y``). The worst pair must be within 60 ps. The
session then removes the derates, and every other figure is a nominal
delay. No clock uncertainty enters the report. The data window with OCV
and uncertainty is judged by sign-off timing of ``ser_data`` against the
forwarded clocks. The case analysis on ``test_mode`` is
lifted, for the reason given in section 12.2, so that ``fwd_clk[3:0]``
carry their clocks.

For each ``ser_data`` bit the report takes the arrival of its rising and
its falling transition at the pin, launched by a rising edge of
``clk_core``. It subtracts the arrival of the rising edge of the group's
forwarded clock at its ``fwd_clk`` pin, launched by the same edge. Early
arrivals are compared with early arrivals and late with late, so the clock
path that the data and the forwarded clock share cancels. A positive skew
means that the data changes after the clock edge.

The nominal spread of the forwarded clocks is the latest minus the
earliest of their four rising edges at the pins, taken once for early and
once for late arrivals, and the larger is reported. At SS it is held to
the 23 ps mismatch budget of Cowfish-TGEN specification, section 5. The transition at a pin is the
larger of its rise and fall slew in the late analysis.

A figure that cannot be measured fails the report. This covers a missing
file or port, a pin that no edge of its clock reaches, a value that does
not parse, and a net with loads but no parasitics.

14.3 Output
-----------

Each corner's report names the database and the parasitics, then lists the
four forwarded clocks with their nominal early and late arrival and the
nominal spread, and the 12 ordered pairs with their derated late and early
arrival, pessimism, spread with OCV and common pin. A table of the lane
groups follows, with the columns below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Column
     - Content
   * - Min, Max
     - least and greatest skew over the group's 64 bits, both transitions
       and both analyses (ps)
   * - Worst, Worst bit
     - skew of the largest magnitude, with its bit, transition and analysis
   * - Transition, Pin
     - largest transition among the group's data pins and its forwarded
       clock pin, with that pin (ps)

One line follows for each limit, starting with PASS or FAIL and the
corner. The last line counts the limits that failed. The reports of both
corners are collected in ``build/tgen/report/skew_report.rpt``. The exit
status of each session is given below.

======  ===========================================
Status  Meaning
======  ===========================================
0       every limit met
1       at least one limit exceeded
2       a figure could not be measured
======  ===========================================

The driver exits with 1 unless both corners give 0.

14.4 Self-test
--------------

``make skew-report-selftest`` shows that a late bit is caught. It writes a
copy of the database in which ``ser_data[141]`` (lane group 2) is driven
through 12 added ``BUFx2`` cells, with the global routes of the edited nets
redone and their detailed wires removed. The SS report of the copy must
exit with status 1, fail lane group 2 at ``ser_data[141]``, and read as the
report of the original for the other groups and the forwarded clocks. A
second copy delays the forwarded clock that arrives last by one
``BUFx2`` ahead of its pin, about 26 ps at SS. Its nominal spread must
stay under 60 ps, its spread with OCV must fail on that clock and read at
least 15 ps above the original's, whatever the original's verdict, and the
other groups must read as in the original. The original's spread with OCV
fails at SS on the delivered layout (section 8.2), so the second copy is
judged by its failure on the delayed clock and by the 15 ps. The edited nets are exempt from the check for parasitics.

14.5 Limits of the report
-------------------------

The report covers functional mode only, with the 5 fF load of the
constraints on every pin. Because its data figures compare early with
early and late with late, they leave out the pessimism between the two
analyses on the unshared paths, which the timer's own check keeps. The
same holds for the OCV derates on the data figures. A SPEF given to the report is taken to belong to the
database. Parasitics estimated from global routes serve development only,
and the header of every report names the parasitics that it used.
