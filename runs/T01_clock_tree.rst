..  ---------------------------------------------------------------------------
..  T01_clock_tree.rst : tree balance window on run P11's placement
..  ---------------------------------------------------------------------------

=====================================================================
T01 Tree balance in a fixed window, on run P11's placement
=====================================================================

Run T01 redid the stages from the clock tree on, at ``THREADS=10``, on
run P11's placed database in a folder of its own
(``/var/cache/tgen-dev``). The stages up to placement were not run again,
since the content of their inputs had not changed. The tree stage ran
with the tree script of commit 9c9eae6, and the stages from the global
route on ran at commit 41cd8cc, which adds the incremental route of run
record E02.

1 Cause of P11's late registers
===============================

P11's tree stage read clk_core registers up to 361.3 ps at SS on
placement estimates, and its final report up to 369.5 ps. The latest
groups were not the ``clk_cfg`` leaves. They were 14 leaves of
``clock_tap_net_1``, which the tree builder hangs below
``clkbuf_2_2_0_clock_tap_net_1_regs``, a buffer that also clocks one
register of its own. The balance keyed that register's group by the
buffer's input and put three ``BUFx2`` stages there, which delayed the
14 leaves below as well, on top of the one stage that each of them got
for itself. The lines of a trace of the clock path of
``clkbuf_leaf_19_clock_tap_net_1_regs`` on P11's ``4_1_tree.odb`` are
below (arrival at SS on placement estimates).

.. code-block:: text

   clkbuf_leaf_19_clock_tap_net_1_regs/A                 338.8 ps
   clock_balance_clkbuf_leaf_19_clock_tap_net_1_regs...  302.8 ps
   clkbuf_2_2_0_clock_tap_net_1_regs/A                   257.7 ps
   clock_balance_clkbuf_2_2_0_clock_tap_net_1_regs...    234.6, 216.3, 195.0 ps
   clkbuf_0_clock_tap_net_1_regs/A                       172.9 ps

The balance also aimed at the latest group as it came out, added stages
only, and legalized once at the end. The 16 ``clk_cfg`` leaves, which
the tree builder brings within 2.5 ps of each other at about 88 ps, each
took a chain of 13 or 14 stages, 220 cells in all, whose legalization
spread them from 316 to 344 ps.

2 Fix
=====

The balance now aims at a fixed window, 290 to 310 ps at SS on placement
estimates for register groups and 15 ps earlier for the memories, about
one stage wide (Cowfish-TGEN specification, section 5.2). In rounds, it
adds stages to the groups under the window, takes stages out of the
groups over it, and legalizes, until no group changes. A register that
shares its net with lower clock buffers first gets a leaf buffer of its
own. The common delay of ``clk_cfg`` goes in once, as one chain ahead of
its root buffer. The global-route stage no longer trims balance stages,
since it did so on estimates that read the tree about 30 ps late (run
record P11, section 4).

3 Tree stage
============

The tree stage's lines of T01 are below.

.. code-block:: text

   cts: 1 registers of clknet_2_2_0_clock_tap_net_1_regs on a leaf buffer of their own, beside 9 buffers
   cts: before balance, clk_core 118 groups, means 199.7 to 305.4 ps
   cts: before balance, clk_cfg   16 groups, means 86.7 to 89.2 ps
   cts: before balance, memory    12 groups, means 208.8 to 263.5 ps
   cts: clk_cfg root delayed 210.6 ps by 12 stages, for 210.8 ps
   cts: round 1, 188 stages added, 0 taken out
   cts: round 2, 41 stages added, 0 taken out
   cts: round 3, 0 stages added, 0 taken out
   cts: after balance, clk_core 118 groups, means 283.8 to 310.4 ps
   cts: after balance, clk_cfg   16 groups, means 304.5 to 307.0 ps
   cts: after balance, memory    12 groups, means 276.8 to 283.0 ps
   cts: slow clk_core registers 18830, latency 281.8 to 314.5 ps, skew 32.7 ps, mean 298.4 ps
   cts: fast clk_core registers 18830, latency 179.4 to 215.6 ps, skew 36.3 ps, mean 196.4 ps

Three groups stayed up to 0.4 ps over the ceiling without stages to take
out, and ``lane_tap_0`` stayed at 283.8 ps, under the window, since one
stage ahead of the lane tap moves it by more than the gap. The stage took
1,544 s, against 980 s in P11, for the extra timing of each round.

4 Global route
==============

The global-route stage's figures of P11 and T01 are below (SS unless
stated, on the stage's estimates, which read the tree late).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P11
     - T01
   * - clk_core registers at SS
     - 291.1 to 399.2 ps, skew 108.1 ps
     - 294.3 to 341.1 ps, skew 46.8 ps
   * - clk_core registers at FF
     -
     - 189.1 to 248.6 ps, skew 59.5 ps
   * - Balance stages trimmed
     - 20
     - none (trim removed)
   * - Setup WNS at SS, func
     - -45.6 ps
     - -3.4 ps
   * - Hold WNS at FF, func
     - -3.9 ps
     - +9.3 ps
   * - Overflow
     - 0 (22.77% of tracks)
     - 0 (22.69% of tracks)
   * - Stage time
     - 1,643 s
     - 541 s

5 Detailed route to the final layout
====================================

The detailed route ended with 0 violations in 2,895 s at a peak of
30.8 GB, against 5,486 s and 32.1 GB in P11. The ECO's setup repair found no
path under its 10 ps margin (RSZ-0098), where P11's found 33, and the
ECO added 3 hold buffers on scan inputs. The
incremental route of its 6 nets ended with no new marker in 417 s at a
peak of 20.0 GB, so the stage now asks for 24 GB. The forwarded-clock
matching took 17 Vt swaps in one round and left no miss of the window or
the transition limit. Its figures after matching are below (ps, as
sign-off times them).

.. code-block:: text

   Group Corner Figure      Clock     Setup      Hold    Margin      Slew  Worst pins
   0     SS     after       375.8       4.2       3.3       3.3      13.9  ser_data[40], ser_data[20]
   1     SS     after       393.0       4.6       3.3       3.3      14.0  ser_data[121], ser_data[117]
   2     SS     after       395.5       4.4       3.4       3.4      14.1  ser_data[170], ser_data[148]
   3     SS     after       382.6       3.7       3.4       3.4      13.9  ser_data[192], ser_data[236]
   0     FF     after       239.3       4.7      18.0       4.7       7.8  ser_data[1], ser_data[20]

Group 3 misses the aim of +4 ps setup at SS by 0.3 ps. Its setup and hold
together hold 7.1 ps, so +4 ps with +3 ps would fit, but no Vt swap of
its matching stages gave that split. The stage times are below
(``make stage-times``; the stages up to placement are P11's).

==========================  =======  ========  =======  ========
Stage                       P11 min  P11 GB    T01 min  T01 GB
==========================  =======  ========  =======  ========
Clock tree                     28.3       2.9     32.9       3.2
Global route                   27.4       3.7      9.0       3.6
Detailed route                 91.4      32.1     48.2      30.8
ECO                             8.5       4.7      4.7       4.7
Incremental route              18.3      15.1      6.9      20.0
Matching                       11.7       2.2      7.0       2.2
Final layout and reports        8.2       3.2      6.0       3.2
==========================  =======  ========  =======  ========

6 Final reports
===============

The flow's final reports, one mode and corner a session as sign-off
times them, read as below (ps).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - P11
     - T01
   * - Setup at SS, func, worst (``ser_data``)
     - +4.1
     - +3.7
   * - Setup at SS, func, among registers and port budgets
     - +8.3
     - +19.6
   * - Hold at SS and FF, func
     - +3.1, +6.4
     - +3.3, +7.0
   * - Hold at SS and FF, shift
     - +4.9, +6.4
     - +17.9, +7.0
   * - clk_core registers at SS
     - 265.1 to 369.5, skew 104.4
     - 264.7 to 317.7, skew 53.0
   * - clk_core registers at FF
     -
     - 174.3 to 216.8, skew 42.5

The paths between the ``clk_cfg`` tree and the other registers, which the
final reports now list, read as below (setup, hold, in ps).

=====  ======  ========================  ========================
Mode   Corner  clk_cfg to clk_core       clk_core to clk_cfg
=====  ======  ========================  ========================
func   SS      +98.5, +88.7              +234.7, +24.3
func   FF      +356.6, +16.0             +299.2, +22.3
shift  SS      +9709.0, +105.3           +9783.2, +37.5
shift  FF      +9862.3, +17.1            +9844.6, +38.4
=====  ======  ========================  ========================

In mode shift the two trees meet at one scan junction each way.

7 Sign-off
==========

``make signoff THREADS=10 SIGNOFF_CORES=10`` on T01's final layout built
the views and ran the sign-off command and the project's scripts side by
side, in 29 minutes at a peak of 11.5 GB. The views took 13 minutes
before it. Sign-off failed on two checks:

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed, 1 s
   FAIL  clocks       11 of 13 items passed, 1313 s
           fail slew/func/TT: 72.795 ps (at most 60), g_channel[8].u_channel.buffer_entry[0][187]$_DFFE_PP_/CLK; 8 of 19028 pins over
           fail slew/shift/TT: 72.795 ps (at most 60), g_channel[8].u_channel.buffer_entry[0][187]$_DFFE_PP_/CLK; 8 of 19028 pins over
   SIGNOFF FAIL tgen (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults

The rebuilt check compares the committed views, which are run P10's,
with this build's, so it must fail on any other build. The slack check
passed with setup +3.7 ps and hold +3.3 ps, the routing check passed, and
so did the gate-level runs of the longer trains run on this flow's
netlist (24 of 24). The project's scripts all passed. The clock report
reads as below at SS (ps, nominal delays).

.. code-block:: text

   Sinks                      Count      Min     Mean      Max     Skew
   clk_core flops, late       18830    274.4    293.9    327.2     52.8
   clk_core flops, early      18830    254.0    271.7    307.3     53.3
   clk_core memories, late       12    271.3    278.6    286.7     15.4
   clk_cfg flops, late          198    307.9    310.0    312.1      4.2
   Earliest flop  g_channel[26].u_channel.segment_remaining[3]$_DFFE_PP_/CLK
   Latest flop    u_intake.record_q[102]$_DFF_P_/CLK
   PASS slow clk_core insertion: 327.2 ps at u_intake.record_q[102]$_DFF_P_/CLK, limit 350 ps
   PASS slow clk_core skew: 53.3 ps over 18830 flops, limit 80 ps

This meets the block's own aim of at most 335 ps and 72 ps (run P10:
326.4 ps and 69.0 ps). At FF the latest flop is at 225.0 ps and the skew
45.4 ps.

The eight pins over the clock slew limit are all on one leaf,
``clknet_leaf_16_g_channel[8].u_channel.gated_clk``, whose buffer
(``BUFx16f``) drives 16 registers beside it and 8 others about 39 um
away, at the limit of the tree builder's cluster diameter of 40 um. At SS
those 8 read 74.3 to 75.0 ps and the other 16 at most 52.2 ps. The leaf
lies below channel 8's gate, where the balance adds no stage, and P11's
final layout has the same leaf with the same buffer and registers, so
the cause is the clustering and not the balance.

A tree stage with a cluster diameter of 30 um was then run on the same
placement, with only that setting changed from commit ed473f9, a change
that was not kept (4 threads, the global-route estimates of record E03). It built 128 register groups instead of 118, and after five
rounds three groups without stages stayed over the ceiling, the latest
``g_channel[31]``'s gate at 315.7 ps, so the tree stage read 268.2 to
321.3 ps at SS, a skew of 53.1 ps, against T01's 32.7 ps. That trades the
slew of one leaf for skew everywhere, so the diameter stays at 40 um and
that trial was stopped after the tree stage.

The tree stage now moves the registers of a leaf that lie more than
30 um from its buffer to a copy of the buffer at their centre, fed from
the same net (commit 768db9e). On the same placement it copied 27 leaf
buffers, channel 8's leaf 16 among them with its 8 far registers, and
read clk_core 281.8 to 315.4 ps at SS, a skew of 33.7 ps, and 179.4 to
212.9 ps at FF, 33.5 ps, against T01's 32.7 and 36.3 ps. Its global
route at 10 threads, with the estimates of record E03, had no overflow
and read clk_core 269.2 to 313.7 ps at SS (skew 44.6 ps) and 175.9 to
221.3 ps at FF (45.4 ps), setup -11.0 ps at SS and hold +10.0 ps at FF.
That tree was not routed in detail, so the clock slew at TT is not yet
shown to pass, and the miss stays listed in signoff/pending.

The final layout and its clock tree are in runs/T01_final.png and
runs/T01_clock.png (``make pictures``).

8 Same detailed route in another folder
=======================================

The detailed route was then run again alone, at 10 threads, on a copy of
T01's ``5_1_global.odb`` in ``/var/cache/tgen-drt-twice``, a folder name
of another length, with its output and reports there, while other stages
ran beside it. It took 2,725 s at a peak of 30.9 GB, ended with 0
violations, and its ``5_2_route.odb`` is byte-identical to T01's
(``cmp``; MD5 ``d5ffe3c0505e3bb0cbd0b7ca754f4ef5``).

9 Not done
==========

* A second detailed route of T01's global routes, started beside the
  sign-off to compare the databases, was stopped by the kernel for memory
  (``Out of memory: Killed process``) after 17 minutes.
* The views of this build were not committed, since it is not a build
  from an empty folder.
