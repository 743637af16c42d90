# Cowfish-TGEN

Cowfish-TGEN is a 32-channel oversampled edge-timing generator for a
precision timing SoC. Event records from the sequencer place pulses, and
pulse trains expanded from descriptor memory, on 32 outputs with a
resolution of one tick (111.1 ps). Every clock of 888.9 ps each channel
drives one 8-bit serializer word, so the block delivers 256 bits a clock
(288 Gb/s). It is one flat ASAP7 block, `tgen`, with 8 descriptor banks
(`fakeram_256x64`) and 4 event FIFO memories (`fakeregfile_128x64`).

![Routed tgen by unit, run P12, the build of release 1.1](runs/P12_final.png)

**Release 1.1** of `tgen` is signed off, tagged `v1.1` at its release
commit af565b1. Its release run, `make signoff THREADS=10
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release` on a clean checkout of af565b1,
redid no stage and ended SIGNOFF PASS with every project script passing
(runs/release_1.1.rst). The database it signed off is run P13, a second
build of af565b1 from an empty folder (runs/P13_rebuild.rst). Every
stage database from the floorplan on and every view file of P13 is
byte-identical to those of run P12, the build of release 1.1
(runs/P12_closure.rst), except the SPEF and GDS, which hold their time of
writing, and the synthesized netlist's source paths; P12's own folder was lost with its
machine before its release run ended. The figures below are P12's and
hold for P13. Open, with no sign-off check failing: the global route's
estimate misses long signal nets on weak drivers by up to 46.6 ps, which
the ECO repairs (runs/P13_rebuild.rst, section 4); P13's SPEF and GDS
could not be compared with P12's by content, since P12's files are gone
and only their whole-file checksums, time stamps included, were kept. Release 1.0 (tag `v1.0`, commit ab162a9, run
P10) is the release before. The RTL is frozen (runs/rtl_freeze.rst) and
unchanged since release 1.0.

**Release 1.2** changes three things at the ports: a record dropped in
the clock of a `LINK_ERR` write is counted, `ID` reads 0x54470101, whose
low byte is the revision, and `ACTIVE` shows a channel while its record
waits in the channel's FIFO or is read from it (Cowfish-TGEN interface,
sections 7.1 and 7.3). It is built as the functional ECO `eco1` on
release 1.1's final database, with no base cell moved (Cowfish-TGEN specification, section 8). The patches of the RTL, model
and testbench are under eco/eco1/, and rtl/ stays release 1.1's.

Release 1.2 is not signed off and not tagged. Run P14 built and signed
off the ECO before the `ACTIVE` mend (eco/eco1/rtl.patch alone): the
record run of commit 00e6837 ended SIGNOFF PASS for tgen and tgen_eco1
with every project script passing (runs/P14_eco1.rst), and the views in
views/ and the table below are that ECO's. With the mend
(eco/eco1/rtl_active.patch) the changed registers are 34, the 32
`response_data` registers of the configuration bridge among them, and
their cut cones hold 260 gates entered by 348 nets. Run P15 rebuilt
release 1.1 from an empty folder, equal to P14 in every stage, and built
the new ECO on it through its incremental route, final layout and views
(runs/P15_eco1.rst). Its extracted path check fails: ten setup paths
from `desc_cfg_request` into `response_data` miss the aim of +5 ps at
SS, eight of them negative, down to -30.9 ps, where the edit's
global-route estimate had read them as met, and
one hold path through a driver that the ECO loads keeps +2.3 ps at FF
against the aim of +3 ps (runs/P15_eco1_paths.txt); a diagnostic
sign-off of that layout also found 17 loads of isolation buffers over
the slew limit at SS. Run P16 added a fix stage (eco/eco_fix.tcl) that
times the routed ECO on its own extraction: 28 threshold-voltage swaps,
base cells included, and 6 buffer sizes left every path at its aim,
setup +6.2 ps at SS at worst, and no slew over the limit, but the route
of the sized buffers' nets stopped in the router's connectivity check
(runs/P16_eco1_fix.rst) on routed nets over the sized buffers that it
had left free with their old wires. The fix stage now strips the wires
of those nets as well, so that they are routed again within their
guides (Cowfish-TGEN specification, section 8.3). That change has not
yet run on the ECO: run P17 started from an empty folder on a new
machine, and its base build reached the base's detailed route, where a
trial sized six buffers at P16's places and routed them with the ECO's
route stage, with and without the stripped nets; both routes ended
clean, so P16's failure was not reproduced and its cause is not
confirmed (runs/P17_trial.rst).
The mended ECO is therefore neither built to a final layout nor signed
off nor committed as views; the last finished and signed-off layout is
run P14's ECO without the mend, at commit 00e6837, whose views views/
keeps. Its frozen bounds and exception list in signoff/tgen_eco1.toml
are P15's, with no bound yet on the cells that the fix stage resizes.

The table below gives the figures of run P14's ECO, before the `ACTIVE`
mend, where they differ from release 1.1's or belong to the ECO alone,
from the record run of P14.

| Figure | Release 1.2 (tgen_eco1) | Release 1.1 (tgen) | Run |
|---|---|---|---|
| Setup, worst, SS / TT / FF | +4.2 / +5.0 / +4.4 ps | +4.2 / +5.0 / +4.4 ps | P14, 00e6837 |
| Hold, worst, SS / TT / FF | +3.1 / +11.8 / +6.4 ps | +3.1 / +11.8 / +6.4 ps | P14, 00e6837 |
| Changed registers' paths, extracted | setup +100.8 ps, hold +19.3 ps at least; through loaded drivers +46.0 and +16.4 ps | n/a | P14, 00e6837 |
| Frozen figures | 0 moved, 31 added (bound 240), 4 removed, 0 resized, 84 nets rerouted (bound 101) | n/a | P14, 00e6837 |
| Placed cells, cell area | 123,433, 18,057.4 um2 (57.67%) | 123,406, 18,055.5 um2 (57.66%) | P14, 00e6837 |
| Cells after synthesis | 117,203 (patched copy) | 119,063 | P14, 00e6837 |
| Power at TT, static IR drop | 93.28 mW, 1.42% | 93.28 mW, 1.42% | P14, 00e6837 |
| clk_core insertion and skew, SS | 327.4 ps, 52.6 ps | 327.4 ps, 52.5 ps | P14, 00e6837 |
| clk_cfg arcs of the timing models | up to 6.8 ps (SS) from release 1.1's | n/a | P14, 00e6837 |

Release 1.1 changes the flow from the placement on (Cowfish-TGEN
release note, section 4): builds repeat, the clock tree's balance aims at
a fixed window and gives far registers a copy of their leaf buffer, the
global route estimates the clock nets by their spacing rule, and the
incremental route of the ECO holds every other wire with its true ends.

## Targets and results

The table below compares the specification's targets with the measured
results. Unless a row says otherwise, the figures come from run P12
(stages built at commit cb5c8cd, views at 6ee396b) and its sign-off with
`--record` (runs/P12_closure.rst). The release run's sign-off of run
P13, whose databases equal P12's, gave the same figures
(runs/release_1.1.rst, section 3).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 888.9 ps at SS, 5% OCV, 27 ps setup uncertainty | routed, extracted, sign-off: +4.2 ps at SS on `ser_data[192]` against its forwarded clock, +5.0 ps at TT, +4.4 ps at FF; among registers and port budgets +11.7 ps at SS | P12 |
| Hold | 8 ps uncertainty, SS and FF | sign-off: +3.1 ps (SS, `ser_data` output hold) and +6.4 ps (FF) in mode func, +18.3 ps (SS) and +6.4 ps (FF) in mode shift, +11.8 ps or more at TT | P12 |
| Records accepted | 1.0 a clock | 1.0 | P12, bench `test=workload` |
| Output rate | 288 Gb/s (256 bits a clock) | 256 bits a clock checked against the model, 288 Gb/s | P12, bench `test=workload` |
| Tick-to-pin latency | constant, at most 5 clocks | 5 clocks on every channel (asserted) | P12, bench, every run |
| Arming | at most 12 clocks after acceptance | placed exactly at 12 clocks on every channel | P12, bench `test=trains` |
| Size | about 50,000 instances (estimate) | 119,063 cells after synthesis at `PENDING_EDGES` = 2; 123,406 placed cells and 18,055 um2 of standard cells on the final layout (sign-off) | P12 |
| Utilization | 52% at the start | 52.00% at the floorplan (run P05, not recorded for later runs), 57.7% of the core at the end (sign-off) | P12, P05 |
| Outline (fixed at RTL freeze) | 5:1 strip | core 466.182 x 92.880 um, die 470.502 x 97.200 um | P12 |
| Signal layers | M1 to M7, M8 and M9 power only | flow settings, placed database and sign-off's routing check | P12 |
| clk_core insertion, skew | at most 350 ps, 80 ps | flip-flops 275.1 to 327.4 ps, memories 270.6 to 288.5 ps, skew 52.5 ps at SS; 225.6 ps and 45.8 ps at FF (clock report); the block's own aim of 335 ps and 72 ps is met | P12 |
| Clock slew | at most 60 ps at TT (sign-off) | 46.0 ps at TT, 0 of 19,028 clock pins over | P12 |
| Lane groups | registers within 10 ps, data bits within 15 ps | data bits within 3.2 ps at SS and 3.8 ps at FF (skew report); registers within 1.7 to 2.2 ps at SS (final report) | P12 |
| Output window | data within 40 ps of its forwarded clock, clocks within 60 ps, transitions under 40 ps | nominal: data leads its clock by 8.5 to 11.7 ps at SS and 1.0 to 4.8 ps at FF, clocks within 18.4 ps, transitions 14.3 ps (skew report); data with OCV and uncertainty met in sign-off's slack at SS, TT and FF; forwarded clocks with OCV (skew report): 64.0 ps at SS, a listed miss, and 28.0 ps at FF; on the mended ECO's layout 62.9 ps at SS, a listed miss, and 29.3 ps at FF, nominal 17.2 ps (runs/P15_eco1_skew_summary.txt) | P12, P15 (skew report with OCV) |
| SLVT share | at most 28% of instances | 8.0% of 123,072 logic cells (`make check-vt-final`: fillers, decaps, taps and tie cells left out, memories apart) | P12 |
| Static IR drop | at most 3% per rail | 1.42% (9.95 mV) on VSS and 1.28% on VDD, static, at TT (memories at their stated powers, an estimate) | P12 |
| Sign-off | SIGNOFF PASS | release run of af565b1: SIGNOFF PASS, 30 passed and 4 not applicable, every project script passed (runs/release_1.1.rst, runs/release_1.1_signoff_summary.txt); record run of P12: 27 passed, `rebuilt` open on release 1.0's views, `clocks` failed on its two spent pending rows (runs/P12_signoff_summary.txt); record run of P15's base at 74e4754: SIGNOFF PASS, 29 passed and 5 not applicable, every project script passing but the skew report on the listed spread with OCV (runs/P15_signoff_summary.txt); power 93.3 mW | P13 (release run), P12, P15 |

## Status

Closed: the specification (doc/), the RTL of every unit, the reference
model and the self-checking testbench with its test plan
(doc/test_plan.rst), the constraints of both modes, synthesis, floorplan,
macro and pin placement, power grid, taps, scan flip-flop swap and
stitching into 16 chains, placement with the lane output cells fixed at
their pins, the clock tree with its trunk, gate taps, lane-group subtrees
and memory branches, post-tree repair, repair on the global routes, global and detailed routing, the ECO stage with hold
repair timed as sign-off times it and forwarded-clock matching on the
extracted layout, fill, GDS, the hand-off views (committed in
views/release_1.1/ from run P12 and checked by sign-off's rebuilt check), the integration notes
and release note with run P12's figures (doc/integration.rst,
doc/release.rst), the pictures, and the project's own scripts (skew
report, clock report, scan shift simulation, SLVT share, four-state
check, mutant equivalence proofs, Liberty comparison, route memory
check), each with a self-test.

Open, with figures: none of sign-off's checks. The block's own aims,
which are not limits, are met in run P12: setup +11.7 ps at SS among
registers and port budgets (aim +5 ps), +4.2 ps on `ser_data` (aim
+4 ps), hold +3.1 ps at least in both modes (aim +3 ps), clk_core
insertion 327.4 ps and skew 52.5 ps at SS (aims 335 ps and 72 ps), and
port registers within 34.3 ps of the mean at SS (aim 35 ps). Run P13,
a second build of the release commit from another clean checkout in
another empty folder, equals P12 in `make stage-md5`'s list but for the
time stamps of the SPEF and GDS and the netlist's source paths
(runs/P13_rebuild.rst, section 2); from P13 on the list also gives the
SPEF and GDS without their time stamps.
The mutant survivor that was open at release 1.0 (`tgen_channel.sv:678`)
is caught by the trains run since it checks trains beyond the period limit
(Cowfish-TGEN test plan, section 7). Two pulses a clock (4-tick trains)
need `PENDING_EDGES` = 6, whose 219,366 cells (run S01) exceed the size ceiling; the
delivered value 2 runs trains of 16 ticks and more at full rate, and
faster trains follow the hold of one pulse slot (Cowfish-TGEN interface,
sections 5.4 and 5.5). The known limits are listed in Cowfish-TGEN
release note, section 3.

## Running

The test command, which CI runs:

    make ci

It runs twenty-one checks as the steps of one make, each as soon as its
inputs stand. Six of them serve ECO `eco1`. One applies its patch to a
copy and runs sign-off's lock, design and bench checks on it under
signoff/tgen_eco1.toml. The self-test of the register proof
(`eco-registers-selftest`) proves the patch, and a copy with a further
change to `u_intake.credit_drop_q` (tests/cases/eco/), against the base
on the whole block, and requires each to list exactly the registers
given there.
The self-test of the edit (`eco-edit-selftest`) runs it on the placed
database with two cones files that it writes, one on a register of the
database, which must be found and moved, and one on a register that is
absent, which must stop the edit. The self-test of the cone cut
(`eco-cones-selftest`) gives it a patched netlist whose changed gate has
a base twin with the same inputs and another function (eco/selftest/),
requires that gate to be copied and the unchanged cone to be cut, and
requires a copy of the script that ignores cell functions to be stopped
by the z3 proof of its cut. It also requires a listed name that ends in a
register's own name to be taken as that register, and a name that matches
no register to stop the script. The self-test of the frozen exceptions
(`eco-except-selftest`) requires the check of the list to pass on a
current list and to fail once the edit removes a cell that it lacks.
The ACTIVE case (`eco-active-case`) runs release 1.2's registers run on a
copy without eco/eco1/rtl_active.patch, where its FIFO contention case
must fail with its own message, and on a copy with every patch, where it
must pass. Sign-off's function checks (lock, design, bench, coverage,
mutants), the four-state and mutant equivalence checks and the self-tests
of the floorplan, scan chain, SLVT, mutant equivalence, route memory,
estimate comparison and stage checksum checks start beside synthesis. Sign-off's size check and the
register proof's self-test start when synthesis ends, and placement runs
on through the placed database with the reports of both modes. The
floorplan and SLVT checks, the edit's self-test and `signoff run --early`
then run together on the placed database. Each step writes
its log to build/tgen/ci/, prints the end of it if it fails, and is
printed whole after the last step. Every step runs to its end, and CI
fails when any step failed or could not run.

Clean clones of commit f704b13 and of commit 1e3073e, which changes
only this section, took 18.4 minutes (1,106 s) and 19.8 minutes
(1,185 s) under `bash .ci/run` with an empty home folder on 15 cores,
on 2026-12-27. Other layout builds ran on the machine
meanwhile. A clean clone of commit d629b97, with fourteen checks, took
16.0 minutes (962 s) the same day beside a sign-off run. The one-minute load average, CI's own steps included, was 11
and 7 on average, with peaks of 23 and 12. The step times of the first
run are listed below.

| Step | Starts | Time, s |
|---|---|---|
| Synthesis | at once | 317 |
| Placement with both mode reports | after synthesis | 607 |
| `signoff run --early` | after placement | 180 |
| Sign-off function checks | at once | 578 |
| Mutant equivalence | at once | 320 |
| Four-state check and its self-test | at once | 277 |
| Sign-off size check | after synthesis | 46 |
| Floorplan check | after placement | 24 |
| SLVT check and the other self-tests | at once or after placement | 8 or less each |

Synthesis, placement and the early sign-off make the critical path, and
threads shorten it little. Global placement kept two to three cores busy
and took as long at 10 threads as at 6. Global placement, scan stitching
and detailed placement gave byte-identical databases at both counts, and
three clean CI runs at 6 threads placed the design byte for byte alike.
CI keeps `THREADS=6` and `SIGNOFF_CORES=4`, which hold the steps that run
together within the 15 cores.

The whole block, from a clean checkout to GDS, hand-off views and
sign-off, as release 1.0 was built and signed off:

    make signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release

It runs `signoff run signoff/tgen.toml` beside the project's own scripts
and fails if either fails; `SIGNOFF_FLAGS=--record` or `--release` is
passed to the sign-off command. Keep `THREADS=10`: the routers' results
depend on the thread count, the committed views are those of a build at
10 threads, and the incremental route's stamp holds its thread count, so
another value redoes that stage. That holds for every target that reaches
a stage database, `pin-map`, `check-vt-final` and the reports among them:
give each `THREADS=10` (runs/P12_closure.rst, section 12.1).

Every routing stage first checks the memory that the machine has
available, without counting swap, and stops at once, saying what it
needs, when it is short: the global route needs 8 GB, the detailed route
36 GB and the incremental route 24 GB. Run a second build beside the
detailed route only on a machine with more than 64 GB. The stages of run
P12, from an empty folder on a machine of 15 cores and 47 GB without
swap, took the times below (`make stage-times`).

| Stage | Minutes | Peak GB |
|---|---|---|
| Synthesis | 3.0 | 1.0 |
| Floorplan | 0.5 | 0.7 |
| Placement | 6.5 | 2.0 |
| Clock tree | 31.0 | 3.3 |
| Global route | 9.8 | 3.6 |
| Detailed route | 45.8 | 30.9 |
| ECO | 4.9 | 4.7 |
| Incremental route | 20.4 | 20.0 |
| Forwarded-clock matching | 6.9 | 2.2 |
| Final layout, GDS and final reports | 5.9 | 3.2 |
| Views | 12.9 | 3.8 |
| Sign-off and the project's scripts, side by side | 28.0 | 11.7 |

The stages up to the final layout took 2.3 hours one after another, and
the whole build with its sign-off 3.3 hours (runs/P12_closure.rst). The
release note (doc/release.rst) says how a rebuild compares with the
committed views.
Each stage writes its database under build/tgen/ and is redone only when
the content of its inputs changes.

Other targets: `make synth`, `floorplan`, `place`, `cts`,
`global-route`, `route`, `eco`, `final`, `views`, `views-commit`,
`pictures`, `liberty-compare`, `mutant-equiv`, `skew-report`,
`clock-report`, `scan-shift`, `stage-md5` (the MD5 of every stage
database and view file, in flow order, of `MD5_BUILD`, by default
build/), their `-selftest` twins, `stage-times`,
`check-floorplan`, `check-vt`, `fourstate`, `clean` and
`clean-backend`. `PENDING_EDGES=N` on the make command line synthesizes
another size for trials.

The stages of ECO `eco1` run on an existing base folder and write under
build/tgen_eco1/: `make eco1-source` (the patched copy), `eco1-synth`
(its synthesis by the base configuration), `eco1-edit` (the changed
registers by proof, their cones cut at nets that the base already
drives, and the edited database with the new cells placed, the touched
nets repaired and their guides made), `eco1-route` (the flow's
incremental route of the touched nets) and `eco1-fix` (threshold-voltage
swaps and sizes timed on the routed ECO's extraction, and the route of
the sized cells' nets and of the routed nets over them;
`eco-fix-selftest` shows that an aim it cannot meet stops it). `make
eco-resize-trial`, outside the build and CI, runs the fix stage's sizes
and route on the base's routed database as in run record P17. `make eco1` builds every stage
after them: fill and the final files, the reports of both modes at SS,
TT and FF, the timing of the changed registers' paths on the extracted
layout, the GDS, the views and a picture with the new cells ringed
(build/tgen_eco1/final/tgen_eco1_cells.png). Give them `THREADS=10` as
well. `make eco1-except` writes the frozen exceptions of
signoff/tgen_eco1.toml from the edit's list of removed cells, and `make
eco1-views-commit` copies the ECO's views to views/. `make signoff-eco1`
runs signoff/tgen_eco1.toml beside `eco1-signoff-scripts` (skew and
clock reports, scan shift, four-state and SLVT checks, Liberty comparison
and views alone, on the ECO's files) on existing builds, and `make
signoff` builds the ECO's stages after the base's and signs the ECO off after the base.

## Tools

The project needs these installed tools: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the block off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, SymbiYosys with yosys-smtbmc, Verilator 5, Icarus Verilog and
KLayout. .ci/run installs the Debian packages it uses (z3 among them) and
stops with a message when one of these tools is missing, since no
registry serves them.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the two memories, with their LEF pins |
| tb/ | reference model, self-checking testbench and scan shift bench |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/ | ORFS synthesis settings and the Tcl stages after it |
| eco/ | functional ECO scripts, make rules, patches and self-test netlists |
| scripts/ | the project's own checks and reports |
| tests/cases/ | inputs that the project's checks are shown failing on |
| signoff/ | sign-off configurations, locked limits and open items |
| views/ | hand-off views of release 1.2, and of release 1.1 in views/release_1.1/ |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout picture and report excerpts |
