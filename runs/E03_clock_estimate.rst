..  ---------------------------------------------------------------------------
..  E03_clock_estimate.rst : clock-net estimates on the global routes
..  ---------------------------------------------------------------------------

=====================================================================
E03 Clock-net estimates on the global routes, fitted on run P11
=====================================================================

The global-route stage repairs on ``estimate_parasitics -global_routing``,
which gives every net the platform's layer values. Run P11's estimate put
the clock tree about 30 ps later than its extraction, which moved the port
budgets (run record P11, section 4). This record compares run P11's
stored global-route SPEF with the extraction of its detailed route, which
holds the same netlist, for each of its 1,469 clock nets.

1 Measurement
=============

The classes below are by the net's non-default rule. Elmore is the wire
delay alone, summed over all sinks. Lengths are those of the global routes
and of the detailed wires.

.. list-table::
   :header-rows: 1
   :widths: 34 8 20 20 18

   * - Class
     - Nets
     - C, estimate / extracted (fF)
     - Elmore, estimate / extracted (ps)
     - Length, global / detailed (um)
   * - ``clock_wide`` (trunk, lane, half and gate taps)
     - 77
     - 367.0 / 242.6
     - 464 / 279
     - 2,111 / 2,032
   * - ``CTS_NDR_*`` (the tree builder's rule)
     - 304
     - 455.0 / 291.8
     - 471 / 299
     - 2,595 / 2,367
   * - no rule (leaves, balance chains)
     - 1,088
     - 6,707 / 5,234
     - 22,148 / 14,126
     - 38,785 / 33,603

On the rule nets the two routes agree on M5 to M7 within about 2%, and
the excess is capacitance per micron: the extraction gives 0.65 to 0.69
of the platform's value at double spacing. The nets without a rule carry
60% more M2 on the global routes than on the detailed ones (18,883
against 11,802 um), mostly in pin access, while M3 and M4 follow the
platform's values. Resistance per micron agrees layer by layer (M5 19.3
against 19.0 ohm/um).

2 Method
========

OpenROAD keeps one set of layer values for all nets and has no per-net
value, and reading a SPEF of the clock nets alone removed every other
net's parasitics. The procedure in flow/clock_estimate.tcl therefore
estimates the clock nets again at their own layer values, in groups by
the layers on which their rule doubles the spacing, keeps their reduced
models, estimates every net at the platform's values and puts the clock
models back. With a SPEF name it also writes the clock nets' sections
into the stage's SPEF, which ``make estimate-compare`` reads. The
capacitance per layer is a least-squares fit over the 1,469 clock nets of
run P11 (single spacing M2 0.675, M3 0.998, M4 0.865 and M5 to M7 0.761
of the platform's value, double spacing M2 to M4 0.652, M5 0.654 and M6
0.686), M7 at double spacing takes M6's share, since P11 has only 96 um of
rule wiring there, and M2 resistance takes 0.625, the ratio of detailed
to global M2 length. On P11's repaired database, the stage's
``repair_design`` and ``repair_timing`` left all 1,477 clock-net models
as they were. A change to a clock net itself would bring back the
platform's values for that net.

3 Result
========

The correction was applied to P11's ``5_1_global.odb`` after
``read_db`` and compared with P11's extraction. The latency of the
reference register that ``at_mean_arrival`` picks for each port budget
is below (ps, the middle of early and late).

=====  ======  ========  =======  ======  =========  ========  =======
Mode   Corner  Clock     Before   After   Extracted  Before    After
                                                     - ext.    - ext.
=====  ======  ========  =======  ======  =========  ========  =======
func   SS      clk_core  320.3    290.4   289.5      +30.7     +0.9
func   SS      clk_cfg   336.2    322.3   319.4      +16.8     +2.9
func   FF      clk_core  216.1    195.1   190.4      +25.7     +4.7
func   FF      clk_cfg   191.5    184.4   182.7      +8.8      +1.7
shift  SS      scan_clk  356.0    326.7   326.1      +29.9     +0.5
shift  FF      scan_clk  244.5    221.4   221.0      +23.5     +0.4
=====  ======  ========  =======  ======  =========  ========  =======

Every reference register is within 5 ps of its extracted latency. The
endpoints of the 200 worst of each mode, corner and check that differ by
more than 5 ps are counted below (``make estimate-compare`` on copies of
P11's databases).

=====  ======  =====  ======  =====
Mode   Corner  Check  Before  After
=====  ======  =====  ======  =====
func   SS      setup  40      43
func   SS      hold   0       0
func   FF      setup  0       0
func   FF      hold   32      27
shift  SS      setup  155     161
shift  SS      hold   116     7
shift  FF      setup  200     189
shift  FF      hold   93      8
=====  ======  =====  ======  =====

The classes still beyond 5 ps were read from their paths:

* func setup at SS. The clock sides of ``u_intake.record_q[116]`` now
  agree within 2.4 ps. The rest is its 13-stage hold-buffer chain, which
  the estimate reads 31.4 ps faster (the short-net loads of run record
  P11, section 4), and on ``u_cfg_bridge.response_data[24]`` one data net
  (``_129530_``) accounts for 33.6 ps.
* shift setup. The lane registers' clock sides agree within 2 ps, and the
  difference lies in the ``rst_core_n`` fanout buffers (``place15662``:
  50.2 against 36.1 ps). These paths have 4.4 ns of slack.
* hold at FF on the ``g_channel[8]`` and ``[9]`` scan inputs. These come
  from the scatter of single leaf nets about the fit, such as a long M3
  and M4 leaf of ``g_channel[8]`` that the estimate reads low, which one
  set of layer values cannot remove.

4 In a build
============

The stage with the correction ran once, at 4 threads, on run T01's tree
database (commit 864846b): clk_core read 268.8 to 314.0 ps at SS (skew
45.2 ps) and 175.8 to 221.6 ps at FF (45.8 ps), against 294.3 to 341.1 ps
and 189.1 to 248.6 ps without it, and setup -11.7 ps at SS against
-3.4 ps. The values are fitted on run P11 alone and were not derived from
the kit's extraction rules, and no resistance other than M2's is
corrected.
