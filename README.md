# Cowfish-TGEN

Cowfish-TGEN is a 32-channel oversampled edge-timing generator for a
precision timing SoC. Event records from the sequencer place pulses, and
pulse trains expanded from descriptor memory, on 32 outputs with a
resolution of one tick (111.1 ps). Every clock of 888.9 ps each channel
drives one 8-bit serializer word, so the block delivers 256 bits a clock
(288 Gb/s). It is one flat ASAP7 block, `tgen`, with 8 descriptor banks
(`fakeram_256x64`) and 4 event FIFO memories (`fakeregfile_128x64`).

![Routed tgen by unit, run P08; run P09 draws the same picture](runs/P08_final.png)

The block is **not signed off**. Run P09's sign-off
(runs/P09_closure.rst) passed every check but routing, on a build that
carried run P08's database on from the ECO stage. Run P10
(runs/P10_closure.rst) is a clean build made in a folder of its own. Its
ECO now times hold in every mode and corner as sign-off does, and adds
hold buffers where in-place changes cannot slow a path, which the
incremental detailed route then routes. On P10's final database
sign-off's slack and routing checks pass (setup +0.5 ps at SS, hold
+2.5 ps or more in every mode and corner, 0 routing markers); the full
sign-off, the record, the Liberty comparison and the scan shift
simulation were not yet run on it; its views are committed in views/,
and the project's skew and clock reports pass on it. The Liberty
comparison, scan shift simulation and four-state check pass on P09's
database. The
RTL is frozen (runs/rtl_freeze.rst). What still fails is listed in
signoff/pending, each with its figure and cause.

## Targets and results

The table below compares the specification's targets with the measured
results. Unless a row says otherwise, the figures come from run P09 and
its sign-off (`signoff run signoff/tgen.toml --record` at commit 06fc386,
flow of commit 5f51e6c), as runs/P09_closure.rst records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 888.9 ps at SS, 5% OCV, 27 ps setup uncertainty | routed, extracted, sign-off: +3.9 ps at SS, +4.8 ps at TT, +4.3 ps at FF, `ser_data` against its forwarded clock included | P09 |
| Hold | 8 ps uncertainty, SS and FF | sign-off: +3.1 ps at SS and FF in mode func, +3.3 ps (SS) and +3.1 ps (FF) in mode shift, +8.7 ps or more at TT; `ser_data` output hold met at every corner | P09 |
| Records accepted | 1.0 a clock | 1.0 | bench `test=workload` |
| Output rate | 288 Gb/s (256 bits a clock) | 256 bits a clock checked against the model, 288 Gb/s | bench `test=workload` |
| Tick-to-pin latency | constant, at most 5 clocks | 5 clocks on every channel (asserted) | bench, every run |
| Arming | at most 12 clocks after acceptance | placed exactly at 12 clocks on every channel | bench `test=trains` |
| Size | about 50,000 instances (estimate) | 119,063 cells after synthesis at `PENDING_EDGES` = 2; 18,114 um2 of standard cells on the final layout (sign-off) | P09, S01 |
| Utilization | 52% at the start | 52.00% at the floorplan, 57.4% of the core at the end (clock report) | P09 |
| Outline (fixed at RTL freeze) | 5:1 strip | core 466.182 x 92.880 um, die 470.502 x 97.200 um | P09 |
| Signal layers | M1 to M7, M8 and M9 power only | flow settings, placed database and sign-off's routing check | P09 |
| clk_core insertion, skew | at most 350 ps, 80 ps | flip-flops 263.6 to 331.0 ps, memories 272.0 to 283.1 ps, skew 67.4 ps at SS (clock report) | P09 |
| Lane groups | registers within 10 ps, data bits within 15 ps | data bits within 3.5 ps at SS and 3.8 ps at FF (skew report); registers within 1.2 to 1.5 ps at SS on the global routes (flow report) | P09, P07 |
| Output window | data within 40 ps of its forwarded clock, clocks within 60 ps, transitions under 40 ps | nominal: data leads its clock by 8.1 to 11.8 ps at SS and 0.9 to 4.8 ps at FF, clocks within 18.8 ps, transitions 14.3 ps (skew report); with OCV and uncertainty met in sign-off's slack at SS, TT and FF | P09 |
| SLVT share | at most 28% of instances | 7.3% of the final instances, fillers included (`make check-vt-final`) | P09 |
| Static IR drop | at most 3% per rail | 1.47% (10.3 mV) on the worse rail, static, at TT (memories at their stated powers, an estimate) | P09 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, routing fails on one first-metal notch marker (signoff/pending); power 93.4 mW | P09 |

## Status

Closed: the specification (doc/), the RTL of every unit, the reference
model and the self-checking testbench with its test plan
(doc/test_plan.rst), the constraints of both modes, synthesis, floorplan,
macro and pin placement, power grid, taps, scan flip-flop swap and
stitching into 16 chains, placement with the lane output cells fixed at
their pins, the clock tree with its trunk, gate taps, lane-group subtrees
and memory branches, post-tree repair, repair and clock-balance trim on
the global routes, global and detailed routing, the ECO stage with
forwarded-clock matching on the extracted layout, fill, GDS, the hand-off
views (committed in views/ and checked by sign-off's rebuilt check), the
pictures, and the project's own scripts (skew report, clock report, scan
shift simulation, SLVT share, four-state check, mutant equivalence
proofs, Liberty comparison, route memory check), each with a self-test.
On run P09, sign-off passes every check but routing, and the skew and
clock reports, the Liberty comparison with its self-test, the scan shift
simulation, the SLVT share and the four-state check pass.

Open: the full sign-off of run P10's clean build, `make signoff
SIGNOFF_FLAGS=--record` to SIGNOFF PASS and the record (pending row
`tgen:record`); then release 1.0 (its release run, `signoff run
signoff/tgen.toml --release` on a clean checkout of the release commit).
The clean build differs from P08's from the shift-mode hold repair on
(runs/P09_closure.rst, section 7), so its figures are its own. Its
incremental detailed route took three attempts: two stopped with
DRT-1231 on untouched scan-enable pins (runs/P10_closure.rst, section 3).
The integration notes' generated pin map, memory and output-timing
includes carry run P09's figures; some of their other figures still come
from runs P05 and P07. Two pulses a clock (4-tick trains) need
`PENDING_EDGES` = 6, whose 219,366 cells exceed the size ceiling; the
delivered value 2 runs trains of 16 ticks and more at full rate
(doc/interface.rst, section 5.4).

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage,
mutants) beside synthesis and placement, then the floorplan, scan chain,
SLVT, four-state, mutant equivalence and route memory checks with their
self-tests, sign-off's size check and `signoff run --early` on the placed
database. From a clean clone it takes about 30 minutes on 15 cores.

The whole block, from a clean checkout to GDS, hand-off views and
sign-off:

    make signoff THREADS=10 SIGNOFF_CORES=8

It runs `signoff run signoff/tgen.toml` beside the project's own scripts
and fails if either fails; `SIGNOFF_FLAGS=--record` or `--release` is
passed to the sign-off command. It took about three hours on run P07's
machine, and on run P08's, of the same kind, the stages to the views took
about five, of which detailed routing 2.5. Detailed routing
peaked at 31.8 GB in run P07 and 32.2 GB in P08, and its stage stops at once, saying what it
needs, when less than 40 GB of memory and swap together are free, which a
machine with 48 GB of memory gives without swap.
In run P10 the ECO's incremental route of two hold buffers took 3.6
hours, in three attempts of up to 1.8 hours each (runs/P10_closure.rst).
Each stage writes its database under build/tgen/ and is redone only when
the content of its inputs changes.

Other targets: `make synth`, `floorplan`, `place`, `cts`,
`global-route`, `route`, `eco`, `final`, `views`, `views-commit`,
`pictures`, `liberty-compare`, `mutant-equiv`, `skew-report`,
`clock-report`, `scan-shift`, their `-selftest` twins,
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
