# Cowfish-TGEN

Cowfish-TGEN is a 32-channel oversampled edge-timing generator for a
precision timing SoC. Event records from the sequencer place pulses, and
pulse trains expanded from descriptor memory, on 32 outputs with a
resolution of one tick (111.1 ps). Every clock of 888.9 ps each channel
drives one 8-bit serializer word, so the block delivers 256 bits a clock
(288 Gb/s). It is one flat ASAP7 block, `tgen`, with 8 descriptor banks
(`fakeram_256x64`) and 4 event FIFO memories (`fakeregfile_128x64`).

![Routed tgen by unit, run P10, the build of release 1.0](runs/P10_final.png)

This is **release 1.0** of `tgen` (tag `v1.0`, commit ab162a9), **signed
off: SIGNOFF PASS**. The release run, `make signoff THREADS=10
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release` on a clean checkout of the
release commit, passed all 30 checks that had something to judge, with
the project's skew and clock reports, Liberty comparison, scan shift
simulation, SLVT share and four-state check passing beside it
(runs/release_1.0.rst). Its database is run P10, a clean build made in a
folder of its own (runs/P10_closure.rst); the release run redid no stage
of it, since no stage's inputs changed, and signoff/pending listed
nothing. The RTL is frozen (runs/rtl_freeze.rst).

The main branch holds the work towards release 1.1, which is not signed
off yet. Its flow no longer uses the tool's mirroring step, whose result
changed from run to run, routes the ECO's nets alone with every other
wire held, checks the free memory ahead of every routing stage, and aims
the ECO at +5 ps of setup at SS and +3 ps of hold, and the forwarded-clock
matching at +4 ps of setup on the serializer outputs, whose window holds
about 7.5 ps of setup and hold together (Cowfish-TGEN specification,
section 6.2). Run P11 is its first build from an empty folder
(runs/P11_closure.rst). Its clock tree overshot the specification's
insertion and skew, and sign-off's routing check failed on six
corner-spacing markers of the incremental route. The tree's balance now
aims at a fixed window and takes stages out as well as adding them, and
the incremental route gives the router the held wires with their true
ends (runs/E02_eco_corner.rst). Run T01 redid the stages from the tree on
P11's placement (runs/T01_clock_tree.rst): its clock report reads
327.2 ps of clk_core insertion and 53.3 ps of skew at SS, within the
specification's 350 ps and 80 ps, setup is +19.6 ps among registers and
+3.7 ps on the serializer outputs, and hold +3.3 ps. The global route's
estimates of the clock nets now follow their spacing rule, which was
checked on P11's databases (runs/E03_clock_estimate.rst) and in one
global route on T01's tree. T01's full sign-off failed on the clock slew
of one leaf at TT and on the committed views, which are release 1.0's,
and signoff/pending lists both. No build of the current flow from an
empty folder has been signed off, and the figures in the table below
remain run P10's and release 1.0's.

## Targets and results

The table below compares the specification's targets with the measured
results. Unless a row says otherwise, the figures come from run P10
(stages built at commits 8d72464 and 5230eab) and its sign-off, which
the record run at commit 5766a9e and the release run at commit ab162a9
gave alike, as runs/P10_closure.rst and runs/release_1.0.rst record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 888.9 ps at SS, 5% OCV, 27 ps setup uncertainty | routed, extracted, sign-off: +0.5 ps at SS, +4.8 ps at TT, +4.3 ps at FF, `ser_data` against its forwarded clock included | P10 |
| Hold | 8 ps uncertainty, SS and FF | sign-off: +3.1 ps (SS) and +4.7 ps (FF) in mode func, +2.5 ps (SS) and +3.4 ps (FF) in mode shift, +7.5 ps or more at TT; `ser_data` output hold met at every corner | P10 |
| Records accepted | 1.0 a clock | 1.0 | P10, bench `test=workload` |
| Output rate | 288 Gb/s (256 bits a clock) | 256 bits a clock checked against the model, 288 Gb/s | P10, bench `test=workload` |
| Tick-to-pin latency | constant, at most 5 clocks | 5 clocks on every channel (asserted) | P10, bench, every run |
| Arming | at most 12 clocks after acceptance | placed exactly at 12 clocks on every channel | P10, bench `test=trains` |
| Size | about 50,000 instances (estimate) | 119,063 cells after synthesis at `PENDING_EDGES` = 2; 124,166 placed cells and 18,110 um2 of standard cells on the final layout (sign-off) | P10 |
| Utilization | 52% at the start | 52.00% at the floorplan (run P05, not recorded for later runs), 57.8% of the core at the end (sign-off) | P10, P05 |
| Outline (fixed at RTL freeze) | 5:1 strip | core 466.182 x 92.880 um, die 470.502 x 97.200 um | P10 |
| Signal layers | M1 to M7, M8 and M9 power only | flow settings, placed database and sign-off's routing check | P10 |
| clk_core insertion, skew | at most 350 ps, 80 ps | flip-flops 257.4 to 326.4 ps, memories 272.4 to 284.9 ps, skew 69.0 ps at SS (clock report) | P10 |
| Lane groups | registers within 10 ps, data bits within 15 ps | data bits within 3.6 ps at SS and 3.8 ps at FF (skew report); registers within 1.2 to 1.5 ps at SS on the global routes of run P07 (flow report, not recorded for later runs) | P10, P07 |
| Output window | data within 40 ps of its forwarded clock, clocks within 60 ps, transitions under 40 ps | nominal: data leads its clock by 8.1 to 11.7 ps at SS and 0.8 to 4.8 ps at FF, clocks within 18.4 ps, transitions 14.3 ps (skew report); with OCV and uncertainty met in sign-off's slack at SS, TT and FF | P10 |
| SLVT share | at most 28% of instances | 7.4% of the final instances, fillers included (`make check-vt-final` of release 1.0); the check now counts logic cells only, with fillers, decaps, taps and tie cells left out and memories apart, and reads 7.9% of 124,499 logic cells on run P11's final layout | P10, P11 |
| Static IR drop | at most 3% per rail | 1.47% (10.3 mV) on the worse rail, static, at TT (memories at their stated powers, an estimate) | P10 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the release run at commit ab162a9 (`--release`, 30 checks passed, lock and record included); power 93.3 mW | P10, release run |

## Status

Closed: the specification (doc/), the RTL of every unit, the reference
model and the self-checking testbench with its test plan
(doc/test_plan.rst), the constraints of both modes, synthesis, floorplan,
macro and pin placement, power grid, taps, scan flip-flop swap and
stitching into 16 chains, placement with the lane output cells fixed at
their pins, the clock tree with its trunk, gate taps, lane-group subtrees
and memory branches, post-tree repair, repair on the global routes, global and detailed routing, the ECO stage with hold
repair timed as sign-off times it and forwarded-clock matching on the
extracted layout, fill, GDS, the hand-off views (committed in views/ from
run P10 and checked by sign-off's rebuilt check), the integration notes
and release note with run P10's figures (doc/integration.rst,
doc/release.rst), the pictures, and the project's own scripts (skew
report, clock report, scan shift simulation, SLVT share, four-state
check, mutant equivalence proofs, Liberty comparison, route memory
check), each with a self-test.

Open, with figures: in run P10 setup at SS has +0.5 ps of margin on
`g_channel[23].u_channel.queue_due[0]` to `pulse_first_period[23]`. On
main, run T01 reads setup +3.7 ps at SS on `ser_data` of lane group 3,
0.3 ps short of the block's own aim of +4 ps there, with +3.4 ps of hold
(runs/T01_clock_tree.rst, section 5). Sign-off's clocks check fails on
T01 at 72.8 ps of clock slew at TT (limit 60) on 8 registers of one leaf
that the tree builder clustered 39 um from its buffer (section 7 of that
record). The tree stage now gives such registers a copy of their leaf
buffer, which on the same placement kept the skew at the tree stage at
33.7 ps, but that tree has not been routed and signed off. Release 1.1
still needs a build of
the current flow from an empty folder with its full sign-off, and a
second build from a clean checkout in another folder that gives the same
databases.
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

It runs fifteen checks as the steps of one make, each as soon as its
inputs stand. Sign-off's function checks (lock, design, bench, coverage,
mutants), the four-state and mutant equivalence checks and the self-tests
of the floorplan, scan chain, SLVT, mutant equivalence, route memory,
estimate comparison and stage checksum checks start beside synthesis. Sign-off's size check starts when
synthesis ends, and placement runs on through the placed database with
the reports of both modes. The floorplan and SLVT checks and `signoff
run --early` then run together on the placed database. Each step writes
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
another value redoes that stage.

Every routing stage first checks the memory that the machine has
available, without counting swap, and stops at once, saying what it
needs, when it is short: the global route needs 8 GB, the detailed route
36 GB and the incremental route 24 GB. Run a second build beside the
detailed route only on a machine with more than 64 GB. The stages of run
P11, from an empty folder on a machine of 15 cores and 47 GB without
swap, took the times below (`make stage-times`).

| Stage | Minutes | Peak GB |
|---|---|---|
| Synthesis | 4.8 | 1.0 |
| Floorplan | 0.9 | 0.7 |
| Placement | 13.3 | 2.0 |
| Clock tree | 28.3 | 2.9 |
| Global route | 27.4 | 3.7 |
| Detailed route | 91.4 | 32.1 |
| ECO | 8.5 | 4.7 |
| Incremental route | 18.3 | 15.1 |
| Forwarded-clock matching | 11.7 | 2.2 |
| Final layout, GDS and final reports | 8.2 | 3.2 |

The stages up to the final layout took 3.5 hours one after another. The
views and sign-off with the project's scripts, which took 27 and 56
minutes on run P10, were not run on P11 (runs/P11_closure.rst). The release note (doc/release.rst)
says how a rebuild compares with the committed views.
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
| scripts/ | the project's own checks and reports |
| tests/cases/ | inputs that the project's checks are shown failing on |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout picture and report excerpts |
