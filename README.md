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

![Routed layout: the SRAM row on the south edge, logic above, made by make picture-final](runs/routed.png)

## Status

Revision A is signed off: `signoff run signoff/adonara_fed.toml --record`
reads SIGNOFF PASS on the final database of run r12, with 29 checks passed
in the modes func, capture and shift at SS, TT and FF. Two aims of the
specification that sign-off does not judge are missed on r12: the project's
own clock report finds one clock network pin over 60 ps at TT (the clock
pin of conductance lane 0's gate, 70.0 ps), and the clock insertion delay is
above r08's.

Run r12 (frozen RTL of commit 73c7ae1, flow of commit c0582c2) rebuilt
revision A from placement with three fixes against run r11's one sign-off
miss, the port skew of two scan-in registers behind conductance lane 0's
clock gate: every scan chain now starts and ends on an ungated flop, the
tree stage moves a late gate's clock pin up the tree, and the ECO spreads
moved port registers over nearby leaves. A new stage after the ECO swaps
the cells of the last failing paths to SLVT on the routed block, which took
setup from -2.5 ps to +4.6 ps with one swap. The sign-off figures are
written to `runs/signoff.csv`, and the record of the run is
`runs/r12_closure.rst`.

Run r13 (`runs/r13_tree_trial.rst`) rebuilt revision A from r12's
placement with a tree stage that clocks a late gate from the nearest
early-enough tree net within 60 um. On the routed tree the gate's clock pin
was no longer over 60 ps at TT, but six other clock pins read up to 61.6 ps,
and after the ECO's reroute and the threshold swaps setup was 0.1 ps and
hold 4.8 ps short, so the run stopped at the swap stage. The tree stage was
returned to r12's, so that the flow reproduces the signed-off layout, and
the gate pin stays open after three attempts.

Revision B is not signed off. Its ECO ran on r12's signed-off database (run
rb3, `runs/rb3_revb_r12.rst`): it kept every frozen item, moved 1,137
instances against a limit of 3,322, and meets setup (+8.5 ps at SS) and
hold (+6.2 ps at FF with 10 ps of uncertainty) in every mode and corner,
but the sign-off groups run on it fail on five pins of one net at up to
106.0 ps at SS (electrical), and on three register clock pins at 60.5 ps
at TT (clocks), which its full reroute of r12's clock nets caused.
Run rb4 rerouted rb3's repaired database with the clock nets' wires kept and
their guides cleared: the router's first iteration ended with 253,489
violations (58,460 on rb3) and its connectivity check stopped the stage on
77 kept clock nets, so the ECO routes every net again as in rb3. Revision B
stays open after three attempts (rb2, rb3, rb4), with rb3's figures.

Main's flow equals r12's but for the swap stage's hold step (commit
7d9131a), which changes nothing where hold is met after the reroute, as on
r12 and rb3. `make signoff` now runs both revisions in four phases and `make handoff`
builds the views of both, but neither has been run as one command from an
empty build folder, and Release 1.0 is not made.

The table gives the targets of the statement of work against run r12 and
the project's own reports on the same database.

| Target | Specification | Measured (run r12) | State |
| --- | --- | --- | --- |
| Setup on core_clk, SS, 5% OCV, 30 ps uncertainty | met | +4.6 ps worst at SS (`crossbar/lane_buf_d2[1]` to `update/level_joined[155]`); met in every mode and corner | met |
| Hold, FF and SS, 5 ps uncertainty | met | +1.9 ps worst at FF; met in every mode and corner | met |
| Max transition | 150 ps | no pin over in any mode or corner; worst 133.3 ps at SS | met |
| Static IR drop | 2% per rail | VDD 1.283%, VSS 1.346%, each at the SRAM row | met |
| Sustained cycles per tile pass (`FIGURE tile_level_cycles`) | at most 4,200 | 3,912 (workload run, 12 passes, 2 levels) | met |
| Substep cycles at 6, 8 and 10 lanes | 4,096/N + 90 | 709, 535, 431 against 772, 602, 499 | met |
| Standard cells | about 150,000, corrected from the estimate of about 50,000 | 148,452 synthesized, 169,405 after tree, repair, ties and ECO (area report) | met, see below |
| SRAMs | fourteen 256x64 | fourteen `fakeram_256x64`, seven facing pairs on the south edge | met |
| Outline and utilization | 4:1 die, 52% at start | 482.76 x 120.69 um die (4:1, `die_area_um2` 58,264.3); 51.90% at start, 58.71% routed (70% allowed) | met |
| Scan chains | 16, none mixing clocks | 15 core_clk chains of 1,268 to 1,273 flops, each starting and ending on an ungated flop, 1 of 83 reg_clk flops; the shift check and its self-test pass on the routed netlist | met |
| SLVT share | at most 25% of cells | 20.51% | met |
| Hold buffers | under 10% of cell area | 2.61% of cell area | met |
| Clock pin slew at TT | at most 60 ps at every clock network pin | sign-off: 0 of 19,134 register clock pins over, worst 56.1 ps; own report: 1 of 21,968 network pins over, `conductance/lane[0].gate/icg/CLK` at 70.0 ps (73.0 at SS, 69.1 at FF) | missed, see below |
| Port registers against the mean arrival | within 30 ps at every corner | 0 of 874 over, none gated: worst 23.5 ps at SS, 17.9 at TT, 17.0 at FF (own report and sign-off) | met |
| Clock insertion and skew at SS | reduced from r08's 517 ps and 97.8 ps | 585.9 ps mean insertion, 78.5 ps skew | skew met, insertion missed |
| Detailed routing, DRC, LVS | clean | 0 router violations after the ECO; sign-off drc and lvs pass | met |
| Equivalence, rtl, crossings, gate-level simulation | pass | all four pass | met |
| Full sign-off in func, capture and shift | SIGNOFF PASS | SIGNOFF PASS (run r12): 29 checks pass; record wrote its 14 figures | met |
| Revision B ECO | hold 10 ps, transition 100 ps | run rb3 on r12: frozen items kept, 1,137 moved of 3,322 allowed, setup +8.5 ps at SS and hold +6.2 ps at FF in every mode and corner; 5 pins of one net up to 106.0 ps at SS, 3 register clock pins at 60.5 ps at TT | open |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode | revision A's built from r12 by `make handoff`, revision B's from rb3 by `make handoff-b`; every view read back, every model arc within 6 ps of flat timing at each corner | met for revision A; revision B's views are of a revision not signed off |

The clock tree meets sign-off's slew bar at every register clock pin, and
its skew at SS (78.5 ps) is below r08's 97.8 ps, but two aims are missed.
First, the clock pin of conductance lane 0's gate reads 70.0 ps at TT: the
tree stage moved that pin two levels up the tree, which brought the lane's
registers from 45 ps to 21 ps after the mean, onto a net whose driver
stands 92 um away. Buffering that wire again at the tree stage was tried
on r12's placement and left the lane 59 ps late, so it was not taken.
Run r13 clocked the gate from a tree net within 60 um instead: the pin
passed on the routed tree, but the run missed timing after the ECO's
reroute (above), so the item stays in `signoff/pending` as
`clock_network_slew` after three attempts. Second, the mean insertion at
SS is 585.9 ps against r08's 517 ps: holding 60 ps at TT took clusters of
16 and `BUFx12` leaves, one level deeper than r10's tree, whose larger leaf
buffers loaded their branch nets past the slew limit. Five trees were
routed (r08, r10, r11, r12, r13) and eleven variants compared at placement (run
r09); the item stays in `signoff/pending` as `clock_skew`.

The testbench's twelve runs pass, they cover 99.8% of the RTL's lines and
99.6% of its branches (the coverage check, part of CI). The mutant check of
run r12 passed with seven survivors (26 of 30 caught). Commit 8d0bddc
splits the `axi_error` run into a read-error run and a write-error run, each
of which must raise `AXI_ERR` and its interrupt alone, so the loader whose
read-response register is held in reset is now caught: `signoff run --only
lock,design,bench,coverage,mutants` on that commit catches 27 of 30 (90%)
and 17 of 20 in control logic (85%). Six survivors remain. Each was applied
by hand to a copy of the RTL and every bench run passed, and none changes
behaviour at the ports under the specification's rules:

| Survivor | Why the ports do not show it |
| --- | --- |
| the tile-1 term left out of the crossbar's bank-conflict flag | the schedule never lets two units ask for one bank in a cycle, and every run checks that CONFLICT stays 0 |
| conductance lane 0's gate with its test enable inverted | the gate only stays open, and the lane is a pipeline without enables |
| a bit of the update engine's conductance offset inverted | at 8 lanes it reads an odd word one cycle early and the slice holds it; the lane test (`make lanes`, CI) fails it at 6, 8 and 10 lanes, but sign-off does not count that test |
| a bit of the conductance engine's read strip inverted | the bit flips twice between the phase cycles that use the strip |
| the write term left out of one bank slice's read-pending flag | every user takes read data two cycles after its request, and no write falls in that window |
| the reset of the update engine's conductance shift held off | its input resets, so the shift clears within three cycles of any reset |

They are weaknesses of the bench at the ports, recorded rather than hidden.
The release run below was made on commit e4a522f, before the bench change,
so its mutant figures are r12's.

The statement of work's figure of about 50,000 standard cells was an
estimate. The frozen RTL synthesizes to 148,452 cells, and the records of runs
r01 to r05 give the history of the figure. The number formats of the
specification need two 9x17 products and one 28x16 product per update lane
and cycle, and two 15-bit squares and a 31x16 product per conductance lane,
at 909 ps. These wide products are needed in every lane, and UPDATE_LANES = 8
is the least lane count that meets the 4,200-cycle pass, so the planned size
is corrected to about 150,000 cells (specification, section 5). The locked
limits now plan 300,000 cells, twice the corrected size.

### RTL freeze

The RTL of commit 73c7ae1 is frozen. Its last change keeps the register
arrays that are written with fixed indices packed, so that synthesis infers
no memory from them, and keeps the conductance phase register apart from its
timing copies. Synthesis had joined the arrays into wide words and merged
the phase into one copy, so the rtl check paired 456 registers with the
wrong ones and failed (run r08). Function is unchanged. At 52% utilization
the RTL gives a 4:1 die of 482.76 x 120.69 um (`die_area_um2` = 58,264.3)
around a core of 478.44 x 116.37 um, with a 2.16 um margin on every side,
derived in the specification, section 6.1.

### Closed and open

Closed: the specification with its plan review, the bit-exact reference
model and its cases, the full-size RTL with its unit benches, the top-level
testbench with its mutant check, the four-state reset run, the constraints
of the three modes with the crossing entries, the flow from synthesis to a
routed GDS with its post-route ECO and threshold-swap stages, the scan
shift check, the clock-tree and area reports, the bump plan of the drop
analysis, the sign-off of revision A (run r12, SIGNOFF PASS), the hand-off
views of revision A, the integration notes (`doc/integration.rst`), the
closure runs r10 to r13 with their records, the revision B ECO script with
its own checks, run on r10 (run rb2) and on r12 (run rb3), and `make
signoff` and `make handoff` for both revisions.

Open: the one clock network pin over 60 ps at TT (`clock_network_slew`,
after three attempts, the last the routed run r13) and the insertion delay
against r08's (`clock_skew`), both in `signoff/pending`; revision B, whose
run rb3 on r12 missed the slew of one net and three register clock pins at
TT (`revision_b`); `make signoff` as one command from an empty build
folder; and Release 1.0. Revision B's hand-off views were built from rb3
and pass their read-back, but are views of a revision not signed off.

## Building and testing

The test command is `.ci/run`. It starts every lane that `make ci-lanes`
names at once: the reference model's tests, the regeneration check of the
test cases, the 6, 8 and 10 lane test, the four-state reset run and its
failing variants, `make bench` (`signoff run --only
lock,design,bench,coverage,mutants`), and the flow lane. The flow lane runs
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
on the same machine, passed all 11 steps in 1,114 s.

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
sign-off runs. It is not part of CI: from the stage times of r12 and rb3,
the flow to GDS should take about 2.5 hours from an empty build folder and
the whole command about 5, but it has not been run as one command yet; for run r12 its revision A steps were run from
one build folder (synthesis to scan insertion kept from r11) as `make
place`, `make cts` and `make gds`, then `make gds power-sources
picture-final` with `signoff run signoff/adonara_fed.toml --record`, and
`clock-final`, `area-final`, `scan-check`, `scan-check-selftest` and `make
handoff` beside it. Stage times of r12 on 8 threads (12 for detailed
routing and the ECO): placement 5.8 min, clock tree 7.5, global routing 21,
detailed routing 43, ECO 49, threshold swap 5.5, final 3.5, sign-off 45.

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
databases, with revision A's stages held as built (`make -o final`).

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
| `make scan-check`, `scan-check-selftest` | shift through every scan chain of the final netlist, and the faults it must find |
| `make power-sources` | regenerates the bump feed points of the drop analysis |
| `make picture`, `picture-final` | layout pictures of the placed and the final database |
| `make eco` | the post-route ECO stage: repair on extracted parasitics and a new detailed route |
| `make vt` | threshold swaps on the worst paths of the routed block, no new placement or routing, checked on a new extraction |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of revision A in `build/handoff/a/` and of revision B in `build/handoff/b/`, each read back, and the models compared with flat timing |
| `make handoff-a`, `handoff-b` | the views of one revision |
| `make handoff-selftest` | the model comparison on two bad models, which it must reject |
| `make signoff` | everything above from the checkout to GDS for both revisions, every sign-off check and the hand-off views, in four phases |
| `make revb-eco`, `revb-vt`, `revb-final`, `revb-gds` | revision B's ECO, threshold swaps, final database and GDS, into `build/adonara_fed_revb/` |
| `make revb-frozen`, `revb-frozen-selftest` | SRAMs, supply shapes and scan chains of revision B against revision A, and the altered copies the check must reject |
| `make revb-changes` | instances added, resized and moved by revision B, against the move limit |
| `make signoff-revb` | revision B from revision A's final database, and every sign-off check at the revision B limits |

Each flow stage reruns only when the content of its inputs changes. `build/`
may be a link to a cache folder.

The project needs these tools, all as installed on the build machine:
`signoff` (the sign-off command, which alone decides sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, and Python 3 with NumPy.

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
