# Adonara-FED

Adonara-FED is the nonlinear-diffusion engine of a SLAM vision accelerator. It
reads a 1920x1200 plane of 16-bit pixels over an AXI4 256-bit read manager in
64x64 tiles, computes one fast-explicit-diffusion level per tile pass (a
conductance phase on four lanes, then up to five update substeps on eight
lanes), and returns each 48x48 core over an AXI4 256-bit write manager and a
128-bit stream to the feature detector. It is one flat ASAP7 block with
fourteen `fakeram_256x64` SRAMs, clocked at 1.10 GHz (909 ps), with a 32-bit
register port on its own 100 MHz clock. The Adonara-FED design
specification and the interface document, which gives every port and
register, are in `doc/`.

![Routed layout of revision A, run r21: the SRAM row on the south edge, logic above, made by make picture-final](runs/routed.png)

## Status

The RTL is that of commit 2bac48f, the constraints those of commit f8b6549
and the flow that of commit 2c55554, which has changed since in comments
alone. Every
figure in this section names the run or commit that made it; the run records in
`runs/` give each run's stages, reports and findings.

### Revision A: SIGNOFF PASS on run r21

Run r21 (`runs/r21_sram_clock_clones.rst`) reads SIGNOFF PASS with 29
checks (`signoff run --record` at commit f24d3eb, whose only change is to
the pending list); `runs/signoff.csv` holds its row. Its stages up to
placement are run r17's clean build, its clock tree and routing run r18's,
and its ECO, threshold swap, final database and GDS those of commit
2c55554, each stage being the one that commit's flow builds, since a stage
runs again only when the hash of its inputs changes. Run r22
(`runs/r22_rebuild.rst`), a clean build of commit 352e8be from an empty
build folder, gave the same figures at every stage, and its `signoff run`
reads SIGNOFF PASS with 30 checks, its record check within limits of
r21's row; its clock report and hand-off views give the figures of the
integration notes. The picture above is of this layout.

| Target | Specification | Measured (run r21) | State |
| --- | --- | --- | --- |
| Setup on core_clk, SS, 5% OCV, 30 ps uncertainty | met | +2.7 ps at SS, +132.6 ps at TT; met in every mode and corner | met |
| Hold, FF and SS, 5 ps uncertainty | met | +0.47 ps at SS, +1.61 ps at FF; met in every mode and corner | met |
| Max transition | 150 ps | no pin over (sign-off electrical passes); the worst clock network pin 134.5 ps at SS, a leaf buffer input below conductance lane 1's gate | met |
| Static IR drop | 2% per rail | 1.34% | met |
| Sustained cycles per tile pass (`FIGURE tile_level_cycles`) | at most 4,200 | 3,912 | met |
| Standard cells, utilization | about 150,000 (see below); 70% allowed | 148,199 synthesized, 169,338 placed; 58.36% | met |
| SLVT share, hold buffers | at most 25% of cells; under 10% of cell area | 21.99%; 2.01% | met |
| Register clock pin slew at TT (sign-off) | at most 60 ps | worst 45.4 ps, none over | met |
| Clock network pin slew at TT (own report) | at most 60 ps at every pin | 54 of 21,128 pins over, worst 131.8 ps on the leaf buffer inputs below conductance lane 1's gate | missed |
| Port registers against the mean arrival | within 30 ps at every corner | worst 22.0 ps | met |
| Clock insertion and skew at SS | 450 ps and 60 ps (project targets) | 408.9 ps and 75.9 ps (own report) | skew missed |
| Routing, DRC, LVS | clean | 0 router violations and 0 markers on the ECO's fresh check; sign-off routing, drc (128 of 637 windows) and lvs pass | met |
| Equivalence, rtl, crossings, gate-level simulation, bench, coverage, mutants | pass | all pass | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run r21, commit f24d3eb) | met |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode | `make handoff-a` passed: every view read back, every model arc within 6.55 ps of flat timing at SS, 4.36 at TT and 2.98 at FF (limit 10) | met |

Power 131.51 mW with 6.85 mW in the clock network. `make clock-final`
fails at every corner on the pending row `clock_network_slew`; the area
report, the scan shift check and its self-test pass. The integration notes
(`doc/integration.rst`) give the figures that the chip needs from this
layout.

### Revision B: not signed off for this RTL

Revision B has not been built on run r21's revision A. The revision B of
this RTL was built on run r18's revision A (`runs/r18_port_reference.rst`),
whose clock tree differs from run r21's (r21's ECO gave every SRAM clock
pin a buffer of its own and cut seven leaves in two), and it reads SIGNOFF
FAIL: 28 checks pass, among them frozen (6 of 6), the `cells_moved` goal
(1,169 of 3,322), slack (setup +2.6 ps at SS, hold +5.1 ps at FF with
10 ps of uncertainty), drc, lvs and routing. Two fail, each on a row of
`signoff/pending`:

| Check | Run r18, revision B | Cause |
| --- | --- | --- |
| electrical | 7 pins over 100 ps at SS, worst 132.6 ps | the inputs of the leaf buffers below conductance lane 1's gate, whose leaves spread over the conductance engine. Revision B freezes the tree, and the ECO's clock step leaves branch nets as built. The statement of work sets 100 ps on signal nets, but OpenSTA, which sign-off times with, counts only an ideal clock's pins as clock path, so `set_max_transition -data_path` limits a propagated tree's pins as well (the revision B SDC changed that way read the same 7 pins), and no SDC form limits signal nets alone |
| clocks | 9 of 19,142 register clock pins over 60 ps at TT, worst 64.3 ps | two leaves of run r18's tree that each also clock an SRAM; run r21's revision A mends them, and revision B keeps the tree it is built on |

Its other figures: power 132.76 mW (clock network 6.69 mW), static drop
1.34%, 13,740 instances added and 2,527 resized, hold buffers 3.09% of the
cell area. Its hand-off views (`make handoff-b`) passed, every model arc
within 6.44 ps of flat timing at SS, 4.26 at TT and 2.90 at FF.
`runs/signoff.csv` holds its row.

### Releases

Releases 1.0 to 1.2 were each built and checked by one `make signoff
SIGNOFF_FLAGS=--release` from an empty build folder, and each has its run
record. Their RTL counts the tile writer's unanswered write bursts in 9
bits, so with more than 511 bursts awaiting their responses it reads the
next level before the last one's writes have landed and sets DONE early;
the present RTL counts every burst of a level.

| Release | Commit | Run | Revision A | Revision B |
| --- | --- | --- | --- | --- |
| 1.0 | 09106f7 | rel1 | SIGNOFF FAIL: clocks, 3 register clock pins over 60 ps at TT | SIGNOFF FAIL: electrical, clocks, record |
| 1.1 | 11caa26 | rel2 | SIGNOFF PASS | SIGNOFF FAIL: routing, one M3 corner-spacing violation (run rb5 mends it with a keep-out route) |
| 1.2 | aed5b5a | rel3 | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

Release 1.2 did not rebuild from a clean checkout on another machine (run
rr1, `runs/rr1_rebuild.rst`): its placement differed, and the swap stage
failed. No release run of the present RTL has been made.

### Verification

The testbench's twelve runs pass, they cover 99.8% of the RTL's lines and
99.8% of its branches, and the mutant check catches 27 of 30 mutants
(90%) and 17 of 20 in control logic (85%): `make bench` (`signoff run
--only lock,design,bench,coverage,mutants`) at commit 352e8be. Among the
runs, `extreme` ends with two runs whose subordinate holds every write
response for 60,000 core_clk cycles, with 536 bursts outstanding at the
peak, one across a level boundary and one at the run end, and
`reset_core` ends with twelve core resets that clear the block on the 1st
to the 12th core_clk edge after the last read beat of a one-window run,
each followed by a run of the `one_tile` case checked whole.

Six mutant survivors remain. Each was applied by hand to a copy of the RTL
and every bench run passed, and none changes behaviour at the ports under
the specification's rules:

| Survivor | Why the ports do not show it |
| --- | --- |
| the tile-1 term left out of the crossbar's bank-conflict flag | the schedule never lets two units ask for one bank in a cycle, and every run checks that CONFLICT stays 0 |
| conductance lane 0's gate with its test enable inverted | the gate only stays open, and the lane is a pipeline without enables |
| a bit of the update engine's conductance offset inverted | at 8 lanes it reads an odd word one cycle early and the slice holds it; the lane test (`make lanes`, CI) fails it at 6, 8 and 10 lanes, but sign-off does not count that test |
| a bit of the conductance engine's read strip inverted | the bit flips twice between the phase cycles that use the strip |
| the write term left out of one bank slice's read-pending flag | every user takes read data two cycles after its request, and no write falls in that window |
| the reset of the update engine's conductance shift held off | its input resets, so the shift clears within three cycles of any reset |

They are weaknesses of the bench at the ports, recorded rather than hidden.

The statement of work's figure of about 50,000 standard cells was an
estimate. The number formats of the specification need two 9x17 products
and one 28x16 product per update lane and cycle, and two 15-bit squares
and a 31x16 product per conductance lane, at 909 ps. These wide products
are needed in every lane, and UPDATE_LANES = 8 is the least lane count
that meets the 4,200-cycle pass, so the planned size is corrected to about
150,000 cells (specification, section 5); the locked limits plan 300,000
cells. At 52% utilization the RTL gives a 4:1 die of 482.76 x 120.69 um
(`die_area_um2` = 58,264.3) around a core of 478.44 x 116.37 um, with a
2.16 um margin on every side (specification, section 6.1).

### Closed and open

Closed: the specification with its plan review, the bit-exact reference
model and its cases, the full-size RTL with its unit benches, the top-level
testbench with its mutant check, the four-state reset run, the constraints
of the three modes with the crossing entries, the flow from synthesis to a
routed GDS with its post-route ECO (clock buffer upsizing, SRAM clock pins
on buffers of their own, and split leaves among its steps), threshold-swap
stage and fresh design-rule check, the scan shift check, the clock-tree,
area and exception reports, the bump plan of the drop analysis, the
revision B ECO with its own checks, the hand-off views of both revisions
with early and late Liberty, the integration notes, `make signoff` and
`make handoff`, and revision A of the present RTL at SIGNOFF PASS (run
r21).

Open, each in `signoff/pending`:

| Item | Best figure | What limits it |
| --- | --- | --- |
| Clock network pins at TT (`clock_network_slew`) | r21: 54 of 21,128 over 60 ps, worst 131.8 ps; on the earlier tree of Release 1.2, one gate pin at 67.2 ps (rel2) | the branch nets of conductance lane 1's gated tree, whose leaves spread over the conductance engine; the ECO leaves branch nets as built (a clone of such a branch's driver stood 158 um from it) |
| Clock skew at SS (`clock_skew`) | r21: 75.9 ps with a mean insertion of 408.9 ps, against 60 ps and 450 ps | the routed tree read 56.9 ps before the ECO on run r16; the growth through the ECO has not been analysed |
| Revision B electrical, clock network pins over 100 ps | r18: 7 pins at SS, worst 132.6 ps | the same branch nets, which revision B's frozen tree keeps; no SDC form limits signal nets alone in OpenSTA |
| Revision B register clock pin slew at TT | r18: 9 pins over 60 ps, worst 64.3 ps | revision B has not been built on run r21's revision A, whose register clock pins pass |

Also open, outside `signoff/pending`:

- Revision B of the present RTL on run r21's revision A, its own checks,
  hand-off views and sign-off run.
- A release run of the present RTL: one `make signoff
  SIGNOFF_FLAGS=--release` from an empty build folder.
- Repeatability: `FLOW_REPEATABLE=1` is the default. Run r22 repeated run
  r21's figures through sign-off, but r21's databases were not kept, so no
  two whole builds have been compared file by file.
- The conductance engine's registers spread over most of the strip (run
  r15), which drives the clock slew items above. Placement regions for the
  engine alone were tried in six forms (probe fp1) and none was adopted;
  the floorplan needs a region for every large unit.
- The ECO routes the whole block again. A route of the changed nets alone
  failed in four forms (probe ei1 the last), so the swap stage has no
  upsizing remedy and revision B does not keep revision A's clock wires.

Weaknesses listed: the ECO's clock step judges leaves without an SRAM on
its own estimate after upsizing, and the reroute changes a leaf's slew
(run r20: a leaf under 54 ps at SS on the estimate read 74.7 ps at TT
after it), so a leaf can still come out over 60 ps; the ECO's full
reroute moves setup from the repair's estimate (run r21: +15.8 ps
repaired, -11.6 ps rerouted), which the swap stage recovers; six mutant
survivors (above); 37 rtl compare points rest on random runs (sign-off's
rtl check notes it); why the ECO's detailed route did not count rel2's
spacing violation was not found; the keep-out retry of the ECO's route
was shown on one marker only (run rb5).

## Building and testing

The test command is `.ci/run`. It starts every lane that `make ci-lanes`
names at once: the reference model's tests, the regeneration check of the
test cases, the 6, 8 and 10 lane test, the four-state reset run and its
failing variants, `make bench` (`signoff run --only
lock,design,bench,coverage,mutants`), the self-tests of the ECO's fresh
design-rule check and of its route and retries, and the flow lane. The flow lane runs
the flow through placement (synthesis, floorplan, SRAM row, pins, power grid,
scan, placement and the fatal constraint, placement and supply checks) and,
only if that passed, the floorplan and scan check, its self-test on the
previous 3.89:1 die, the threshold-flavour report and `signoff run --early`
on the placed database. Each step logs to `build/ci/`. The run ends with the
last lines of every failed step's log, a table of step times and the count of
passed, failed and skipped steps, and it fails if any step failed or was
skipped. `make ci` runs the same steps one after another.

The flow lane sets the run time. The table gives a run of `.ci/run` from a
clean clone of commit fdfb43f with `FLOW_THREADS=8` and `JOBS=6` on an
otherwise idle machine.

| Step | Time (s) |
| --- | --- |
| `place` (synthesis to placement and its checks) | 791 |
| `check-floorplan`, `check-floorplan-selftest`, `vt-report` | 16 |
| `early` | 188 |
| `bench`, beside the flow lane | 320 |
| quick checks, side by side (the lane test the longest) | 60 |
| whole run | 995 |

A later run from a clean clone of commit c02b993, beside a detailed route
on the same machine, passed all 11 steps in 1,114 s, and one from a clean
clone of commit 5e7a833, also beside a detailed route, passed all 12 steps
in 1,560 s; one from a clean clone of commit 3b06d7e, beside the ECO stage,
passed all 13 steps in 1,139 s. On the present build machine (15 cores at
2.0 GHz), a run from a clean clone of the files of commit 3dd6c28 passed
all 13 steps in 1,987 s, the place step (synthesis to placement) taking
the most.

`make signoff` builds everything else from the checkout and runs every check
of both revisions, in four phases. Phase 1 builds revision A to GDS (the
clock tree, global and detailed routing, the post-route ECO stage, the
threshold-swap stage, the final database and GDS) beside the four-state
run and its self-test. Phase 2 runs revision B's ECO to its GDS beside
revision A's clock report at SS, TT and FF in every mode, area report,
scan shift check and its self-test, and hand-off views. Phase 3 runs the
whole `signoff run` of revision A beside revision B's own checks and
hand-off views, and phase 4 the whole `signoff run` of revision B. The ECO
holds about 32 GB while it routes and a sign-off run about 28 GB (run r12),
so the two never share a phase on the 47 GB build machine. A failing step
does not stop the others, but a step whose layout failed is not run and
counts as failed. Each step logs to `build/logs/signoff/`, and
`SIGNOFF_FLAGS` passes options such as `--record` or `--release` to both
sign-off runs. It is not part of CI. For Release 1.0 (run rel1) it ran as
one command from an empty build folder: phase 1 took 2 h 46 min up to the
swap stage's failure and, after the fix, 10 min more from that stage,
phase 2 69 min, phase 3 47 min and phase 4 40 min, on 8 threads (12
for detailed routing and the ECOs). Stage times of rel1: synthesis 4.8 min,
power grid 1.7, placement 7.4, clock tree 9.0, global routing 32, detailed
routing 51 (with a CI run beside it), ECO 55, threshold swap 5.2, final and
GDS 4.2, revision B's ECO to GDS 69, sign-off 40 (the routing check is the
longest), revision A's hand-off views 28.

Since commits 306fe26 and 5e7a833 each ECO, revision A's and revision
B's, checks its own detailed route afresh (`flow/eco_route.sh`, about 5
min at 12 threads and 13 GB), and routes again with keep-outs when the
check finds a marker, about 50 min a route; the phase times above are
from before that.

Revision B is a timing ECO on revision A's routed database, which is left
unchanged. `make signoff-revb` copies that database into
`build/adonara_fed_revb/`, runs the post-route ECO stage `flow/eco.tcl` on it
with the revision B SDC (10 ps of hold uncertainty, 100 ps max transition on
every net), the threshold-swap stage, writes the final views and GDS, and
runs `signoff run signoff/adonara_fed_revb.toml`. The ECO resizes no clock
buffer and moves no register, but it routes every signal net again, the
clock nets included: keeping the clock nets' wires through the reroute was
tried (run rb4) and the router did not keep them connected. Its own checks follow: the
SRAMs, every supply shape and the order of every scan chain against
revision A (`flow/check_frozen.py`, with a selftest on three altered
copies), the instances added, resized and moved against the limit of 3,322
(2% of the 166,131 instances of run r08; r12 has 171,959, so the limit errs
low), the clock report with a 100 ps slew limit at SS and FF, the area
report with the hold buffers of both revisions, the scan shift check, the
four-state run and revision B's hand-off views. `make signoff` runs these
in its phases 2 to 4. It was tried on r08's database (repair only, run
rb1) and run in full on r10's (run rb2) and r12's (run rb3) final
databases, with revision A's stages held as built (`make -o final`), and
by `make signoff` on the release build's own revision A (run rel1).

| Target | What it does |
| --- | --- |
| `make model-test` | unit tests of the Python reference model |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make lanes` | builds the update engine at 6, 8 and 10 lanes and checks each substep's cycles |
| `make xprop`, `make xprop-selftest` | four-state reset run of the RTL, and the variants it must fail |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis and the own Tcl stages through placement, into `build/adonara_fed/` |
| `make cts`, `grt`, `route`, `final`, `gds` | clock tree, global and detailed routing, final database and GDS |
| `make check-floorplan` | utilization, 4:1 die and core margin, SRAM row, pins, routing layers and scan chains of the placed design |
| `make check-floorplan-selftest` | the floorplan check on a copy of the floorplan with the previous 3.89:1 die, which it must reject |
| `make early` | `signoff run --early` on the placed database |
| `make vt-report` | standard cells by threshold flavour, failing above 25% SLVT |
| `make clock-report REPORT_ODB=...` | skew, insertion delay, clock pin slew and port register arrival at SS, TT and FF, every mode |
| `make area-report REPORT_ODB=...` | utilization, hold-buffer share and SLVT share |
| `make exceptions-report REPORT_ODB=...` | endpoints that each SDC exception and case analysis covers, by endpoint class, in func, capture, shift and the flow's own reading |
| `make scan-check`, `scan-check-selftest` | shift through every scan chain of the final netlist, and the faults it must find |
| `make power-sources` | regenerates the bump feed points of the drop analysis |
| `make picture`, `picture-final` | layout pictures of the placed and the final database |
| `make eco` | the post-route ECO stage: repair on extracted parasitics, a new detailed route and a fresh design-rule check of it (`flow/eco_route.sh`), routed again with keep-outs over any marker the router missed |
| `make drc-check-selftest` | the marker reading and matching of that check on hand-written reports in `tests/cases/drc`, bad ones included |
| `make eco-route-selftest` | `flow/eco_route.sh` with a stand-in for openroad: a clean route, markers removed by the second or third route, markers left after three, and a check or route that fails |
| `make vt` | threshold swaps on the worst paths of the routed block, no new placement or routing, checked on a new extraction |
| `make handoff` | GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of revision A in `build/handoff/a/` and of revision B in `build/handoff/b/`, each read back, and the models compared with flat timing |
| `make handoff-a`, `handoff-b` | the views of one revision |
| `make handoff-selftest` | the model comparison on three bad models, which it must reject |
| `make signoff` | everything above from the checkout to GDS for both revisions, every sign-off check and the hand-off views, in four phases |
| `make revb-eco`, `revb-vt`, `revb-final`, `revb-gds` | revision B's ECO, threshold swaps, final database and GDS, into `build/adonara_fed_revb/` |
| `make revb-frozen`, `revb-frozen-selftest` | SRAMs, supply shapes and scan chains of revision B against revision A, and the altered copies the check must reject |
| `make revb-changes` | instances added, resized and moved by revision B, against the move limit |
| `make signoff-revb` | revision B from revision A's final database, and every sign-off check at the revision B limits |

Each flow stage reruns only when the content of its inputs changes. `build/`
may be a link to a cache folder.

A stage could write a different database from the same inputs, since
OpenROAD's mirroring step orders tied nets by their addresses (probe rp1,
`runs/rp1_repeatability.rst`). The flow therefore runs every OpenROAD
stage with the address space randomization off (`setarch -R`) and each
mirroring step in a process of its own (`flow/mirror.tcl`);
`FLOW_REPEATABLE=0` on make's command line gives the earlier runner, which
built every release up to Release 1.2.

The project needs these tools, all as installed on the build machine:
`signoff` (the sign-off command, which alone decides sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy,
`tclsh` (Tcl 8.6, for the check's self-test) and `setarch` (util-linux).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; top `adonara_fed` |
| `tb/` | self-checking top-level testbench and its run script |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `tests/` | generated cases, simulation models of kit cells, unit and lane tests |
| `constraints/` | the SDC of the `func`, `capture` and `shift` modes, and revision B's on top of it |
| `flow/` | ORFS synthesis settings, own Tcl stages, checks and the flow's make rules |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, plan review |
| `runs/` | run table, run records and the layout picture |
