..  ---------------------------------------------------------------------------
..  test_plan.rst : testbench runs and open checks of tgen
..  ---------------------------------------------------------------------------

==========================
Cowfish-TGEN test plan
==========================

1 Testbench
===========

The top-level testbench (``tgen_tb``) drives ``tgen`` at its ports only and
checks it against a reference model (``tgen_model``) written from
Cowfish-TGEN interface. Both follow the interface and not the RTL. The model
steps once a ``clk_core`` clock. It keeps the count, the FIFOs, the trains and
the pending edges of every channel, and predicts the word of every channel
five clocks later. The testbench acts as the sequencer, holding credits and
sending only with a credit unless a case needs otherwise, and as an
AXI4-Lite master that varies the order and delay of every channel of the
port.

The checks below are made in every run, at every clock.

* Every ``ser_data`` word is compared with the model. Beyond the rate
  limits a channel's words are checked against every placement that the
  placement rule allows, except for trains of Cowfish-TGEN interface,
  section 5.5, whose words the model predicts exactly with the hold of one
  pulse slot. A record whose rise lies before its arming bound
  (clock a+12) leaves its channel's words open up to that bound, except
  that a rise already passed at acceptance must give all-low or all-high
  words.
* ``ev_credit`` is 0 from the second clock of a core reset, every channel
  gets its 8 credits within 12 clocks of the end of reset, and a drained
  channel has returned every credit.
* Each ``fwd_clk`` rises once a clock, and each lane group's word is stable
  from just after one rising edge of its forwarded clock to just before the
  next.
* Every AXI4-Lite response is checked for its code, its data and its hold
  until taken, and the port's reset behaviour is checked at the exact
  ``clk_cfg`` edges of section 3.1.

A run ends with ``BENCH PASS`` only when no check failed and each of its
counts of checks reached its minimum, so a run that checks too little
fails. A watchdog ends a run that exceeds 24,000 clocks (100,000 for the
link run).

2 Runs
======

The runs are listed below with the sections of Cowfish-TGEN interface that
each one covers. All twelve together simulated in 4.2 s on the RTL in
sign-off's bench check at commit c27e998, on a loaded machine (2.3 s before
the trains run gained the rounds of section 3.6).

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - Checks
     - Interface sections
   * - ``test=workload``
     - all 32 channels at the shortest full-rate period, one record a
       clock, records per clock and output bits per clock measured
     - 3.2, 4.2, 5.2, 5.4, 6.2
   * - ``test=trains``
     - chained 4-clock segments in every slot phase, odd repeat counts, the
       example train of section 5.2, a chain wrapping from 63 to 0, a train
       ended by repeat 0, arming at a+12 and the first train pulse at a+24,
       trains beyond the period limit (this plan, section 3.6)
     - 4.4, 5.1 to 5.5
   * - ``test=contention``
     - configuration accesses against 4-clock and 8-clock segments on every
       bank and slot phase, access latency within one slot rotation
     - 5.4, 7.2
   * - ``test=events``
     - single events to idle channels, the idle word after a last fall,
       back-to-back records behind a running train, random traffic with
       accesses
     - 4.2, 4.4, 6.2, 6.3
   * - ``test=sync``
     - reload with ``RELOAD`` bits 2:0 ignored, reload during trains with
       records queued, records in the sync clock, a matching sync pulse,
       the 40-bit rollover
     - 3.1, 3.3, 6.1
   * - ``test=late``
     - late and overlapping pulses, traffic beyond the rate limits, the
       late flags and ``LATE`` write one to clear
     - 6.1, 6.2, 7.1, 7.3
   * - ``test=link``
     - records with reserved bits set, FIFO-full drops, ``LINK_ERR`` clear
       on write and its saturation at 0xFFFF
     - 4.2, 4.3, 7.1, 7.3
   * - ``test=registers``
     - register map, SLVERR addresses, descriptor window and staging word,
       write before read, address and data in either order, ``test_mode``
     - 2, 7.1 to 7.3, 9
   * - ``test=core_reset``
     - core reset of minimum length in each clock of a transfer, a record
       and a sync pulse in the first clock after the reset
     - 4.2, 8.1, 8.3
   * - ``test=cfg_reset``
     - configuration reset of minimum length in each clock of a transfer,
       a held response, a descriptor read behind a busy bank, transfers
       presented at the first reset edge
     - 7.2, 8.2, 8.3
   * - ``test=resets``
     - both resets at minimum length, together and in either order, from
       within a transfer
     - 8.3
   * - ``test=fields``
     - every bit of the record and descriptor fields, carries through the
       40-bit sums, edges up to 2\ :sup:`39` ticks ahead and behind
     - 4.1, 5.1, 5.3, 6.1

Sign-off's gate-level check repeats every run on the synthesized and the
final netlist from three random start states and from all ones.

3 Exact checks
==============

3.1 Configuration reset
-----------------------

The reset of the AXI4-Lite port is checked at the edges that Cowfish-TGEN
interface, section 8.2, names. The testbench samples the port at every
rising edge of ``clk_cfg``. An output seen at an edge was driven at the
edge before, so the checks below follow each edge by one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Check
   * - before E0 of the first reset
     - nothing is judged
   * - E0
     - a handshake is not counted, and the transfer is presented again
   * - E0 to E1, both included
     - ``axi_bvalid`` and ``axi_rvalid`` are low at the next edge
   * - after E0, up to and including E1
     - no handshake on the write address, write data or read address

The first reset begins at time 0, so the testbench judges nothing before
the first ``clk_cfg`` edge and then checks the outputs of that edge
exactly. The configuration reset run also presents transfers at the first
and at the second edge of a reset, and each must be taken only after E1.
The previous testbench judged the valid outputs from the second low edge
on, and at the start against values that no edge had yet driven. That passed
on the RTL only because Verilator starts registers at zero, and it failed
at clock 2 from random starts on both netlists of run P05.

3.2 Register reads
------------------

``LINK_ERR`` is read as it stands in the clock in which the read is
performed, ``ACTIVE`` as it stood two clocks earlier, and ``LATE`` by the
clocks of the read's and the clear's handshakes (Cowfish-TGEN interface,
section 7.3). The
read address is accepted at the end of clock a and ``axi_rvalid`` is first
seen at the end of clock r, so the read is performed in one clock t from
a+1 to r-2. A write is performed in the same way, between the clock after
its later handshake and the clock two before its response. The events
have the clocks listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Value standing in clock t
   * - ``LATE``
     - bit c is 1 when a late edge of channel c was placed in the word of a
       clock p <= a - 1 (the clock whose count places it) and no earlier
       ``LATE`` write whose later handshake is in a clock h >= p cleared it
   * - ``LINK_ERR``
     - drops in the clocks d < t in which the dropped records were
       accepted, after the last clear c < d, saturating at 0xFFFF
   * - ``ACTIVE``
     - bit c is set from the clock in which a record for channel c is
       accepted until the clock in which its last edge is placed, and all
       32 bits belong to the same clock t-2

The clock in which an edge is placed before it reaches the pins is fixed by
the interface only for edges that are exact. For an edge that is late
because its record was due before it could be armed, the interface bounds
the arming clock but does not fix it, so such a flag is only allowed, not
required, until the arming bound has passed.

3.3 LINK_ERR saturation
-----------------------

The link run clears ``LINK_ERR``, sends 65,575 records with reserved bits
set, one a clock spread over all channels, and reads ``LINK_ERR`` at random
meanwhile. It must read exactly 0xFFFF afterwards, stay at 0xFFFF after 5
more drops, read 0 after a clear and 3 after 3 more drops.

Release 1.2's testbench, applied with its patch of eco/eco1/, clears
``LINK_ERR`` in 14 trials with a drop in clocks around the write. The
interface fixes the write's clock at four ``clk_core`` clocks before the
clock whose ``clk_cfg`` edge first shows ``axi_bvalid``, and two clocks
after its later handshake when the port is free (section 7.3). Each trial
checks the handshake against the response and reads 1 after a drop in
the write's clock or later, and 0 after an earlier one. A clear of
0xFFFF between two drops must read 2, and ``ID`` must read 0x54470101. On
release 1.1's RTL the drop in the write's clock reads 0, and the run
fails.

Its registers run also reads ``ACTIVE`` while a FIFO half is contended.
The 15 other channels of the half each get three single pulses whose
rises are 64 ticks apart, so that all 15 head registers empty in one
clock a and request a FIFO read together. In that clock the idle channel
(30, then 8 in the other half) gets a record whose rise is 64 clocks
later. ``ACTIVE`` is read back to back until a read is handshaken at
a+20 or later, and every read handshaken two or more clocks after a must
show the channel. Eight contended trials a half, at both ``clk_cfg``
phases of a and four read start points, cover every offset from 2 to 20.
The trial checks that its 46 records are accepted in their planned
clocks, that the 16 channels of the half return one credit each in 16
consecutive clocks, and that the idle channel's credit comes at least 4
clocks later than in a trial with the half idle (17 against 6 clocks for
channel 30). ``make eco-active-case`` runs this run on a copy without
eco/eco1/rtl_active.patch, where it must fail with the case's own message
(bit 30 low in a read handshaken 2 clocks after the acceptance), and on a
copy with every patch, where it must pass. CI runs it. Reads handshaken
in clock a or a+1, which the ``ACTIVE`` row above also covers, are not
judged by this case.

3.4 Test mode
-------------

The register run stops both functional clocks low with a train running
and a credit owed, sets ``test_mode`` and ``scan_en``, presents a read, and
then runs ``clk_core`` and ``clk_cfg`` for 24 core clocks with ``scan_clk``
held low. Because every register then takes ``scan_clk``, no output may
change and every ``fwd_clk`` must stay low. The clocks are stopped again,
``test_mode`` is cleared, and the train continues against the model as if
the clocks had only paused. A clock multiplexer that keeps the functional
clock in test mode changes ``ser_data`` and the AXI4-Lite outputs in that
stretch.

3.5 Scan shift on the release netlist
-------------------------------------

``make scan-shift`` traces the 16 chains of the final netlist
(``build/tgen/final/6_final.v``) from each ``scan_in`` pin through the
SI pins to its ``scan_out`` pin with ``tb/scan_chains.tcl``, and then
simulates that netlist in Icarus Verilog with the kit's cell models and
the memories' simulation models. With ``test_mode`` and ``scan_en`` high
and ``scan_clk`` at 100 MHz, ``tb/scan_shift_tb.sv`` drives random bits
into every chain at once for the longest chain's length plus 256 shifts.
From the shift that fills a chain on, it compares that chain's
``scan_out`` pin after each shift with the bit driven the traced length
of shifts before, inverted where the chain inverts, so that each chain
has 257 or 258 bits compared. A chain with a wrong or unknown bit, or
none traced, fails. ``make scan-shift-selftest`` swaps the SI pins of two flip-flops of
chain 5 in a copy of the netlist, and chain 5 must then fail alone.

On run P10's final netlist, the netlist of release 1.0, both ran inside
``make signoff``: all 16 chains passed in 1,446 shifts (12 chains of
1,189 flip-flops with the data inverted at the output, and chains 6, 7, 8
and 13 of 1,190 flip-flops with it not inverted), and the self-test's
broken chain 5 failed alone with 120 of 258 bits wrong. The chain lengths
and their order are given in Cowfish-TGEN integration notes, section 9.
The simulation has no cell delays, so shift timing rests on sign-off's
timing of mode ``shift``.

3.6 Trains beyond the period limit
----------------------------------

The trains run ends with 12 rounds of trains that break the period limit
of ``PENDING_EDGES`` = 2 (Cowfish-TGEN interface, section 5.5), and their
words and late flags are checked exactly against the model. The
descriptors below are written for every channel. Where a range is given,
the seed draws the value for each channel.

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 26

   * - Descriptor
     - Period (ticks)
     - Width (ticks)
     - Repeat
   * - 48
     - 8
     - 4
     - 16
   * - 49
     - 8
     - 7
     - 12
   * - 50
     - 8
     - 1 to 7
     - 1 to 24
   * - 51
     - 9 to 15
     - 1 to 8
     - 2 to 20
   * - 52 to 54, chained
     - 8 to 15 each
     - below its own and the next period
     - 4 clocks a segment or more, up to 8 pulses
   * - 55
     - 16 to 31
     - 1 to 7 below the period
     - 2 to 12

Each round sends every channel a record that starts one of these trains,
with its own pulse narrower than the first period and its first rise 44
to 52 clocks after acceptance. The first rise is on tick 0 of a clock in
rounds 0, 3, 6 and 9 and on a random tick otherwise. Odd rounds send a
second record 136 clocks ahead, which waits in the head register behind
the train. After each round ``LATE`` is read, cleared and read again, so
each channel's flag is checked once set and once clear. The run fails if
any word of these trains is left open, or if it sees fewer than 2,000
pulses beyond the limit, 400 held rises or 800 rises not held.

4 Self-tests
============

Each check added or tightened here was seen to fail on a bad input. The
bad inputs are copies of the RTL or of the model outside the repository,
and the results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Bad input
     - Previous testbench
     - This testbench
   * - AXI4-Lite valids masked by a reset register one ``clk_cfg`` edge late
     - every run passes
     - ``test=cfg_reset`` and ``test=resets`` fail (valid high after the
       edge that sampled the reset low)
   * - AXI4-Lite readies masked by a reset register one ``clk_cfg`` edge
       late
     - not run
     - ``test=cfg_reset`` fails (transfer accepted after an edge that
       sampled the reset low)
   * - clock multiplexer select stuck in functional mode
     - every run passes (mutant survived)
     - ``test=registers`` fails (``ser_data`` and AXI4-Lite outputs change
       in test mode)
   * - netlists of run P05 from random starts
     - every run fails at clock 2
     - every run passes, except the misses of section 5
   * - mutant 108, the ``rise_close`` offset term of ``tgen_channel.sv``
       stuck at 0
     - every run passes (mutant survived)
     - ``test=trains`` fails in its rounds beyond the period limit
       (2,728 errors, the first a train of period 8 and width 4 from
       tick 0: channel 12 word in clock 9185 is 00000000, expected
       00001111), and the other eleven runs pass
   * - model without the hold of one pulse slot
     - no exact check beyond the limit
     - ``test=trains`` fails (3,197 errors, first: channel 11 word in
       clock 9181 is 00000001, expected 11000001)
   * - model that gives a held rise no late flag
     - no exact check beyond the limit
     - ``test=trains`` fails on its ``LATE`` reads (238 errors, first:
       LATE bit 3 read 1 in clocks 9243 to 9246)

5 Listed misses
===============

No check of this plan fails on the RTL. The exact ``ACTIVE`` check first
failed in ``test=core_reset,seed=8`` (clock 3046), ``test=cfg_reset,seed=9``
(clock 3072) and ``test=resets,seed=10`` (clock 2770), on the RTL and on
both netlists. The value read was always that of one or two clocks before
the read was performed, because the channel states pass two register
stages on their way to the port. The interface said that ``ACTIVE`` is read
in the clock of the read, which the RTL does not do, and no requirement
fixes that clock. With the RTL frozen, the interface now states the two
clocks (section 7.3), and the testbench checks ``ACTIVE`` at exactly that
offset. A shift of one clock still fails, so the offset is tight.

No run places a late edge within a few clocks of a ``LATE`` read on
purpose, so the ``LATE`` check is the weakest of the three. The model
also judges a ``LATE`` read by the clocks in which the read may be
performed, not by the clock before its address handshake of section 3.2,
so it would wrongly require a flag placed in the word of the handshake's
own clock. No run has reached that case.

No run is aimed at a record that starts a train at the spacing of the
train-start rows of the interface, section 5.4 (6 clocks after the rise
before it with ``PENDING_EDGES`` = 2, 9 clocks with 4 or 6), or just below
it, so the testbench does not verify those rows, nor the 8 clocks that
such a record needs behind a train faster than the period rows
(interface, section 5.5).

The model's ``ACTIVE`` check takes any value that the bits had in the
clocks in which the read may be performed, a window of about four clocks,
so it is looser than the two-clock rule of section 3.2 suggests. The
contention case of release 1.2 closes that gap for records that wait for
their FIFO read. Inside the block the mended bit of a record accepted in
clock a is set from clock a+3, three clocks after the clock a of the
rule, because the record passes the intake registers in clocks a+1 and
a+2. The read's register stages make up those three clocks at the port,
so a lone read handshaken in clock a shows the bit. The link run
reads ``LINK_ERR`` while a record is dropped in every clock, so its clocks
are closely exercised.

6 Unreached behaviour
=====================

When a configuration reset drops a descriptor access that the core side
has already started, the configuration bridge completes the access at its
bank and marks its response as lost. The mark could change an output only
if a new request reached the core side before the dropped access
completed. A bank grants a waiting configuration access within 4 clocks
and returns its data 2 clocks after the grant (Cowfish-TGEN specification,
section 2.5), so the dropped access completes within about 8 ``clk_core``
clocks of its request. The request is dropped at the first ``clk_cfg``
edge after E0 at the earliest, and with the minimum reset of 4 ``clk_cfg``
clocks the next transfer is accepted at the first edge after E1 and
reaches the core side one ``clk_cfg`` edge later, at least 10 ``clk_core``
clocks after the drop. A longer reset only widens this gap. No legal input
sequence can therefore make the mark change an output. The
``test=cfg_reset`` run comes as close as the interface allows, with a
descriptor read behind a busy bank cut by a reset of minimum length in each
of its first 12 clocks and a read of the same bank presented in the first
clock after the reset.

7 Mutant survivors
==================

Sign-off's mutant check was run with the testbench of this plan. In the
record run of run P10 (``make signoff SIGNOFF_FLAGS=--record``) it caught
28 of 30 mutants over all modules and 18 of 20 in control logic, after
setting aside 8 by its own rule (a change to a memory's idle pins, unused
reads, the order of words or scan mode) and drawing others in their
place. An earlier draw caught 29 of 30 and had no survivor at
``tgen_desc_bank.sv:41``. Sign-off's coverage check reached all 525 lines
and all 234 branches. Each survivor is answered as listed below, with the
clock-mux mutant that survived earlier draws; in this draw the
``test=registers`` run caught it (mutant 10).
``make mutant-equiv`` runs the proofs (section 7.1) and ``make
mutant-equiv-selftest`` shows that the script finds four mutants that do
differ at the outputs not equivalent.

Once the trains run had its rounds beyond the period limit (section 3.6),
``signoff run signoff/tgen.toml --only bench,mutants`` was run again at
commit c27e998. Every run passed, and the mutant check caught 29 of 30
mutants over all modules and 19 of 20 in control logic, after setting
aside 8 by its rule and proving ``tgen_desc_bank.sv:41`` equivalent
itself. Mutant 108 was in the control draw and was caught by
``test=trains,seed=1``. The two survivors were ``tgen_desc_bank.sv:94``
(mutant 4) and ``tgen_desc_bank.sv:102`` (mutant 90), both answered below.
The proofs were not run again, since the RTL is unchanged.

=============================  ===================================  ====================================================
Place                          Change                               Answer
=============================  ===================================  ====================================================
``tgen_clock_mux.sv:16``       core mux select stuck at functional  caught by the test-mode case of ``test=registers``
``tgen_desc_bank.sv:94``       ``read_issued`` stuck at 1           proved equivalent at every output of ``tgen`` by
                                                                    ``make mutant-equiv`` (cases
                                                                    ``config_path_read_issued_stuck_high`` and
                                                                    ``channel_ignores_idle_data``)
``tgen_desc_bank.sv:41``       ``cfg_wait[0]`` stuck at 0 in the    proved equivalent at every output of the bank, with
                               grant's compare with 4               all its inputs free, by ``make mutant-equiv`` (case
                                                                    ``desc_bank_cfg_wait_compare_bit0_low``): the grant
                                                                    made at a count of 4 clears the count, so it never
                                                                    reaches 5, the only value the mutant adds
``tgen_desc_bank.sv:102``      read enable term stuck at 1          proved equivalent at every output of ``tgen`` by
                                                                    ``make mutant-equiv`` (cases
                                                                    ``config_path_read_issued_next_high`` and
                                                                    ``channel_ignores_idle_data``)
``tgen_channel.sv:678``        ``rise_close`` offset term stuck 0   caught by the rounds of ``test=trains`` beyond the
                                                                    period limit (section 3.6): a train of period 8
                                                                    ticks and width 4 from tick 0 of a clock is placed
                                                                    exactly by the RTL, while the mutant places its
                                                                    first two pulses, leaves every later word low and
                                                                    sets ``LATE``; every separating case found has a
                                                                    period of 8 to 15 ticks
=============================  ===================================  ====================================================

7.1 Equivalence proofs
----------------------

``scripts/mutant_equiv.py`` makes the mutated copy of the RTL from a case
file in ``tests/cases/mutants``, reads both copies with Yosys
(``read_slang``), flattens them and joins them in a miter. Every output is
compared in every step from a start of zeros, as in sign-off's own proof,
and a case may limit one output to the steps in which its consumer reads
it. The miter is proved with SBY on ``abc pdr``, with traces replayed on z3.
A cover of 20 steps must also be reached, so that a model that cannot run
never passes. An undecided or timed-out proof, a missing tool and an edit
whose text is not found on its line all fail the case.

The array of each descriptor RAM is cut out. Both copies read one free
64-bit word, and the RAM pins of the two copies are compared in every
clock. Equal pins give equal contents, so the free word stands for any
contents that the real array can hold. The output register of the macro
model (loaded on a read, held otherwise) is kept.

The two read_issued mutants change ``read_data`` only after a descriptor
read in the first clock of a core reset. That read updates the RAM output
but is not loaded into ``read_data``, and the mutant then shows the new
word. The proof therefore covers the path from the AXI4-Lite port to the
channels. ``tests/cases/mutants/tgen_config_path.sv`` connects
``tgen_axi_slave``, ``tgen_cfg_bridge`` and the mutated bank as in
``tgen``, with the other seven banks replaced by free inputs. ``clk_core``
and ``clk_cfg`` are modelled 2:1 with aligned rising edges, and the resets
are registered as in the top level. All AXI4-Lite outputs, the bridge
outputs, the fetch grants, ``desc_valid`` and the RAM pins are compared in
every step, and ``read_data`` only while a ``desc_valid`` bit is high. A
second proof shows, with the channel registers cut open, that a channel
takes ``desc_data`` only with its ``desc_valid``. Together they give an
unchanged ``tgen`` output for both mutants.

The proofs below were run twice on commit 725a356 with these case files,
at three jobs. The time of a PDR proof varies with the load of the
machine, and the second run was made on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Result
     - First run
     - Second run
   * - ``config_path_read_issued_stuck_high``
     - equivalent
     - 80 s
     - 261 s
   * - ``config_path_read_issued_next_high``
     - equivalent
     - 112 s
     - 116 s
   * - ``channel_ignores_idle_data``
     - equivalent
     - 1 s
     - 1 s

``make mutant-equiv`` took 2 to 5 minutes in those two runs. The case
``desc_bank_cfg_wait_compare_bit0_low`` was added after them, and its
proof time is not recorded. Each proof has a limit of 1200 s, after which
it counts as undecided and fails.

7.2 Self-test
-------------

The self-test runs the same script on four cases that are not equivalent.
Each must be reported as not equivalent, with a trace, and the script must
exit with status 1. ``make mutant-equiv-selftest`` takes about 5 s.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Difference found
   * - ``selftest_slot_request_inverted``
     - sign-off mutant 94 (``slot_request`` inverted in ``fetch_taken`` of
       ``u_bank_1``), caught by the bench, differs at ``fetch_grant``
   * - ``selftest_reset_read``
     - mutant 4 with ``read_data`` compared in every clock differs after a
       fetch in the first clock of a core reset
   * - ``selftest_channel_uses_idle_data``
     - a channel that stores a free word in place of ``desc_data`` differs
       in its descriptor buffer
   * - ``selftest_cfg_wait_compare_three``
     - a bank whose configuration grant comes after three waiting clocks
       instead of four differs at ``fetch_grant`` and the memory address,
       with the harness of case ``desc_bank_cfg_wait_compare_bit0_low``

7.3 Limits of the proofs
------------------------

The proofs start from zeros. The count ``cfg_wait`` is cleared by reset,
and from a random power-up state without reset it could start at 5,
where the mutant at ``tgen_desc_bank.sv:41`` grants and the RTL does not.
From a random power-up state the registers
without reset (``read_data`` and the RAM output register) may differ
before the first read, and that case was not proved. The RAM proof model
restates the output register rule of the macro model, so it must follow
any change to that model. Mutant 4 is made by tying the only reader of
``read_issued`` to 1, which has the same effect as a stuck register
output. Mutant 108 is caught only beyond the period limit. Within the rate
limits, 272 single-descriptor trains at periods of 16 to 32 ticks gave
identical words and late flags on the RTL and the mutant, which is not a
proof.
