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

![Routed layout of revision A, run r14: the SRAM row on the south edge, logic above, made by make picture-final](runs/routed.png)

## Status

### Revision A: SIGNOFF PASS (run r14)

Revision A reads SIGNOFF PASS on run r14: `signoff run
signoff/adonara_fed.toml -j 8 --record` passed 29 checks in the modes
func, capture and shift at SS, TT and FF, and wrote its figures to
`runs/signoff.csv` (record: `runs/r14_port_leaves.rst`). Its database
comes from the flow of commit 73fe9fd (the ECO's new port-register step is
commit a809aec); the sign-off run is on commit cade1ea, which removed the pending row that the
fix cleared, and no later commit changes a stage of revision A. Run r14
was built in a build folder that held the release run rel1's stages: every
stage up to the detailed route had the same input content as in rel1, so
`make` ran the ECO, the threshold swap, the final stage and the GDS again.
It is therefore not a run of `make signoff` from an empty build folder,
and since rel1 showed that global routing can come out differently from
the same inputs (below), a build from empty is not known to give the same
result.

The one check that failed on the release run, clocks at TT, failed on
three register clock pins of one `BUFx8` leaf, onto which the ECO had
moved four port registers from up to 60 um away: its port-register step
took the leaf nearest the mean arrival wherever it stood, and the leaf's
routed wire grew from 27.6 um (run r12) to 138.4 um. The step now takes,
of the leaves within 12.5 ps of the mean, the one that the register joins
with the least wire (commit a809aec). On r14 every moved register's leaf
driver stands within 37 um, no register clock pin is over 60 ps at TT
(worst 54.1 ps), and all 874 port registers lie within 25.1 ps of the mean
at SS, 17.7 at TT and 16.3 at FF.

### Revision B: SIGNOFF PASS (run r14)

Revision B, the timing ECO on r14's signed-off revision A, reads SIGNOFF
PASS on the same run: `signoff run signoff/adonara_fed_revb.toml -j 8
--record` passed 30 checks, frozen (6 of 6 items) and the `cells_moved`
goal (1,129 of 3,322) among them, and added revision B's figures to
`runs/signoff.csv`. It ran `make revb-gds` on commit cade1ea. On the
release run its reroute had laid one long net on M2 and M4, whose loads
read up to 113.0 ps at SS against 100 where the repair had estimated 65.9
ps. The ECO now repairs the slew a second time between its repair and its
route, with every net estimated at M2's resistance (`flow/eco_slew.tcl`,
commit ee83ff7): 215 buffers, after which the reroute left no pin over 100
ps (worst 86.8 ps).

### Release 1.0

Release 1.0 is commit 09106f7. One `make signoff SIGNOFF_FLAGS=--release`
built both revisions from a clean clone, with the build folder empty at the
start, and ran `signoff run --release` on each configuration (run rel1,
`runs/rel1_release.rst`). Neither revision is signed off at this release.

- Revision A reads SIGNOFF FAIL in the release run. 29 checks pass in the
  modes func, capture and shift at SS, TT and FF, record among them (every
  figure within 2% of run r12's), and one fails: clocks, on 3 of 19,134
  register clock pins over 60 ps at TT, the worst
  `update/south_open[0]` at 71.5 ps.
- Revision B reads SIGNOFF FAIL in the release run. 28 checks pass, frozen
  and the `cells_moved` goal among them, and three fail: electrical, on 9
  pins over 100 ps at SS (worst `control/_13597_/A` at 113.0 ps), clocks,
  on 3 register clock pins over 60 ps at TT (69.1 ps), and record, since
  `runs/signoff.csv` had no row for revision B.

Run r12 had read SIGNOFF PASS with the same RTL and the same flow stages up
to the threshold swap. The release build gave r12's synthesized netlist
byte for byte and r12's clock tree figures, but from global routing on its
results differ from r12's, and the cause was not found. Its detailed route
and the ECO's full reroute laid the wire of the branch net
`clknet_5_18_0_core_clk_regs` so that its 19 leaf buffer inputs read up to
76.4 ps at TT (the same cells at the same places as on r12, where they
read under 60), and the ECO moved the port register `update/south_open[0]`
onto a leaf whose `BUFx8` driver stands 60 um away, which gives its clock
pin 71.5 ps. The first start of the release command, on commit e4a522f,
stopped at the threshold-swap stage with hold 0.6 ps short on two scan
paths that held only RVT hold buffers. The stage's hold step now slows the
launch register (commits 5149f1d and 09106f7), and the command was
started again in the same build folder, where every stage up to the ECO
was up to date.

The first table gives the targets of the statement of work for revision A
against run r14 (database from commit 73fe9fd, sign-off on cade1ea) and the
project's own reports on the same database.

| Target | Specification | Measured (run r14) | State |
| --- | --- | --- | --- |
| Setup on core_clk, SS, 5% OCV, 30 ps uncertainty | met | +2.5 ps worst at SS (`register_port/request_addr[3]` to `control/core_rdata[10]`), +7.2 ps on the outputs (`scan_out[14]`); met in every mode and corner | met |
| Hold, FF and SS, 5 ps uncertainty | met | +1.9 ps worst at FF (`loader/wr_data[128]` into an SRAM's `wd_in[0]`); met in every mode and corner | met |
| Max transition | 150 ps | no pin over in any mode or corner; worst 131.2 ps at SS | met |
| Static IR drop | 2% per rail | VDD 1.283%, VSS 1.345%, each at the SRAM row | met |
| Sustained cycles per tile pass (`FIGURE tile_level_cycles`) | at most 4,200 | 3,912 (workload run, 12 passes, 2 levels) | met |
| Substep cycles at 6, 8 and 10 lanes | 4,096/N + 90 | 709, 535, 431 against 772, 602, 499 (`make lanes`) | met |
| Standard cells | about 150,000, corrected from the estimate of about 50,000 | 148,452 synthesized, 169,605 after tree, repair, ties, ECO and swaps (threshold report) | met, see below |
| SRAMs | fourteen 256x64 | fourteen `fakeram_256x64`, seven facing pairs on the south edge | met |
| Outline and utilization | 4:1 die, 52% at start | 482.76 x 120.69 um die (4:1, `die_area_um2` 58,264.3); 51.90% at start, 58.74% routed (70% allowed) | met |
| Scan chains | 16, none mixing clocks | 15 core_clk chains of 1,268 to 1,273 flops, each starting and ending on an ungated flop, 1 of 83 reg_clk flops; the shift check and its self-test pass on the routed netlist | met |
| SLVT share | at most 25% of cells | 20.53% | met |
| Hold buffers | under 10% of cell area | 2.67% of cell area | met |
| Clock pin slew at TT | at most 60 ps at every clock network pin | sign-off: 0 of 19,134 register clock pins over, worst 54.1 ps; own report: 11 of 21,968 network pins over, worst `clkbuf_leaf_265_core_clk_regs/A` at 77.2 ps (ten leaf buffer inputs of one branch net and the gate pin `conductance/lane[0].gate/icg/CLK` at 65.1 ps) | missed on network pins |
| Port registers against the mean arrival | within 30 ps at every corner | 0 of 874 over, none gated: worst 25.1 ps at SS, 17.7 at TT, 16.3 at FF (own report and sign-off) | met |
| Clock insertion and skew at SS | reduced from r08's 517 ps and 97.8 ps | 588.8 ps mean insertion, 79.4 ps skew | skew met, insertion missed |
| Detailed routing, DRC, LVS | clean | 0 router violations after the ECO; sign-off drc and lvs pass | met |
| Equivalence, rtl, crossings, gate-level simulation | pass | all four pass | met |
| Full sign-off in func, capture and shift | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded in `runs/signoff.csv` | met |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode | built from r14 by `make handoff-a`; every view read back, every model arc within 6.03 ps of flat timing at SS, 3.88 at TT and 2.56 at FF (limit 10) | met |

The second table gives revision B, the timing ECO on r14's revision A,
against the same run.

| Target | Specification | Measured (run r14, revision B) | State |
| --- | --- | --- | --- |
| Frozen items | outline, pins and their order, SRAMs, power grid, clock tree, scan chains | sign-off frozen: 6 of 6 items unchanged; own check of SRAMs, supply shapes and chain order passes, and its self-test | met |
| Instances changed | at most 2% moved | 13,657 added, 2,480 resized, 1,129 moved (each by its resizing) of 3,322 allowed | met |
| Setup at SS | met | +2.2 ps worst; met in every mode and corner | met |
| Hold, 10 ps uncertainty at SS and FF | met | +3.9 ps worst at FF; met in every mode and corner | met |
| Max transition | 100 ps on every signal net | no pin over in any mode or corner; worst 86.8 ps at SS | met |
| Clock pin slew | at most 100 ps at SS (own report), 60 ps at TT (sign-off) | own report: 81.2 ps worst at SS; sign-off: 0 of 19,134 register clock pins over 60 ps at TT, worst 53.9 ps; the own report's TT bar on network pins fails as in revision A (11 pins, worst 77.0 ps) | met, network pins at TT missed |
| Port registers against the mean arrival | within 30 ps at every corner | worst 24.1 ps at SS, 17.6 at TT, 15.5 at FF | met |
| SLVT share, hold buffers | at most 25% of cells; under 10% of cell area, both revisions | 19.37% SLVT; hold buffers 3.69% of cell area | met |
| Scan shift, four-state run | pass | all sixteen chains shift; the four-state run passes (the RTL is revision A's) | met |
| Static IR drop | 2% per rail | VDD 1.284%, VSS 1.346% | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, recorded in `runs/signoff.csv` | met |
| Hand-off views | as for revision A | built by `make handoff-b`, every view read back, model arcs within 6.09, 3.92 and 2.60 ps at SS, TT and FF | met |

The clock tree's skew at SS (79.4 ps on r14) is below r08's 97.8 ps.
Sign-off's bar of 60 ps at TT holds at every register clock pin on r14,
but the project's own clock report applies it to every network pin and
fails on eleven. Ten are the leaf buffer inputs of the branch net
`clknet_5_18_0_core_clk_regs` (up to 77.2 ps), whose routed wire on rel1
and r14 has the length, layers, capacitance and resistance of r12's, where
the same inputs read at most 48.5 ps: the distribution of its resistance,
which the ECO's full reroute sets, differs, and was not analysed further.
The eleventh is the gate pin `conductance/lane[0].gate/icg/CLK` at 65.1
ps (70.0 on r12), which the tree stage had moved two levels up the tree
onto a net whose driver stands 92 um away. Buffering that wire again was
tried on r12's placement and left the lane 59 ps late, and run r13 clocked
the gate from a tree net within 60 um, which passed the pin but missed
timing after the ECO's reroute. After these three attempts the item is
listed in `signoff/pending` as `clock_network_slew`, with r14's figures.
The mean insertion at SS is 588.8 ps against r08's 517 ps, since holding
60 ps at TT took clusters of 16 and `BUFx12` leaves, one level deeper than
r10's tree. Five trees were routed (r08, r10, r11, r12, r13) and eleven
variants compared at placement (run r09), and the item stays in
`signoff/pending` as `clock_skew`.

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
The release run rel1 includes the bench change and gives the same 27 of
30.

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
analysis, the revision B ECO script with its own checks, the hand-off views
of both revisions, the integration notes (`doc/integration.rst`), the
closure runs r10 to r14 and the revision B runs rb2 to rb4 with their
records, `make signoff` and `make handoff` for both revisions, run as one
command from an empty build folder for Release 1.0 (run rel1), and the
sign-off of both revisions (SIGNOFF PASS, run r14).

Open, each in `signoff/pending`:

| Item | Best figure | What limits it |
| --- | --- | --- |
| Clock network pins at TT (`clock_network_slew`) | r12: 1 of 21,968 over 60 ps (70.0 ps, a gate's clock pin); r14: 11, worst 77.2 ps, none a register's | three attempts on the gate pin; the ECO's full reroute of the clock nets sets the branch net's wire |
| Clock insertion delay (`clock_skew`) | 585.9 ps at SS on r12, 588.8 on r14, against r08's 517 ps; skew 79.4 ps, below r08's 97.8 | the one level deeper tree that holds 60 ps at TT on placement estimates |

Also open, outside `signoff/pending`: `make signoff` has not given SIGNOFF
PASS as one command from an empty build folder. Run r14 reused rel1's
stages up to the detailed route by their content stamps, and rel1 itself
differed from r12 from global routing on with the same inputs, for a cause
not found. Weaknesses listed: the ECO's full reroute moves setup from the
repair's estimate (by 30 ps in r14's revision B, which the swap stage
recovered with 39 SLVT swaps); six mutant survivors (above); 37 rtl
compare points rest on random runs.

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
sign-off runs. It is not part of CI. For Release 1.0 (run rel1) it ran as
one command from an empty build folder: phase 1 took 2 h 46 min up to the
swap stage's failure and, after the fix, 10 min more from that stage,
phase 2 69 min, phase 3 47 min and phase 4 40 min, on 8 threads (12
for detailed routing and the ECOs). Stage times of rel1: synthesis 4.8 min,
power grid 1.7, placement 7.4, clock tree 9.0, global routing 32, detailed
routing 51 (with a CI run beside it), ECO 55, threshold swap 5.2, final and
GDS 4.2, revision B's ECO to GDS 69, sign-off 40 (the routing check is the
longest), revision A's hand-off views 28.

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

A stage can write a different database from the same inputs, since
OpenROAD's mirroring step orders tied nets by their addresses (probe rp1,
`runs/rp1_repeatability.rst`). `FLOW_REPEATABLE=1` on make's command line
runs every OpenROAD stage with the address space randomization off
(`setarch -R`) and each mirroring step in a process of its own
(`flow/mirror.tcl`); with it two clean checkouts wrote the same placement
and clock tree databases. It is off by default, because no build with it
has yet run past the clock tree or been signed off.

The project needs these tools, all as installed on the build machine:
`signoff` (the sign-off command, which alone decides sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, and Python 3 with NumPy;
`FLOW_REPEATABLE=1` also needs `setarch` (util-linux).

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
