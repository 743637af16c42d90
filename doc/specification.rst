..  ---------------------------------------------------------------------------
..  specification.rst : plan, floorplan and clocking of tgen
..  ---------------------------------------------------------------------------

==========================
Cowfish-TGEN specification
==========================

1 Design
========

Cowfish-TGEN is the edge engine of a precision timing SoC for test
instruments. It is built in ASAP7 as one flat block (top module ``tgen``)
that runs at 1.125 GHz. Each ``clk_core`` clock of 888.9 ps is divided into
eight ticks of 111.1 ps, and each of the 32 channels drives one 8-bit
serializer word per clock, so the block delivers 256 bits a clock, or
288 Gb/s. The behaviour at the ports and registers is specified in
Cowfish-TGEN interface and is not repeated here.

Event records arrive from the sequencer on the north edge over a credit
link, one per clock at most. The intake checks each record and writes it
into its channel's FIFO, held in one of two FIFO halves of 16 channels. The
read arbiter of a half moves a channel's oldest record into the channel's
head register. The channel engine arms the record, places its pulse and,
for a train, steps through descriptors fetched from its descriptor bank.
Each channel compares its pending edges with a copy of the time base and
builds one word per clock, which the output registers of its lane group
drive to the serializer bank on the south edge, together with the group's
forwarded clock. Descriptors and status registers are reached through an
AXI4-Lite port on the half-rate ``clk_cfg``.

The main figures of the block are listed below.

=====================  ===================================================
Figure                 Value
=====================  ===================================================
Core clock             1.125 GHz (888.9 ps), 8 ticks of 111.1 ps
Configuration clock    562.5 MHz, synchronous 2:1 with the core clock
Channels               32, in 4 lane groups of 8
Output                 256 bits a clock (288 Gb/s)
Event records          1 a clock
Tick-to-pin latency    5 clocks, equal for every channel and edge
Standard cells         about 50,000 instances (estimate)
Memories               8 ``fakeram_256x64``, 4 ``fakeregfile_128x64``
Sizing parameter       ``PENDING_EDGES``, even, 2 to 6 (section 2.8)
Layers                 signals on M1 to M7, power only on M8 and M9
=====================  ===================================================

2 Units
=======

2.1 Unit list
-------------

The units are listed below in data-flow order. Each is one module in its
own file under ``rtl/``, and the layout scripts find them by the instance
names given.

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 12 32

   * - Unit
     - Module
     - Instances
     - Clock
     - Function
   * - Time base
     - ``tgen_timebase``
     - ``u_timebase``, ``u_timebase_lane_0`` to ``_3``
     - clk_core
     - 40-bit tick count and reload, one register copy per lane group
   * - Event intake
     - ``tgen_intake``
     - ``u_intake``
     - clk_core
     - pin registers, reserved-field and full checks, steering, credit
       counters, ``LINK_ERR``
   * - Event FIFO
     - ``tgen_event_fifo``
     - ``u_fifo_0``, ``u_fifo_1``
     - clk_core
     - one per half (channels 16h to 16h+15), two memories, pointers, read
       arbiter
   * - Configuration slave
     - ``tgen_axi_slave``
     - ``u_axi_slave``
     - clk_cfg
     - AXI4-Lite slave, ``ID``, ``RELOAD``, descriptor staging word
   * - Configuration bridge
     - ``tgen_cfg_bridge``
     - ``u_cfg_bridge``
     - both
     - request and response transfer, core-side register decode
   * - Descriptor bank
     - ``tgen_desc_bank``
     - ``u_bank_0`` to ``u_bank_7``
     - clk_core
     - one memory, slot rotation over four channels and configuration
   * - Channel engine
     - ``tgen_channel``
     - ``g_channel[0]`` to ``[31]``, each ``u_channel``
     - gated clk_core
     - head register, descriptors, accumulator, pulse queue, placement
   * - Lane output
     - ``tgen_lane_out``
     - ``u_lane_out_0`` to ``_3``
     - clk_core
     - 64 output registers and the forwarded-clock gate of a group
   * - Clock muxes
     - ``tgen_clock_mux``
     - ``u_core_clock_mux``, ``u_cfg_clock_mux``
     -
     - select ``scan_clk`` when ``test_mode`` is high
   * - Wrappers
     - ``tgen_clock_gate``, ``tgen_sram_sp``, ``tgen_sram_1r1w``,
       ``tgen_prefix_add``
     - inside the units
     -
     - kit clock gate, memories and the accumulator's adder

2.2 Memories
------------

The memories are listed below. Each sits behind a wrapper whose ports are
the design's, and the macro instance is ``u_macro`` inside it
(``u_bank_b/u_sram/u_macro``, ``u_fifo_h/u_memory_low/u_macro`` and
``u_fifo_h/u_memory_high/u_macro``). Simulation uses models in ``models/``
with the LEF's pins. Memory contents are not reset.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 8 40

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Organization
   * - Descriptor bank
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0
     - 8
     - address {channel[1:0], index[5:0]}, bank b serves channels 4b to
       4b+3
   * - Event FIFO
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     - 4
     - address {channel[3:0], entry[2:0]}, memories 2h and 2h+1 hold bits
       63:0 and 91:64 of half h

Only record bits 91:0 are stored. The write masks are constants, so the
mask pins do not switch. Both clocks of a register file and the clock of
every bank are the free core clock.

2.3 Event path
--------------

The event path of an uncontended record is given below, with clock 0 the
clock of acceptance.

=======  ===============================================================
Clock    Step
=======  ===============================================================
0        ``ev_valid`` and ``ev_record`` registered at the pins
1        reserved-field and FIFO-full checks, steering by channel bit 4
2        write into both memories of the half, count updated
3        earliest grant by the read arbiter, memory read, credit counted
4        ``head_load``, head register loaded at the end of the clock
5 on     first pulse computed and written to the pulse queue (armed)
=======  ===============================================================

The read arbiter grants one channel a clock, round robin among channels
whose head register is empty, whose count is not zero and which have no
read in flight. The read-in-flight bit is set at the grant and cleared when
the head loads. It and the arbiter run on the free clock. Arming is
expected near clock 8, and Cowfish-TGEN interface, section 4.4, bounds it.
A memory never reads an entry in the clock in which it is written.

2.4 Channel engine
------------------

Each channel runs in its own frame, in which ``tick_next`` during clock k
is the count of clock k+1. Its pipeline has the stages below.

1. Head register. The record's bits 86:0 load at the end of the
   ``head_load`` clock.
2. Descriptors. The channel holds the active descriptor and two
   prefetched ones. The first descriptor of a train is fetched when the
   record is armed, or from the head register once the previous train has
   ended. The next fetch is requested when a prefetch register loads and
   the last descriptor fetched has its chain flag set and a nonzero repeat
   count. One fetch is outstanding at most, and its data arrives two clocks
   after the grant.
3. Accumulator. ``acc`` is the rise time of the next pulse. Each clock it
   is loaded from the record or stepped by a sum chosen among the
   precomputed Pc, Pn, 2Pc, Pc+Pn and 2Pn (c the active descriptor, n the
   next). The loop is one 40-bit prefix add (``tgen_prefix_add``) and one
   2:1 select, and its select signals come from flip-flops. The step covers
   zero, one or two pulses, as many as there are free queue slots, and
   crosses descriptor boundaries without a gap. When the descriptor that a
   step needs is not loaded, the accumulator stalls and the pulses that
   follow are placed late.
4. Pulse generation. The rise and fall times of the new pulses (``acc``,
   ``acc`` + W, ``acc`` + P, ``acc`` + P + W, with the sums P + W
   precomputed) are formed with their due and on-time flags, from a full
   37-bit modular compare of bits 39:3 with ``tick_next``.
5. Pulse queue. The queue holds ``PENDING_EDGES``/2 slots, each a rise and
   a fall of 40 bits with their flags and a rise-placed bit. New pulses are
   written at the tail of the circular buffer through a 2:1 select per
   slot. A slot is free again in the clock in which its fall is placed.
   Stored flags are updated as on-time-next = (t[39:3] = ``tick_next``)
   and due-next = due or on-time-next, which holds because the count
   advances by one unit of bits 39:3 a clock and a reload empties the queue.
6. Placement. Edges leave from the head in generation order under the rule
   of Cowfish-TGEN interface, section 6.2. The bit of each edge is a prefix
   maximum over at most ``PENDING_EDGES`` 3-bit positions, and the word is
   formed by toggling the level at each placed edge. A late or clamped edge
   sets the late flag.
7. Output. The word register holds the word of clock k during clock k+1,
   and the lane output register drives it to the pins one clock later.

With rises at least 4 ticks apart, a word of 8 ticks is touched by at most
three pulses, one running in from the previous word and two rising inside
it. Three slots (``PENDING_EDGES`` = 6) therefore keep every pulse that
touches the next word in the queue at two pulses a clock, two slots keep
one pulse a clock at periods of 8 ticks or more, and with one slot a pulse
enters only after the previous fall is placed. The resulting rate limits
are given in Cowfish-TGEN interface, section 5.4.

With one slot the next pulse is written at the end of the clock in which
the previous fall is placed, and its edges are placed from the next clock
on. A rise in the same word as that fall is therefore late and goes to
bit 0 of the next word. The pulse is ready in the edge stage by then when
its period and width are under 32 ticks, because a pulse may enter the
queue only once its rise is less than 16 clocks ahead, and this near flag
is predicted from the previous rise when the pulse is loaded. A longer
period or width waits one clock for the pulse's own compare. Cowfish-TGEN
interface, section 5.5, gives the resulting output of trains beyond the
period limit.

A reload (``reload_next`` high) empties the queue, drops the train and the
prefetched descriptors, sets the level low and arms nothing in that clock.
The head register is kept, and data of a fetch granted before the reload is
discarded.

2.5 Descriptor banks
--------------------

A bank serves its four channels in turn. A free-running 2-bit slot count
gives channel 4b+s the clocks in which it equals s. In slot s, a waiting
configuration access takes the slot if channel 4b+s has no fetch waiting
or if the access has waited 4 clocks, and otherwise the channel's fetch
takes it. The memory is read at the end of the grant clock, the bank
registers the data at the end of the next, and ``desc_valid`` is high two
clocks after the grant. A fetch therefore waits at most 4 clocks for its
slot, and 8 when a configuration access takes the slot first.

2.6 Time base
-------------

The master copy (``u_timebase``) lies in the middle of the north row. It
registers ``sync_in`` at the pin and loads ``RELOAD`` into the count in the
next clock instead of advancing, with a reload flag set when the loaded
value differs from the advanced one. Each lane copy is one register stage
of the count and the flag, placed on the way to its group, and each
channel holds a second stage of its own, so all 32 channels see the
master's value of clock k-2 as ``tick_next`` in clock k. The channel's
stage keeps the wide compare inputs local to the channel, and it runs on
the channel's gated clock, because the channel reads it only while busy.
The count of clock m is placed by the channels in clock m+3, held in the
word registers in m+4 and driven by the lane registers in m+5.

2.7 Configuration path
----------------------

The AXI4-Lite slave runs on ``clk_cfg`` and holds ``ID``, ``RELOAD`` and
the descriptor staging word. It passes accesses to ``LATE``, ``LINK_ERR``,
``ACTIVE`` and the descriptor window to the core through the bridge. A
request is held until the core side takes it and a response until the
configuration side samples it. No synchronizer is used, because the two
clocks are synchronous with aligned rising edges, and every path between
them is timed in one core period. The core side drives the per-channel
``late_clear`` pulses, the ``LINK_ERR`` clear and the descriptor requests
of each bank. ``RELOAD`` is quasi-static and is read directly by the time
base.

2.8 Sizing parameter
--------------------

``PENDING_EDGES`` sets the edges held per channel, in pulse slots of two,
and is even from 2 to 6. It is set, after the first synthesis at full
size, to the value whose instance count comes nearest the
50,000-instance estimate. The counts measured at each value are given in
the synthesis record in ``runs/`` (run S01: 119,437, 124,467 and 219,366
cells for 2, 4 and 6), so the RTL default is 2. The size limit of 100,000
cells is twice the estimate and sign-off accepts 1.5 times it, so the
count is reported against the estimate and not against that ceiling.
Cowfish-TGEN interface, section 5.4, gives the rate limits for each value.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below under their SDC names.

============  ==============  ==========  ==================================
Clock         Port            Period      Source and relation
============  ==============  ==========  ==================================
clk_core      ``clk_core``    888.9 ps    chip PLL
clk_cfg       ``clk_cfg``     1777.8 ps   chip divider, 2:1, edges aligned
fwd_clk0..3   ``fwd_clk[g]``  888.9 ps    generated at the port from
                                          clk_core, divide by 1
scan_clk      ``scan_clk``    10 ns       chip test clock, shift only
============  ==============  ==========  ==================================

``u_core_clock_mux`` and ``u_cfg_clock_mux`` select ``scan_clk`` for both
domains while ``test_mode`` is high. No functional clock is asynchronous to
another.

3.2 Clock gating
----------------

Each channel has one clock gate (``tgen_clock_gate``, the kit's
``ICGx1_ASAP7_75t_R``) with its test enable on ``scan_en``. It is enabled
while any of the following holds:

* the channel holds a record, a train, a descriptor or a pending edge,
* a FIFO read for the channel is in flight or its head register is
  loading,
* ``late_clear`` is high,
* the core reset is asserted,
* one clock after all of these have ended, so that the word register
  loads the idle level.

The intake, the FIFOs with their arbiter, the banks, the time base and the
lane output registers run on the free core clock. The forwarded clock of
group g is the core clock through a gate beside the group's output
registers, enabled while ``test_mode`` is low, with its test enable tied
low so that shift mode holds it low.

3.3 Resets
----------

Both resets are synchronous and active low, because the kit's scan
flip-flops have no asynchronous reset. ``rst_core_n`` and ``rst_cfg_n``
are registered once in their own domain to give the internal resets, and
the intake qualifies acceptance with the raw ``rst_core_n`` so that no
record is taken while it is low. The AXI slave registers the core reset
on ``clk_cfg``.

The minimum lengths of Cowfish-TGEN interface, section 8, cover the longest
chain of each reset. A core reset passes its register in one clock, resets
every core register in the next, with the channel gates held open, and is
seen by the AXI slave at the next ``clk_cfg`` edge and its register, at
most four core clocks later. The configuration reset needs its register,
one clock of the slave, and one core clock for the bridge to drop a held
response. After the core reset ends, the credit counters send the eight
credits of every channel in about the first ten clocks, within the 12 that
Cowfish-TGEN interface, section 4.2, allows.

3.4 Modes
---------

The two modes are listed below. ``test_mode`` changes only while the
clocks are stopped.

=======  ===========  =========  ====================  ==============  ==========================
Mode     test_mode    scan_en    Register clocks       ``fwd_clk``     Constraints
=======  ===========  =========  ====================  ==============  ==========================
func     0            0          clk_core, clk_cfg     running         ``constraints/tgen_func.sdc``
shift    1            1          scan_clk              held low        ``constraints/tgen_shift.sdc``
=======  ===========  =========  ====================  ==============  ==========================

4 Floorplan
===========

4.1 Outline
-----------

The outline is a 5:1 strip between the sequencer on the north and the
serializer bank on the south. The core holds the cell and macro area at
52% utilization. The macros take 8 x 16.72 x 42.0 + 4 x 8.36 x 33.6 =
5,617.9 + 1,123.6 = 6,741.5 um2. With the estimate of 10,000 um2 of cells,
the core is 16,741.5 / 0.52 = 32,195 um2, and a 5:1 strip of that area is
80.2 um high. The height is rounded to 2.16 um, a common multiple of the
0.27 um rows and the 0.048 um M4 tracks, which gives 79.92 um (37 steps),
and the width then carries the exact area on the 0.054 um site grid,
32,195 / 79.92 = 402.84 um. The die adds 2.16 um on every side, so it is
407.16 x 84.24 um. The outline is recomputed in the same way from the
measured cell area of the synthesized RTL, and is fixed at RTL freeze.
The figures of sections 4.2 and 4.3 are those of the estimate, with W the
core width and positions from the core origin, except the macro table,
which gives the placement of run P02.

The synthesis of run P02 at ``PENDING_EDGES`` = 2 gave 15,773 um2 of cells,
1.58 times the estimate. The same rule then gives a core of
466.182 x 92.880 um (5.02:1) and a die of 470.502 x 97.200 um (run P02).

4.2 Channel columns and lane groups
-----------------------------------

Channels run west to east in channel order. Channel c occupies a column
of W/32 = 12.59 um centred at x = (c + 0.5) W/32, with its output
registers at the south edge under its ``ser_data`` pins. Lane group g spans
x = g W/4 to (g + 1) W/4, 100.71 um, with its forwarded-clock gate and
lane tap at the centre. Each column has (32,195 - 6,741.5) / 32 =
795 um2 of core outside the macros, against an average of 10,000 / 32 =
313 um2 of cells, so the local density is about 39% on the estimate.

4.3 Macro row
-------------

The macros form one row flush with the north core edge, so the banks
reach down to y = 79.92 - 42.0 = 37.92 um and the FIFO memories to
46.32 um, and each channel keeps the 37.9 um below the banks. Bank b is
centred over channels 4b to 4b+3, at x = (b + 0.5) W/8, and the banks stand
W/8 - 16.72 = 33.64 um apart. FIFO pair h stands over the boundary of lane
groups 2h and 2h+1, at x = (2h + 1) W/4, with its two memories back to back
1.08 um apart. Every macro has its signal pins on one side (M4). Each
memory's pins face away from the FIFO pair of its half, so the pair feeds
its 16 channels both ways and no two pin edges face each other, and the
middle gap, which holds the intake, the master time base, the AXI slave and
the clock entries, keeps its own logic.

The placement of run P02 is listed below, as the lower-left corner in die
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 14 18

   * - Macro
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - banks 0, 1, 4, 5
     - 22.950, 81.216, 256.014, 314.280
     - 53.040
     - R0
     - west
   * - banks 2, 3, 6, 7
     - 139.482, 197.748, 372.546, 430.866
     - 53.040
     - MY
     - east
   * - FIFO low memories, halves 0 and 1
     - 109.782, 342.900
     - 61.440
     - R0
     - west
   * - FIFO high memories, halves 0 and 1
     - 119.232, 352.350
     - 61.440
     - MY
     - east

The x values are lower-left corners, snapped to the manufacturing grid by
the floorplan script. A FIFO memory's pins face a 7.38 um gap whose other
side is the pinless edge of a bank. The kit's memories need 50 ps of hold
at every input, about five ``BUFx2`` cells each. At 50% density along the
pin edge this takes 5 x 74 x 0.073 / (0.5 x 42.0) = 1.3 um for a bank and
5 x 80 x 0.073 / (0.5 x 33.6) = 1.7 um for a FIFO memory, counting the
switching inputs only, so every gap holds them. Signal routes from north
pins cross the macros on M5 to M7, since the macros block M1 to M4 only.

4.4 Pins
--------

The pins are placed as below, on M5 for both edges. The south order is
the serializer's channel order.

.. list-table::
   :header-rows: 1
   :widths: 14 44 8 34

   * - Edge
     - Ports
     - Count
     - Position
   * - south
     - ``ser_data[255:0]``
     - 256
     - bit 8c+s at x = (c + (s + 0.5)/8) W/32, pitch W/256 = 1.57 um
   * - south
     - ``fwd_clk[3:0]``
     - 4
     - ``fwd_clk[g]`` at x = (g + 0.5) W/4, the centre of its group's data
       pins
   * - north
     - ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``,
       ``sync_in``, ``ev_valid``, ``ev_record[127:0]``, ``ev_credit[31:0]``
     - 166
     - centred on x = W/2
   * - north
     - AXI4-Lite
     - 114
     - beside the event link
   * - north
     - ``scan_clk``, ``test_mode``, ``scan_en``
     - 3
     - middle
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - ``scan_in[k]`` and ``scan_out[k]`` over chain region k, x = k W/16
       to (k + 1) W/16

The north edge carries 315 pins and the south edge 260, and the east and
west edges carry none.

4.5 Layers
----------

Signals and clocks are routed on M2 to M7 and the clock tree on M4 to M7.
M8 and M9 carry power only, and M1 is used inside cells and for the rails.

5 Clock tree
============

5.1 Targets
-----------

The clock-tree targets at SS are listed below, with the reason for each
that is not the specification's own.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Target
     - Value
     - Reason
   * - clk_core insertion delay
     - at most 350 ps
     - specification
   * - clk_core skew
     - at most 80 ps
     - specification
   * - Port registers from the mean arrival of their clock, SS and FF
     - within 35 ps
     - sign-off allows 5% of 888.9 ps, 44.4 ps
   * - Lane group, common point to the pins, cells included
     - as short as the two-level subtree allows (about 115 ps at SS)
     - output window (section 6.2)
   * - Lane group, spread over its 64 registers and gate
     - at most 10 ps
     - output window (section 6.2)
   * - Lane tap output after the trunk split
     - at most 240 ps
     - forwarded clocks (section 6.3)
   * - Mismatch between the four forwarded clocks, before OCV
     - at most 23 ps
     - forwarded clocks (section 6.3)

5.2 Structure
-------------

The clk_core tree starts at ``u_core_clock_mux`` beside the north clock
pin. Four trunk branches run from it down the middle gap to a row below
the macros, at 30% of the core height, and then east and west to the
centre of each lane group. Each branch has a root buffer beside the mux
and two trunk buffers evenly spaced along it (``BUFx16f``, SLVT), and ends
in two taps: a clock tap (``BUFx24``, SLVT) for the registers of its
quarter of the core and a lane tap (``BUFx16f``, SLVT) in the south rows
for its lane group. The four branches therefore have equal buffers. The
trunk nets, the lane taps' nets and the half buffers' nets are routed on
M5 to M7 at twice the spacing and at the layer's own width, because M4 to
M7 forbid even multiples of the minimum width and M5 takes only straight
rectangles. Run P06 drew them at twice the width as well, which broke
those rules (runs/P06_closure.rst). The muxes and the channel
gates are taken to SLVT (``AO22x2``, ``ICGx2``), since they lie on every
path.

CTS builds the tree below each clock tap, below each channel's clock gate
and below the ``clk_cfg`` mux. Each channel gate is then taken off the
leaf that CTS gave it and hung on the clock tap of its quarter through a
``BUFx4`` (SLVT) of its own beside it. The registers below the 32 gates
are most of the block, and this takes the levels above the gate out of
their insertion delay. The memories' clock pins are taken off the tree
while CTS runs, and each memory is then hung on the clock tap of its
quarter through a ``BUFx8`` (SLVT) beside its clock pins.

Each lane group's 64 output registers (``SDFHx4``, SLVT) are placed in the
second and third rows of the core, even and odd pins in turn, since the
register is wider than the pins' pitch of 1.488 um, each directly above
its own ``ser_data`` pin, with
its output inverter (``INVx1``, SLVT) and its port buffer (``BUFx6f``,
SLVT) below it in the bottom row. These cells, the
forwarded-clock gate and its port buffer are fixed before global
placement, so that all 256 data paths are drawn alike. A register whose
scan output leaves for a flip-flop more than 2 um away drives it through a
buffer beside it, which loads the register like a neighbour's scan input.
The lane tap at the group's centre is the point where data and forwarded
clock part. It drives the forwarded-clock gate (``ICGx1``, SLVT) and two
half buffers (``BUFx8``, SLVT), each half buffer drives the rib buffers
(``BUFx6f``, SLVT) of four channels, and each rib buffer clocks the eight
registers of its channel from the channel's centre. Every cell below the
lane tap is SLVT and of the fastest kind that fits, since OCV takes a
tenth of these latencies from the output window (section 6.2).

The tree builder places each leaf buffer among most of its cluster's
registers, and the others can lie up to the cluster's diameter of 40 um
away. The registers of a leaf that lie more than 30 um from its buffer
are therefore moved to a copy of the buffer at their centre, fed from the
same net, so that they keep the leaf's depth in the tree. In run T01 one
leaf below channel 8's gate held 8 registers 39 um from its buffer, which
read 72.8 ps of clock slew at TT, over sign-off's 60 ps. A diameter of
30 um was tried as well, and it raised the skew at the tree stage from
33 to 53 ps (run record T01, section 7).

CTS balances each net that it builds on its own. A last step therefore
measures the mean arrival at SS, on placement estimates, of every group of
sinks: the registers below one channel gate, below one lane tap or below
one leaf buffer, and each memory. It brings the register groups into a
window from 290 to 310 ps and the memories into one 15 ps earlier, since
a memory's clock-to-output of about 240 ps (derated) gains from the
earlier clock. The window has a fixed ceiling above the latest group
before balance (305.4 ps in run P11) and is about one ``BUFx2`` stage
wide. Each round adds stages ahead of the pin that feeds a group under the
window, takes stages out of a group over it, and legalizes, and rounds
repeat until none changes. Legalizing a chain of a dozen stages moved it
by more than one stage in run P11, where the balance added stages only and
aimed at the latest group as it came out. A register that shares its net
with the inputs of lower clock buffers first gets a leaf buffer of its
own, because a delay ahead of that net would also move every subtree
below it. In run P11 three stages for one such register came on top of
the stages of the 14 leaves below it, which reached 361 ps. The port
registers are then near the mean arrival without a branch of their own.

The ``clk_cfg`` tree is balanced into the same window as clk_core. Its
registers exchange data with clk_core registers through the
configuration bridge and the AXI slave, and its scan chains join clk_core
chains, and these paths are timed as one synchronous pair (section 6.1).
The built ``clk_cfg`` tree arrives about 200 ps before the core window,
and an earlier ``clk_cfg`` would take that much from the hold of every
path from ``clk_cfg`` to clk_core. The common delay therefore goes in
once, as one chain of ``BUFx2`` stages ahead of the tree's root buffer, so
that its legalization moves every ``clk_cfg`` register alike. The 16
leaves, which the tree builder brings within about 3 ps of each other,
are then balanced like any other group. In run T01 they came out at
304.5 to 307.0 ps. The flow's final reports give the worst setup
and hold of the crossing paths both ways, in both modes at SS and FF.

6 Timing budgets
================

6.1 Paths
---------

The main budgets at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup
uncertainty are listed below. The memories' Liberty is typical only, so
their delays are derated by 10%.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Path
     - Arithmetic
     - Budget
   * - Event link input to its register
     - 888.9 - 400 - 27
     - 461.9 ps, register at the pins
   * - ``ev_credit`` register to pin
     - 888.9 - 400 - 27
     - 461.9 ps, register at the pins
   * - ``sync_in`` to its register
     - 888.9 - 480 - 27
     - 381.9 ps, register at the pin
   * - AXI4-Lite inputs and outputs
     - 1777.8 - 890 - 27
     - 860.8 ps
   * - ``rst_core_n`` to its register
     - 888.9 / 2 - 27
     - 417.5 ps
   * - Between clk_cfg and clk_core, either way
     - 888.9 - 27
     - 861.9 ps
   * - Memory read to register
     - 888.9 - 27 - 218 x 1.10
     - 622 ps of wire, setup and skew
   * - Register to memory input
     - 888.9 - 27 - 50 (setup)
     - 812 ps, and 50 ps of hold
   * - Accumulator loop
     - 888.9 - 27 - 50.1 (clock to Q) - 28.9 (setup)
     - 783 ps, of which the add and select take under 600 ps

Long paths are fixed in the RTL before the floorplan freezes. The first
placed netlist, with scan flip-flops, clock gates, OCV and uncertainty,
must be within 5% of the period (44 ps) at SS.

6.2 Output window
-----------------

The data of a lane group must change within 40 ps of its forwarded
clock's rising edge at the pins, at SS and FF. With 27 ps of setup and
8 ps of hold uncertainty, the data may change from 32 ps before (40 - 8) to
13 ps after (40 - 27) the clock, a window of 45 ps. Let L be the latency of
each path below the point where the data and clock paths part. OCV of 5%
then takes 0.1 L from each end, so the window is 45 - 0.2 L. L runs from
the common point through the register or the gate, the matching delay and
the port buffer to the pin. L = 120 ps leaves a window of 21 ps, from -20
to +1 ps, for the spread of the bits and the error of the matching.

The cell delays at SS from the kit's Liberty tables, rise and fall at the
cell's output, with the input slew and load listed, are below (ps).

==========================================  ============  ============  ============
Stage                                       SLVT          LVT           RVT
==========================================  ============  ============  ============
``SDFHx4`` clock to QN, 20 ps, 1.5 fF       43.2 / 41.5   52.5 / 52.9   69.5 / 73.1
``SDFHx1`` clock to QN, 20 ps, 1.5 fF       51.5 / 49.1   63.5 / 62.7   84.5 / 86.2
``INVx1``, 20 ps, 1.2 fF                    12.4 / 10.0   14.9 / 12.4   18.4 / 15.9
``BUFx6f`` into 5 fF, 15 ps                 17.7 / 19.0   21.3 / 22.9   27.1 / 29.5
``BUFx4`` into 5 fF, 15 ps                  27.5 / 29.9   32.6 / 36.2   41.5 / 47.2
``BUFx2`` into 0.6 fF, 10 ps                15.2 / 16.7   18.1 / 20.3   23.2 / 26.6
==========================================  ============  ============  ============

The data path from the register's clock pin to the pin is therefore
71.6 ps for a rising and 72.2 ps for a falling bit with an ``SDFHx4``,
an ``INVx1`` and a ``BUFx6f``, all SLVT. With an LVT ``SDFHx1``, an RVT
inverter and an LVT ``BUFx4``, as in run P06, it was 113.7 and 115.6 ps.
Both the latency and the difference between the two edges narrow the
window, since setup binds the later edge and hold the earlier one. Every
cell below the lane tap is therefore SLVT and of the fastest kind that
fits (section 5.2).

The subtree below the common point has two buffer levels: two half
buffers (``BUFx8``) at the quarter points of the group and eight rib
buffers (``BUFx6f``) at the channel centres, each on a short mirrored net
(section 5.2). Its delay is therefore made of cells rather than wire, and
every register sees nearly the same arrival, at about 50 ps at SS from
the lane tap to the registers' clock pins. L on the data side is then
about 120 to 130 ps at SS, where run P06 had 161 ps (early) to 192 ps
(late). A spine of 100 um with 64 loads was tried first (run P05): its
wire and load spread the registers over 22 to 30 ps and the data bits
over 45 ps, which no matching delay can bring into the window, while the
two-level subtree keeps the registers within about 1 ps (run P06, clock
tree stage).

The matching delay is a chain of ``BUFx2`` stages (LVT) ahead of the
forwarded clock's port buffer. After the post-tree repair the flow takes
the middle of each group's earliest and latest data arrival at the pins,
at SS and FF, and chooses the number of stages that keeps the worse
corner nearest to 9.5 ps before the clock, the middle of the window. On
the routed and extracted database, one corner a session, the stages are
then taken to RVT or SLVT (section 5.2) so that both corners sit in the
window with the largest margin.

Setup and hold at the pins share this window. For one bit at one corner,
let Ld be the data path's latency from the lane tap's output to its pin
and Lc the forwarded clock's, both nominal. The common path above the tap
cancels, and with the derates of 5% the two slacks are

* setup: S = 13 + 0.95 Lc - 1.05 Ld,
* hold: H = 32 + 0.95 Ld - 1.05 Lc,

so that S + H = 45 - 0.1 (Ld + Lc) for one bit and edge. The worst setup
and the worst hold of a group fall on different bits and edges, and the
spread D between them also comes off, so the group can have at most
S + H = 45 - 0.1 (Ld + Lc) - D. In run P11 at SS, ``ser_data[33]`` had
Ld = 124.1 ps (130.3 ps derated) from ``lane_tap_0`` through its rib,
register, inverter and port buffer, and Lc = 127.8 ps (121.4 ps derated)
through the gate, six matching stages and the port buffer, so the
derates took 25.2 ps. The matched groups then had 7.2 to 7.7 ps of setup
and hold together, which puts D at about 12 ps. Setup of +5 ps and hold
of +3 ps would need 8 ps, so the block's own aim on these ports is +4 ps
of setup at SS with +3 ps of hold at SS and FF, and the matching shares
the window out towards these aims. More would need shorter branches below
the tap, since each 10 ps less of Ld + Lc gives back 1 ps.

6.3 Forwarded clocks
--------------------

The four forwarded clocks must agree within 60 ps at the pins, at SS and
FF with OCV. They have a common path from the ``clk_core`` pin to the
trunk split, and U ps of latency each below it. OCV takes 0.05 U from each
of two clocks, so the spread is the mismatch plus 0.1 U. With U = 370 ps,
OCV takes 37 ps and 23 ps remain for the mismatch of the trunk branches,
the lane drivers, the gates and the matching delays.

This derivation leaves out one term. The clock mux ahead of the split has
arcs that depend on the state of its other input, so the early and the
late analysis give the trunk different slews, and the branches carry
that difference down to the pins. On release 1.1's layout (run P15) the
early and late arrivals of one forwarded clock differ by about 20 ps at
SS without any derate, and the skew report reads the spread with OCV, the
late arrival of ``fwd_clk[2]`` against the early arrival of
``fwd_clk[0]`` less 10.2 ps of common-path pessimism, as 64.0 ps at a
nominal mismatch of 18.4 ps. The 60 ps limit is therefore missed at SS
by 4.0 ps, and 28.0 ps at FF meets it. The spread with OCV, and not the
23 ps budget, is what the skew report judges against the limit. Below the lane tap
each forwarded clock takes about 130 ps at SS (gate, matching delay and
port buffer, as long as the data path of section 6.2), so the lane taps'
outputs must be at most 370 - 130 = 240 ps after the split at SS.

7 Power grid
============

7.1 Structure
-------------

The grid has followpin rails on M1 and M2, straps on M5 and M6, and a mesh
on M8 and M9, which carry power only. M7 carries signals, so the straps
join the mesh through via stacks. A macro grid joins the horizontal M4
supply pins of each memory with M5 straps across the macro, tied to the
M6 straps. The supply pins of the block are its M9 straps.

7.2 IR drop
-----------

The specification limits static drop to 3% per rail. Sign-off computes it
at the typical corner (0.70 V), so each rail may drop 21 mV from the M9
pins, with the memories taken at the specification's powers listed below
and the cells at the workload's power.

======================  =====  ==========  ============  ============
Memory                  Count  Power each  Current each  Density
======================  =====  ==========  ============  ============
``fakeram_256x64``      8      1.5 mW      2.14 mA       2.14 W/mm2
``fakeregfile_128x64``  4      1.2 mW      1.71 mA       4.27 W/mm2
Total                   12     16.8 mW     24.0 mA
======================  =====  ==========  ============  ============

The 21 mV are budgeted in three equal parts of 7 mV: the mesh on M8 and
M9 with its via stacks, the M5 and M6 straps with the macro grids, and the
rails. The rails of M1 and M2 together have 27.9 ohm/um, and each carries
the current of 0.27 um of row. Fed by straps s um apart, a rail drops
j x 0.27 x 27.9 x s\ :sup:`2` / 8 at a current density j. At the FIFO
memories' density, 6.1 uA/um2, the rails stay within 7 mV for straps up to
35 um apart, so the rail part is met by any usual strap pitch. The drop
measured on the routed block is reported by sign-off.

8 Functional ECO eco1
=====================

8.1 Change
----------

Release 1.2 is release 1.1's routed block with two functional changes,
delivered as one ECO on release 1.1's final database. A record dropped in
the clock of a ``LINK_ERR`` write is counted after the clear, and ``ID``
reads 0x54470101 (Cowfish-TGEN interface, sections 7.1 and 7.3).
``ACTIVE`` shows a channel while its record waits in the channel's FIFO
or is read from it: each bit is also set by the FIFO's nonempty register
of the channel and by its read in flight, so the bit follows the clocks of
Cowfish-TGEN test plan, section 3.2, when other channels of the FIFO half
hold the read arbiter. The
RTL of release 1.1 stays as it is. The change is a patch of the RTL, the
reference model and the testbench, which the build applies to a copy.

8.2 Changed registers
---------------------

Only registers whose next-state function differs between the two RTL
versions are rebuilt. Yosys turns every flip-flop of both versions into
a cut point and proves each signal of the same name equal, with the
other such signals as cut points. The signals left unproven are traced
forward, bit by bit, to the data inputs that they reach.

=====================================  ===============================================
Register                               Reason
=====================================  ===============================================
``u_intake.link_err_count[0]``         a clear now loads the drop of its own clock
``u_axi_slave.axi_rdata[0]``           bit 0 of the ``ID`` value read through it
``u_cfg_bridge.response_data[31:0]``   the ``ACTIVE`` value that a read captures
=====================================  ===============================================

Bits 15:1 of the count keep their function, because a clear still loads
0 into them, and no other bit of ``ID`` changes. The registers are also
known under the names of the ports and block inputs that they feed
(``core_response_data``, for example), and the cone script takes a name
that ends in a listed register's own name as that register. A signal that
only the patched design has is no cut point of the proof.

8.3 Cones and bounds
--------------------

Only logic that the final database lacks is added. The nets of the
patched netlist, synthesized by the base script, are matched to nets of
the base netlist forward from the ports and from the registers, memories
and kept blocks of the same name. A gate matches a base gate of the same
cell function whose inputs are the matched nets. A net that matches no
gate this way is looked up by its value over 1,024 random inputs among
the base nets of the same inputs. Each changed register's cone is then
walked back from its data input and cut at every matched net whose base
driver is still in the final database with the same function. Every cut
is proved equal to its base net by z3 before it is taken, so a wrong
match stops the build. Buffers and inverter pairs are passed through,
because drive belongs to the repair.

The gates beyond the cuts are copied into the final database, and the
register's data input is moved to the copy. Each net that enters the
copy is isolated by a buffer placed at its driver, so that the base's own
paths through that driver see one small input in place of the new gates
and their wires. Gates of the old cone that are left without a load are
removed. The edit moves and resizes no cell of the database. The new cells are
placed near their loads with every other cell locked, and fill under a
new cell is removed. Only the touched nets may be repaired. Setup of the
changed registers is mended on their own new cells by size and Vt,
because the resizer's timing repair works on every endpoint of the block.
The edit is wrapped in an incremental global route, which gives every new
net its guides. The paths into the changed registers must meet the
block's aims, +5 ps of setup among registers and +3 ps of hold, at global
route. On the extracted layout those paths, the paths out of the changed
registers and the paths through every driver that the ECO loads must
meet them. The global-route estimate of the edit is not used for the
base's own paths, because it read one unchanged hold path at +61.0,
+108.9 and +2.6 ps in three sessions (run P15).

The edit's estimates also read the base's routed nets and the new nets'
long wires short: run P15's extracted layout missed setup into
``response_data`` by up to 30.9 ps and the slew limit at 17 loads of
isolation buffers, all read as met at global route. A fix stage therefore
times the routed ECO on its own extraction, as sign-off does, and mends
what misses there. It swaps the threshold voltage of cells on the failing
paths, base cells included, since the L, R and SL flavours of an ASAP7
cell differ only in the implant layer, so a swap moves no cell and no
wire. Registers and clock-tree cells keep their flavour. A swap that
speeds a path may not leave a hold path through the cell under the aim,
and a swap that slows one for hold may not leave a setup path through it
under the aim. An isolation buffer or new gate whose loads stay over the
slew limit is sized up and placed again with every other cell locked.
Its nets, and the routed nets whose wires pass over its new outline,
lose their wires and are routed again within their guides as the ECO's
own nets were, since in run P16 the router stopped on pins of such nets
left with their old wires (a trial on the base did not reproduce it).

The frozen check's figures are bounded from the cones. A cut cone of g
gates entered by e nets adds g gates and e isolation buffers, and the
repair may add one buffer for each new gate. Each fill cell covers one or
two sites, so the fill that the final stage places in the sites left by
f cut fill cells is at most 2 f cells. The nets to reroute are the g + e
new nets, at most g nets of repair buffers, the e entering nets, the nets
that fed the d removed gates (at most their i input pins) and the r
routed nets that the incremental route moves beside the new wires.

The cut cones of the 34 changed registers hold g = 260 gates entered by
e = 348 nets, 90 of them cut at base gates. The edit removes d = 278 dead
gates with i = 795 input pins and f = 2,548 fill cells, and the route
moved r = 496 routed nets (run P15). The sign-off configuration of the
ECO holds the figures to the bounds below.

================================  =====================================  =====
Figure                            Bound                                  Value
================================  =====================================  =====
``cells_moved``                   0                                      0
``cells_added``                   2 g + e + 2 f                          5,964
``nets_rerouted``                 2 g + 2 e + i + r                      2,507
================================  =====================================  =====
