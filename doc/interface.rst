..  ---------------------------------------------------------------------------
..  interface.rst : ports, registers and behaviour of tgen
..  ---------------------------------------------------------------------------

==============================
Cowfish-TGEN interface
==============================

1 Overview
==========

Cowfish-TGEN (top module ``tgen``) turns timed event records into edge
waveforms on 32 output channels. The sequencer sends one record per clock
over a credit link. Each record places one pulse on its channel and can
start a pulse train that the channel expands from descriptors held in the
block. Each channel emits an 8-bit serializer word every ``clk_core``
clock, one bit per 111.1 ps tick, so the block drives 256 bits per clock.

All times are in ticks. A tick is one eighth of the ``clk_core`` period.
Tick counts, edge times and widths are 40-bit unsigned numbers, and all
arithmetic on them is modulo 2\ :sup:`40`.

The sizing parameter ``PENDING_EDGES`` is the number of edges that a
channel holds ready for placement. It is even, because edges are held in
rise and fall pairs. The delivered configuration and its measured size
are given in the plan.

2 Ports
=======

The ports are listed below by interface. Every input is sampled and every
output is driven on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - core reset, active low, synchronous
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 562.5 MHz, rising edges aligned with ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - clk_cfg
     - configuration reset, active low, synchronous
   * - ``ev_valid``
     - in
     - 1
     - clk_core
     - event record valid
   * - ``ev_record``
     - in
     - 128
     - clk_core
     - event record (section 4)
   * - ``ev_credit``
     - out
     - 32
     - clk_core
     - bit c pulses high for one clock per credit returned for channel c
   * - ``sync_in``
     - in
     - 1
     - clk_core
     - time base reload pulse
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     -
     - clk_cfg
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - clk_cfg
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - clk_cfg
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     -
     - clk_cfg
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - clk_cfg
     - AXI4-Lite read data
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     -
     - selects ``scan_clk`` for every register, holds ``fwd_clk`` low
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - scan chain outputs
   * - ``ser_data``
     - out
     - 256
     - fwd_clk
     - serializer words, channel c on bits 8c+7 to 8c, bit 8c is the earliest tick
   * - ``fwd_clk``
     - out
     - 4
     -
     - forwarded clock of lane group g (channels 8g to 8g+7)

The AXI4-Lite port has no AxPROT. ``axi_wstrb`` is ignored, and every write
writes all 32 bits. In the RTL ``scan_in`` is unread and ``scan_out`` is
driven low. The chains are stitched after synthesis.

3 Time base
===========

3.1 Count
---------

The block keeps a master tick count. It is 0 in the first clock after a
core reset ends and advances by 8 every ``clk_core`` clock, so bits 2:0 are
always zero. The
tick count of a clock is the tick of bit 0 of the words that belong to that
clock.

When ``sync_in`` is high in clock c, the count in clock c+2 is the value of
the ``RELOAD`` register (bits 2:0 taken as zero), and it advances from
there. ``sync_in`` is ignored while ``rst_core_n`` is low.

3.2 Tick-to-pin latency
-----------------------

The latency from the count to the pins is exactly 5 clocks for every
channel and every edge. If the count is 8n in clock m, the word that holds
ticks 8n to 8n+7 of channel c is on ``ser_data[8c+7:8c]`` during clock m+5.
Bit 8c+s is the level of channel c at tick 8n+s. After ``sync_in`` is high
in clock c, the word of ticks ``RELOAD`` to ``RELOAD``\ +7 is on the pins in
clock c+7.

The forwarded clock ``fwd_clk[g]`` is ``clk_core`` passed through a clock
gate beside the lane group's output registers. Data changes on its rising
edge, and the serializer places its own capture point.

3.3 Reload
----------

A sync pulse whose ``RELOAD`` value equals the count that the clock would
have had without it changes nothing. Otherwise it is a reload, and every
channel is cancelled as follows.

* All pending edges, the running train and the prefetched descriptors are
  dropped.
* The level is low from the first word of the new count, and stays low
  until the next edge.
* Records still in a FIFO or in a channel's head register are kept and are
  judged by the new count when they are armed.

Records accepted in the clock in which ``sync_in`` is high, or later, are
judged by the new count. A record accepted earlier may be armed before the
reload and then be dropped with the train. The sequencer should therefore
send records for the new time base from the clock of the sync pulse on.

4 Event records
===============

4.1 Format
----------

An event record has the fields below. Bits 127:92 are reserved and must be
zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - ``time``
     - tick of the first rise
   * - 79:40
     - ``width``
     - width of the first pulse in ticks, at least 1
   * - 85:80
     - ``train_select``
     - index of the first descriptor of the train
   * - 86
     - ``train_enable``
     - 1 to run a train after the first pulse
   * - 91:87
     - ``channel``
     - output channel
   * - 127:92
     - reserved
     - zero

4.2 Acceptance and credits
--------------------------

A record is accepted in every clock in which ``ev_valid`` and
``rst_core_n`` are both high, starting with the first clock after a core
reset. There is no ready signal. Flow control uses credits, eight per
channel, each standing for one entry of that channel's FIFO.

The block keeps one credit return counter per channel. A core reset loads
it with 8. The counter sends one pulse on its ``ev_credit`` bit in every
clock in which it is not zero, and counts down by one for each pulse. A
FIFO read of the channel and a dropped record with a nonzero reserved field
each add one, so up to two credits can be added in one clock. With a
sequencer that starts from no credits after reset and sends only when it
holds one, the credits it holds, the entries stored and the credits owed add
up to 8 for every channel. ``ev_credit`` is 0 while ``rst_core_n`` is low.
The eight credits after reset are returned within 12 clocks of the end of
reset.

4.3 Dropped records
-------------------

A record is dropped and counted in ``LINK_ERR`` in two cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Credit returned
   * - reserved bits not all zero
     - yes, for the channel in bits 91:87
   * - channel FIFO full (the sequencer sent without a credit)
     - no

A dropped record belongs to the ``clk_core`` clock in which it is
presented: the clock that ends at the rising edge at which ``ev_valid`` is
sampled high with the record, as for an accepted record (section 4.2). It
is the drop of that clock for a write to ``LINK_ERR`` in the same clock
(section 7.3).

4.4 Ordering
------------

Records of one channel are armed in the order they were accepted. A record
is armed when its first rise and fall are in the channel's pending-edge
queue. The next record of the channel is armed only after the previous
record's train has produced its last pulse. A record accepted in clock a
to a channel whose FIFO and head register are empty and whose previous
train has ended is armed by clock a+12, when the FIFO half has no other
read waiting. Its first pulse is then placed exactly if its rise lies in a
clock whose count is reached in clock a+12 or later.

Records for different channels are independent, except that the 16
channels of a FIFO half share its read arbiter, one read a clock, so a
record can wait up to 15 clocks for its read. A FIFO write and a FIFO read
of the same channel in the same clock both take effect.

5 Pulse trains
==============

5.1 Descriptors
---------------

Each channel has 64 descriptors of 64 bits. A descriptor has the fields
below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``period``
     - ticks from the previous pulse's rise to this pulse's rise
   * - 47:24
     - ``width``
     - ticks from rise to fall, at least 1
   * - 62:48
     - ``repeat``
     - number of pulses, 0 ends the train without a pulse
   * - 63
     - ``chain``
     - 1 continues with the next descriptor, index + 1 modulo 64

5.2 Pulse sequence
------------------

A record first gives its own pulse, from ``time`` to ``time`` + ``width``.
With ``train_enable`` set, the channel then steps through descriptors
starting at ``train_select``. Each descriptor gives ``repeat`` pulses. Each
train pulse rises one period of its own descriptor after the previous
pulse's rise, including the first train pulse after the record's own
pulse, and lasts the width of its own descriptor. The train ends after the
last pulse of a descriptor whose chain flag is 0, or at a descriptor whose
repeat count is 0.

For example, a record at 1000 with descriptor 0 (period 100, repeat 2,
chain 1) and descriptor 1 (period 40, repeat 2, chain 0) rises at 1000,
1100, 1200, 1240 and 1280.

A train whose chain never ends runs until a reload or a core reset. Records
behind it wait in the FIFO.

5.3 Well-formed input
---------------------

The edges of a channel are well formed when they rise and fall in strictly
increasing time order. This holds when every width is at least 1, every
fall comes before the next rise (width smaller than the next pulse's
period), and each record's first rise comes after the previous record's
last fall. Every pending edge must also lie less than 2\ :sup:`39` ticks
ahead of the count.

5.4 Rate limits
---------------

A channel places every edge of its records and trains exactly (no late
edge) when the limits below hold. The testbench verifies them for the delivered value of
``PENDING_EDGES``, except the two rows of a record that starts a train and
the rate behind a train faster than the period rows (section 5.5), which no
testbench run exercises at their limits (test plan, section 5).

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - shortest period, ``PENDING_EDGES`` = 6
     - 4 ticks (two pulses per clock)
   * - shortest period, ``PENDING_EDGES`` = 4
     - 8 ticks (one pulse per clock)
   * - shortest period, ``PENDING_EDGES`` = 2
     - 16 ticks, with at least 8 ticks from each fall to the next rise
   * - first train pulse after the record's acceptance
     - at least 24 clocks (192 ticks)
   * - a record's first rise after the rise of the pulse before it
     - at least 4 clocks (32 ticks), with the low time of the period rows
   * - the same, while other channels of its FIFO half wait for a read
     - one clock more for each, at most 19 clocks (152 ticks)
   * - a record that starts a train, after the rise of the pulse before it
     - at least 6 clocks (48 ticks) with ``PENDING_EDGES`` = 2, 9 clocks
       (72 ticks) with 4 or 6
   * - the same, while other channels of its FIFO half wait for a read
     - one clock more for each, at most 21 clocks with ``PENDING_EDGES`` =
       2 and 24 clocks with 4 or 6
   * - shortest segment (``repeat`` x ``period``) that can follow another
     - 4 clocks (32 ticks)
   * - segments of exactly 4 clocks, configuration accesses to the bank
     - at most one during the train
   * - segments of 8 clocks or longer, configuration accesses to the bank
     - any number

A channel's head register is refilled only after the record in it is
armed, so a channel arms at most one record every 4 clocks, and a read
that waits behind the other 15 channels of its FIFO half adds up to 15
clocks (section 4.4). A record that starts a train fetches its first
descriptor from the head register, so its first train pulse waits for the
refill after the record before it is armed, a bank slot and the fetch;
its own rows above allow for that. With a shorter spacing its first train
pulses can be placed late (section 5.5) or not be seen at the pins.

A descriptor bank serves its four channels in turn, one slot per clock, so
each channel can start a descriptor fetch every fourth clock. A channel
holds up to three descriptors ahead of the one in use, because its
generator runs up to a segment ahead of the count. A configuration access to a
bank takes the first slot whose channel has no fetch waiting, or the next
slot after it has waited one full rotation, so it delays one channel's
fetch by at most one rotation. That costs a channel running 4-clock
segments one segment of lead, which its prefetched descriptors absorb
once.

5.5 Trains beyond the period limit
----------------------------------

With ``PENDING_EDGES`` = 2 a channel holds one pulse ready for placement.
The next pulse, of the train or of the next record, takes its place in
the clock in which the fall of the pulse before it is placed, so a rise is never placed in the same
clock as the fall before it. This hold, added to the placement rule of
section 6.2, fixes the output of a train that runs faster than the limits
of section 5.4 allow, provided that:

* every period of the train is from 8 to 31 ticks and every width is under
  32 ticks,
* its edges are well formed (section 5.3),
* the record's own pulse keeps the record rows of section 5.4 from the
  pulse before it, and the train keeps every limit there but the shortest period
  and the low time.

Behind such a train, a record that starts a train needs at least 8 clocks
(64 ticks) after the rise of the pulse before it, in place of the
train-start rows of section 5.4, and one clock more for each other waiting
channel of its FIFO half (at most 23 clocks). A channel arms a record only
once the train before it has handed its last pulse to the edge stage, when
the fall before that pulse is placed; behind a train faster than the period
rows that is up to one clock later against the train's last rise, and every
record queued behind it at the record rows keeps that smaller lead. In
simulation with one to five single records between such a train and the
record, every edge was exact from 64 ticks, and a few first train pulses
were late at 56 and 60 ticks.

A rise that is due in the clock in which the fall before it is placed is
held to the next clock. There it is placed at bit 0 as a late edge and sets
the channel's late flag in ``LATE``. Its fall follows the placement rule,
and is placed at bit 0 of the same word when it is due by then. No edge is
dropped, merged or reordered, and every edge is placed in its own clock or
in the next one. A held rise shortens its pulse, and a pulse whose fall is
placed at bit 0 as well has no width and is not seen at the pins. The late
flag is the only sign of a hold, and no counter records it.

Such a train places every edge exactly when each rise lies in a later
clock than the fall before it, whatever its period. At least 8 ticks from
each fall to the next rise is therefore enough at periods from 8 ticks.

The trains below show the outcomes. Each is a record followed by a train
of 16 pulses of one descriptor, and the record's own pulse has the
descriptor's width. Bit 0 is the earliest tick of a word.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 54 14

   * - Period
     - Width
     - First rise
     - Words after the first
     - ``LATE``
   * - 8
     - 4
     - bit 0
     - high at bits 0 to 3 in every word, every edge exact
     - 0
   * - 8
     - 4
     - bit 5
     - high at bit 0 alone, each later rise held
     - 1
   * - 8
     - 7
     - bit 1
     - low, each later pulse held to no width
     - 1
   * - 10
     - 5
     - bit 0
     - every fourth rise held, that pulse 3 ticks wide
     - 1

6 Edge placement
================

6.1 Due edges
-------------

An edge at time t is due in the clock whose count is T when the 37-bit
difference (t[39:3] - T[39:3]) modulo 2\ :sup:`37`, read as a signed
number, is zero or negative. It is on time when the difference is zero and
late when it is negative. Because the test is modular, the count may roll
over from 2\ :sup:`40` - 8 to 0 under pending edges without effect.

6.2 Placement rule
------------------

The edges of a channel are placed in the order in which they were
generated. An edge is placed in the first clock in which it and every
earlier edge of the channel are due. Its bit in the word is t[2:0] when it
is on time and 0 when it is late, and never lower than the bit of the edge
placed before it in the same word. Bit s of the word is the level after
the last edge placed at a bit of s or lower, or the level at the end of the
previous word if there is none.

An edge that is late, or that is moved up to the previous edge's bit, sets
the channel's late flag. With well-formed input inside the rate limits no
edge is late. Beyond those limits an edge can reach the pending-edge queue
after it is due, and it is then placed late in the clock in which it
arrives. With ``PENDING_EDGES`` = 2, section 5.5 adds a hold to this
rule for trains beyond the period limit. With overlapping pulses the
output still changes only at edges, in generation order, so the level
after the last edge is always right.

6.3 Idle level
--------------

A channel is low after a core reset, after a reload and between pulses.

7 Configuration registers
=========================

7.1 Register map
----------------

The registers are reached through the AXI4-Lite port at the byte
addresses below. Bits not listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x54470101
     - block identifier, with the revision in bits 7:0
   * - 0x0004
     - ``RELOAD_LO``
     - RW
     - 0
     - bits 31:3 of the reload value, bits 2:0 read as zero
   * - 0x0008
     - ``RELOAD_HI``
     - RW
     - 0
     - bits 7:0 hold bits 39:32 of the reload value
   * - 0x000C
     - ``LATE``
     - RW1C
     - 0
     - bit c is the late flag of channel c, cleared by writing 1
   * - 0x0010
     - ``LINK_ERR``
     - RO, clear on write
     - 0
     - bits 15:0 count dropped records, saturating at 0xFFFF; the clock
       of the clear is given in section 7.3
   * - 0x0014
     - ``ACTIVE``
     - RO
     - 0
     - bit c is 1 while channel c holds a record, a train or a pending edge
   * - 0x4000 to 0x7FFC
     - ``DESC``
     - RW
     - none
     - descriptor window

A descriptor's address is 0x4000 + 512 x channel + 8 x index + 4 x word.
Word 0 holds descriptor bits 31:0 and word 1 bits 63:32.

A write to ``ID`` or ``ACTIVE`` answers OKAY and changes nothing. Every
other address answers SLVERR. A read of it returns zero, and a write to it
changes nothing.

Bits 31:8 of ``ID`` identify the block and are the same in every release.
Bits 7:0 hold the revision, which software can read to tell the releases
apart.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Difference
   * - 1.1
     - 0x54470100
     - a record dropped in the clock of a ``LINK_ERR`` write is not
       counted, and ``ACTIVE`` does not show a record that waits in its
       channel's FIFO or is read from it
   * - 1.2
     - 0x54470101
     - that record is counted (section 7.3), the clock of the write being
       the same in both releases, and ``ACTIVE`` shows such a record

7.2 Descriptor window
---------------------

A write to word 0 of any descriptor stores the data in a staging word,
which is shared by the whole window and is 0 after a configuration reset.
A write to word 1 writes the descriptor with word 1's data above the
staging word. A read of either word reads the whole descriptor from its
bank and returns the requested half.

A descriptor write takes effect for fetches that are granted a bank slot
after the write's own slot. A descriptor that a channel has already fetched
is not updated. The descriptor memories are not cleared by reset, so a
descriptor must be written before a train uses it.

7.3 Transaction order
---------------------

The port handles one transaction at a time. Write address and write data
are accepted independently, in either order. When a complete write and a
read are waiting in the same clock, the write goes first. A response is
held until the master takes it.

``LINK_ERR`` is read as it stands in the ``clk_core`` clock in which the
read is performed. ``ACTIVE`` is read as it stood two ``clk_core`` clocks
earlier, because the channel states pass two register stages on their way
to the port. A read of ``LATE`` sees the late edges in the words of clocks
up to the one before its address handshake. A write to ``LATE`` whose later
handshake is in clock h clears the flags of late edges in the words of
clocks up to h, and keeps those of later clocks. A record dropped in the
same clock as a write to ``LINK_ERR`` is counted after the clear, so the
counter reads 1 after that write, and 0 when no record was dropped in that
clock. A write to a saturated counter thus also leaves 1 when a record is
dropped in its clock.

The clock of a ``LINK_ERR`` write is fixed at the ports as follows. Each
``clk_core`` clock ends at a rising edge of ``clk_core``, and what is
sampled at that edge belongs to it. ``clk_cfg`` runs at half the frequency
of ``clk_core``, and every rising edge of ``clk_cfg`` is a rising edge of
``clk_core`` (section 2), so a handshake of the AXI4-Lite port and the
first edge at which the master sees a response each fall in one
``clk_core`` clock, and one ``clk_cfg`` clock is two ``clk_core`` clocks.
The figures below are for these clocks. Let clock h be the clock of the write's handshake,
that is of the later of its write address and write data handshakes, and
clock b the clock that ends at the first ``clk_cfg`` edge at which
``axi_bvalid`` is high.

* The write takes effect in ``clk_core`` clock b - 4, which ends at the
  ``clk_cfg`` edge two ``clk_cfg`` clocks before the one that first shows
  ``axi_bvalid``. This holds for every write to ``LINK_ERR`` outside a
  reset.
* Counted from the handshake, it is clock h + 2, which ends at the first
  ``clk_cfg`` edge after the handshake, and b is h + 6. This holds when the
  port is free at the handshake: no earlier transfer is still being
  performed, and every earlier response was taken at that edge or before.
  A write that meets an earlier transfer waits for that transfer's
  response to be taken, so its clock comes later than h + 2, and only the
  count back from ``axi_bvalid`` gives it.
* ``axi_bready`` does not move the clock of the write.
* The record dropped in the clock of the write is therefore the record
  presented at the ``ev_valid`` and ``ev_record`` ports in clock b - 4
  (section 4.3): at the ``clk_cfg`` edge after the handshake when the port
  was free, and four ``clk_core`` clocks, two ``clk_cfg`` clocks, before
  the edge that first shows ``axi_bvalid`` in every case.

These clocks are the same in releases 1.1 and 1.2. The releases differ
only in whether the record dropped in clock b - 4 is counted, as below for
a record dropped in clock d and no other drop.

.. list-table::
   :header-rows: 1

   * - Drop
     - ``LINK_ERR`` after the write, release 1.1
     - ``LINK_ERR`` after the write, release 1.2
   * - d < b - 4
     - 0, cleared by the write
     - 0, cleared by the write
   * - d = b - 4, the clock of the write
     - 0, not counted
     - 1, counted after the clear
   * - d > b - 4
     - 1
     - 1

8 Resets
========

8.1 Core reset
--------------

``rst_core_n`` must be held low for at least 8 ``clk_core`` clocks. While it
is low the tick count is held at 0 and no record is accepted. From the
second clock of the reset ``ev_credit`` is 0 and every ``ser_data`` bit is
low. The FIFOs, the trains and the pending edges are emptied, and the late
flags and ``LINK_ERR`` are cleared. ``RELOAD`` and the descriptor staging
word keep their values.

The AXI4-Lite port sees the core reset at the first ``clk_cfg`` rising edge
at which ``rst_core_n`` is low, and accepts no transfer after that edge
until the ``clk_cfg`` edge after the first one that samples ``rst_core_n``
high. A transfer accepted at that edge, or
outstanding then, ends with SLVERR unless the core side completed it
before the reset, in which case it ends with OKAY. A descriptor write ended
with SLVERR may or may not have been done.

After ``rst_core_n`` rises the block returns 8 credits for every channel
(section 4.2). The sequencer starts from none.

8.2 Configuration reset
-----------------------

``rst_cfg_n`` must be held low for at least 4 ``clk_cfg`` clocks. It is
sampled on the rising edge of ``clk_cfg``, like the other inputs of the
AXI4-Lite port. E0 denotes the first edge at which it is sampled low, and E1
the first edge after E0 at which it is sampled high. The port behaves at
these edges as listed below.

.. list-table::
   :header-rows: 1

   * - Edge
     - AXI4-Lite port
   * - E0
     - a handshake at this edge is discarded and gets no response
   * - E0 to E1, both included
     - ``axi_bvalid`` and ``axi_rvalid`` are low after each edge
   * - after E0, up to and including E1
     - no transfer is accepted
   * - first edge after E1
     - a transfer can be accepted

The valid outputs are cleared at E0 and not before, because the reset is
synchronous and has no path from ``rst_cfg_n`` to the outputs. After
power-up the port outputs are therefore undefined until E0 of the first
configuration reset. A master whose handshake fell on E0 must present that
transfer again after the reset.

The channels, the time base and the event path keep running. A response
that the core side holds for the configuration side is dropped. An access
that the core side has started completes there, so a write that was under
way may or may not have been done. ``RELOAD`` and the descriptor staging
word are reset.

8.3 Both resets
---------------

The resets may be asserted and released in any order and at any time.
The first transfer on each port after its reset ends is handled normally,
including one presented in the first clock after the reset rises.

9 Modes
=======

The block has two modes. In functional mode ``test_mode`` and ``scan_en``
are 0. In scan shift mode both are 1, every register is clocked by
``scan_clk``, and ``fwd_clk`` is held low. ``test_mode`` changes only while
the clocks are stopped.
