..  ---------------------------------------------------------------------------
..  design_review.rst : review findings of the tgen plan
..  ---------------------------------------------------------------------------

============================
Cowfish-TGEN design review
============================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Findings R1 to R14 come from the review of
the whole plan, and S1 to S6 from a second review of the channel engine
and the output budget. C1 to C9 are the misses of the first complete run
(P05) and the closure work on them. The table below gives each finding's failing case,
its severity, the fix or the reason for none, and the test or run that
covers it. Test names are those of the testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - An idle channel granted a FIFO read has no gate-enable term when its
       head must load, so the record is lost after its credit is returned,
       and after a last fall at bit 3 the gate closes on word 0x07, which
       the lane register repeats every clock.
     - high
     - The gate is also enabled while a read is in flight, for one clock
       after the channel goes idle, and during reset (specification,
       section 3.2).
     - ``test=events`` (idle word after a last fall at bit 3)
   * - R2
     - With the head empty and two records queued, the arbiter grants the
       channel in clocks g and g+1 before the head loads, so the second
       record overwrites the first and both credits are returned.
     - high
     - A read-in-flight bit per channel on the free clock, and a channel is
       eligible only with its head empty and no read in flight.
     - ``test=events`` (records queued behind a running train)
   * - R3
     - An edge written at the end of clock k-1, compared in k and placed in
       k+1 holds its entry for two clocks, so four entries carry one pulse
       a clock and a 4-tick train loses every pulse after its first word.
     - high
     - Due flags are formed in the stage that writes an edge, and an entry
       is free in the clock in which its edge is placed. With the delivered
       ``PENDING_EDGES`` of 2 the queue holds one pulse, so the shortest
       full-rate period is 16 ticks (S1).
     - ``test=workload`` (all 32 channels at the shortest full-rate
       period)
   * - R4
     - With one prefetched descriptor, chained 4-clock segments need the
       next descriptor at t+4 but receive it at t+5, and the train falls
       further behind at every segment.
     - medium
     - Up to three descriptors are held ahead, because the generator runs
       up to a segment ahead of the count, and the next fetch is requested
       when a prefetch register loads.
     - ``test=trains`` (chained 4-clock segments in every slot phase),
       ``test=contention``
   * - R5
     - At period 4 and repeat 9 the boundary word needs the last pulse of
       one segment and the first of the next, but the fixed two-pulse step
       supplies one, so 4 ticks are lost at every boundary.
     - medium
     - The step is chosen each clock among precomputed sums of the active
       and next periods.
     - ``test=workload``, ``test=trains`` (odd repeat counts at a segment
       boundary)
   * - R6
     - From a random start, a channel with no busy bit keeps its gate
       closed, so ``rst_core_n`` never clocks its registers and a stale word
       such as 0xA5 repeats after reset.
     - high
     - The gate is enabled while the core reset is asserted.
     - ``test=core_reset``, the four-state check ``scripts/fourstate.sh``,
       and sign-off's gate simulation from random starts (passing from run
       P06 on)
   * - R7
     - A FIFO read during the eight credit pulses after reset, or a dropped
       record in the same clock as a read, merges two credits into one
       pulse, and the channel starves after eight such losses.
     - high
     - A 4-bit credit counter per channel, loaded with 8 at reset, adding
       one per read and per drop and sending one pulse a clock while not
       zero.
     - ``test=link``, ``test=core_reset`` (a record in the first clock
       after reset)
   * - R8
     - A core reset alone clears a descriptor write that waits for a bank
       slot, so ``axi_bvalid`` never rises until ``rst_cfg_n``, and after a
       configuration reset alone the next read takes a stale response.
     - high
     - The slave ends an outstanding transfer with SLVERR when it sees the
       core in reset, and the core drops a held response while
       ``rst_cfg_n`` is low.
     - ``test=core_reset``, ``test=cfg_reset``, ``test=resets``
   * - R9
     - With all four channels of a bank on 4-clock segments there is no
       free slot, so a configuration write takes one channel's slot and its
       next segment starts one rotation late.
     - medium
     - None in the design, because a single-port bank at full load has no
       spare slot. The limit is stated as reached, one access per train at
       4-clock segments (Cowfish-TGEN interface, section 5.4).
     - ``test=contention`` (one access per train to each bank, in every
       slot phase)
   * - R10
     - Left to the 80 ps tree, a lane group has about 179 ps of separate
       latency per side, whose OCV of 18 ps leaves a few ps of spread for
       64 registers and the gate, and OCV takes 37 of the 60 ps between
       groups.
     - high
     - One balanced subtree per lane group from its tap, equal trunk
       branches, and the budgets of specification, section 6, as
       corrected by S5.
     - skew report (routed database)
   * - R11
     - The limits gave the forwarded clocks 8 ps of setup uncertainty
       where 27 ps is required, which let data follow its clock by 32 ps
       where 13 ps is allowed.
     - high
     - The forwarded clocks have 27 ps setup and 8 ps hold uncertainty,
       and the window is budgeted from -32 to +13 ps before OCV.
     - sign-off timing, skew report (routed database)
   * - R12
     - Sign-off holds registers on port paths within 44.4 ps (5% of
       888.9 ps) of the mean clock arrival, but the 80 ps skew target lets
       the north input registers beside the root arrive up to 80 ps early.
     - high
     - Port registers within 35 ps of the mean at SS and FF, with the
       north port registers on a branch delayed to the mean.
     - sign-off timing
   * - R13
     - Driving the south pins directly, ``SDFHx1`` QN has a 71 ps and
       ``ICGx1`` GCLK a 62 ps transition into 5 fF at SS, against the 40 ps
       limit, and no check covered it.
     - medium
     - A ``BUFx4`` of one flavour at each ``ser_data`` and ``fwd_clk`` pin,
       and a 40 ps maximum transition on those 260 ports in the functional
       SDC.
     - sign-off timing, skew report (routed database)
   * - R14
     - The size limit of 100,000 cells lets 150,000 synthesized cells pass,
       three times the 50,000-instance estimate.
     - medium
     - None, because synthesis settings alone move the count by half. The
       limit stays at twice the estimate, ``PENDING_EDGES`` is set to come
       nearest 50,000, and the count is reported against the estimate.
     - the synthesis record in ``runs/``
   * - S1
     - With ``PENDING_EDGES`` = 4, period 4, width 2 and the first rise at
       tick 3, clock 0 places 3, 5 and 7 while the fall at 9 stays, and the
       next two pulses (11 to 17) need four free entries where three are
       free, so the queue never refills.
     - high
     - The queue holds ``PENDING_EDGES``/2 whole pulses and is refilled by
       0, 1 or 2 pulses a clock as slots free, with a one- or two-pulse
       accumulator step. Period 4 runs at two pulses a clock with 6, the
       shortest full-rate period is 8 ticks with 4, and 16 ticks with the
       delivered 2 (Cowfish-TGEN interface, section 5.4). Two pulses a
       clock stay open, because the value 6 synthesizes to 219,366 cells,
       over the size ceiling (run S01).
     - ``test=workload`` (at the limit), ``test=late`` (periods of 2 to
       15 ticks, beyond it)
   * - S2
     - A record's fall is pending at tick 1000 when the next record is
       armed with its pulse from 500 to 600, so due edges sit behind an
       edge that is not due and the rule that due edges are at the head
       fails.
     - medium
     - Edges are placed in generation order, each no earlier in the word
       than the edge before it, and set the late flag. The result is
       specified (Cowfish-TGEN interface, section 6.2).
     - ``test=late``
   * - S3
     - With the count at 2\ :sup:`40` - 16, an edge at tick 8 after the
       rollover compares below the count and is placed at once as late,
       24 ticks early, every 2\ :sup:`40` ticks (122 s).
     - high
     - The due test is modular on bits 39:3, for edges less than
       2\ :sup:`39` ticks ahead (Cowfish-TGEN interface, section 6.1).
     - ``test=sync`` (a train across the rollover), ``test=fields``
       (edges up to 1.5 x 2\ :sup:`38` ticks ahead and behind)
   * - S4
     - A sync pulse that moves the count from 5,000 to 0 leaves a train's
       edge pending at 5,100 to fire 5,100 ticks later, and a move to
       10,000 fires it at once as late, and the plan said neither.
     - high
     - A reload that changes the count cancels armed edges, trains and
       prefetched descriptors, the output is low from the first word of the
       new count, and records still queued, or accepted from the sync clock
       on, are judged by the new count (Cowfish-TGEN interface,
       section 3.3).
     - ``test=sync``
   * - S5
     - The window is 45 - 0.2 L ps for L ps of separate latency per side,
       and the plan counted 120 ps for the subtree alone, but the register
       or gate, the matching delay and the port buffer add about 90 ps at
       SS, so L is about 210 ps and the window shrinks to about 3 ps.
     - high
     - The 120 ps limit runs from the lane subtree's common point to the
       pins, cells included. The output cells are LVT, and the subtree is
       one driver and a double-width spine with 22.7 ps left for it
       (specification, section 6.2).
     - skew report (routed database), sign-off timing
   * - S6
     - A record at 1000 with descriptor 0 (period 100, repeat 2, chain 1)
       and descriptor 1 (period 40, repeat 2) rises at 1000, 1100, 1200,
       1240 and 1280 if each pulse takes its own descriptor's period, but at
       1000, 1100, 1200, 1300 and 1340 if the first pulse of descriptor 1
       takes the period of descriptor 0.
     - medium
     - Each train pulse rises one period of its own descriptor after the
       previous pulse, including the first after the record (Cowfish-TGEN
       interface, section 5.2).
     - ``test=trains``
   * - C1
     - Each lane group's 64 output registers and forwarded-clock gate hung
       on one spine net of about 100 um: 107 ps clock-pin slew at TT
       (limit 60), 22 to 30 ps spread (budget 10), and the data bits of one
       group spread over 45 ps at the pins (P05).
     - high
     - Output registers fixed in a row above their pins with inverter and
       port buffer below, a lane tap at the group centre driving two half
       buffers and eight rib buffers of eight registers, wide nets on M5 to
       M7 (specification, section 5.2). Registers within 0.8 to 2.8 ps
       and data bits within 6.5 ps at SS in run P06; data bits within
       3.5 ps at SS and 3.8 ps at FF in run P07.
     - clock report and skew report, runs P06 and P07 (closed)
   * - C2
     - The forwarded-clock matching delay was set on placement estimates,
       so routed data led its clock by 15.5 to 78.5 ps at SS (P05), and
       ``fwd_clk[3]`` had a 45.2 ps transition from a gate placed 60 um
       from its pin.
     - high
     - Matching is set again on the routed, extracted database, one corner
       a session, as a step of the ECO stage, and the gate and port buffer
       are fixed at the pin. In run P06 hold at SS missed by 22.0 ps with
       OCV, since the unshared paths were too long. Run P07 takes every
       cell below the lane tap to SLVT and its fastest fitting kind
       (``SDFHx4`` registers, ``BUFx6f`` port buffers and ribs) and aims
       the matching at the middle of the earliest and latest data: the
       window is met with 3.2 to 4.3 ps to spare at SS and 4.3 to 18.2 ps
       at FF, and sign-off's output checks pass at SS, TT and FF.
     - skew report, sign-off slack, run P07 (closed)
   * - C3
     - clk_core insertion at SS 318 to 370 ps on the flip-flops and 397 to
       453.5 ps on the memories (limit 350), since the memories hung below
       leaf buffers (P05).
     - high
     - Channel gates on gate taps beside the clock taps, memories on the
       clock taps and balanced to just under the registers' mean, trunk
       and lane nets on M5 to M7 (specification, section 5.2). Run P06:
       flip-flops 274.7 to 342.7 ps, memories 271.8 to 287.7 ps, skew
       68.0 ps at SS. Run P07, with balance stages trimmed on the global
       routes: flip-flops 263.2 to 329.4 ps, memories 272.6 to 283.3 ps,
       skew 66.2 ps at SS.
     - clock report, runs P06 and P07 (closed)
   * - C4
     - Scan input hold -8.8 to -11.3 ps at SS and FF, left because the
       ECO's hold buffers could not be routed (DRT-1231).
     - medium
     - Shift-mode hold repaired after the tree with a 15 ps margin, hold
       repaired again on the global routes, and launching flip-flops taken
       one Vt slower in the ECO. Run P06: -4.3 ps at FF on 5 endpoints.
       Run P07, with a 10 ps hold margin on the global routes: -9.2 ps at
       FF on 2 endpoints in mode func and -11.5 ps on 4 in mode shift,
       all behind ``scan_in[9]`` through four RVT hold buffers that the
       legalization after the repair moved. Run P08, with a second hold
       round on the rerouted global wires: those paths +0.7 ps at FF in
       the flow's final reports, and one input path, ``ev_record[74]`` to
       ``u_intake.record_q[74]``, at -0.6 ps, which the ECO stage read as
       +0.2 ps with both corners loaded. The ECO stage now takes hold-path
       buffers under 3 ps one Vt slower: that path +1.4 ps, worst hold
       +0.2 ps at FF in both modes in the flow's final reports of P08.
       Sign-off of P08 found ``scan_in[9]`` at -0.7 ps in mode shift at
       FF: the flow's sessions leave ``scan_en`` free in shift mode, which
       moves the register that the port delays count from. Run P09's ECO
       finds shift-mode hold paths as sign-off times them, one corner a
       session, and gives each all-RVT hold path one same-size delay
       buffer where its wires fit: sign-off's slack passes in every mode and
       corner (hold +3.1 ps at FF), but one delay buffer left a first-metal
       notch marker, so the block is not signed off (run P09). The ECO's
       wire check is tightened for the next run. On a clean build (run
       P10) routing then passed, and sign-off's hold at FF failed by
       5.7 ps (func) and 6.8 ps (shift) on ``scan_in[9]``, where no
       buffer fits a delay buffer; those paths read 20 ps and more on the
       global routes. The ECO now times hold as sign-off does in every
       mode and corner and adds hold buffers where in-place changes fall
       short, routed incrementally: on run P10 sign-off's slack passes
       (hold +2.5 ps or more) and routing passes, and its full sign-off
       passes every check but the record's emptied pending row.
     - full sign-off, run P10 (closed)
   * - C5
     - Slew up to 381 ps on 62 pins at SS (limit 320) on buffers sized on
       placement estimates, and no port buffer on the 16 ``scan_out``
       ports (P05).
     - medium
     - Design rules repaired again on the global routes with a 20% slew
       margin, and a port buffer on every ``scan_out``. Run P06: 12 pins
       up to 334 ps at SS. Run P07, with a 35% margin: none over.
     - sign-off electrical, run P07 (closed)
   * - C6
     - Five M4.W.3 markers, since the spines' non-default rule doubled the
       width on M4 too (P05).
     - medium
     - Run P06 doubled width and spacing on M5 to M7 only, which broke the
       even-width rules of M5 to M7 and M5's no-bend rule (85 markers).
       The rule now keeps each layer's width and doubles only the spacing;
       run P07 routed it with no marker of the deck or the router.
     - sign-off drc and routing, run P07 (closed)
   * - C7
     - From random starts the testbench saw ``axi_bvalid`` or
       ``axi_rvalid`` high at clock 2 of a configuration reset, on both
       netlists (P05 gatesim).
     - medium
     - The reset is synchronous, so the valids are low from the first
       ``clk_cfg`` edge that samples ``rst_cfg_n`` low. The interface now
       says so (section 8.2), and the testbench judges the port at exactly
       that edge and never before it.
     - ``test=cfg_reset``, ``test=resets``, sign-off gatesim, run P06
       (closed)
   * - C8
     - Detailed routing peaked at 46 GB on a 47 GB machine, so a rebuild
       needed 32 GB of swap set up by hand (P05).
     - medium
     - Measured: the router holds the DRC shapes of a quarter of the die,
       mostly the 3.65 million V1 cuts of the rails. The route stage checks
       for memory and swap first. With one V1 cut every 0.54 um on the
       rails, run P07 routed at a peak of 31.8 GB (44.3 GB in run P06)
       with 1.47% of IR drop, and the check asks for 40 GB, which a
       48 GB machine gives without swap.
     - run P07 (closed)
   * - C9
     - The committed pictures showed every cell in one colour and no clock
       tree.
     - low
     - Pictures of placement by unit, clock tree, one lane group and the
       congestion at global route are made by ``make pictures``.
     - run P06 (closed)
