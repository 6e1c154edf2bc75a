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

![Routed layout of revision A, run r18: the SRAM row on the south edge, logic above, made by make picture-final](runs/routed.png)

## Status

### Write responses and capture-mode crossings, after Release 1.2

The tile writer counted its unanswered write bursts in 9 bits. A
subordinate that held more than 511 write responses wrapped the count to
zero, so the block read level l+1 before level l's writes had landed and
set DONE with responses still due. AXI4 bounds neither the bursts a
subordinate takes before it responds nor its response time, so the
netlists of Releases 1.0 to 1.2 break the level fence and the run end
with such a subordinate. Commit 2bac48f sizes the count for every burst
of one level (40 x 25 tiles of 48 rows, each split at most once at 4 KiB:
96,000, 17 bits), which the level fence bounds, and adds an assertion at
that count. The interface document, section 3.2, now states that the write
manager sets no limit on bursts awaiting their responses. The block's
other counts of transfers in flight are bounded where they are issued:
the read manager's (eight bursts in a 4-bit count), the writer's beat
queue (two entries) and the sequencer's drain queue (two, with an
assertion).

The testbench's `extreme` run now ends with two runs whose subordinate
holds every write response for 60,000 core_clk cycles, with 536 bursts
outstanding at the peak: one across a level boundary, which fails on a
level 1 read before the last level 0 response, and one at the run end,
which fails on DONE, a fallen BUSY or `reg_irq` before the last response.
Both fail on the 9-bit count (a level 1 read with 510 responses due, and
`reg_irq` with 508 due) and pass on commit 2bac48f. The sign-off tool allows twelve bench runs,
so they extend an existing run.

In `capture` both clocks run at 10 ns, and the false hold on the paths
between `core_clk` and `reg_clk` rested on asynchronous clocks alone. The
integration notes, section 6, now give the test program's rule that a
capture cycle pulses `core_clk` or `reg_clk`, never both, and the SDC
comment and the specification, section 9.1, give it as the exception's
reason in `capture` (in `shift` no chain mixes clocks). The SDC's
exceptions are unchanged.

Revision A of this RTL reads SIGNOFF PASS (29 checks) on run r21
(`runs/r21_sram_clock_clones.rst`): run r18's routed database (stages up
to detailed routing unchanged, each stage running when its inputs' hash
changes; stages to placement are run r17's clean build of commit f8b6549)
taken through the ECO of commit 2c55554, then the swap, final and GDS
stages, and `signoff run --record` at commit f24d3eb. Revision B has not
been built on it; its last figures are run r18's, below. The ECO's clock
step, which runs r19 to r21 built, mends the register clock slew that run
r18 left open:

| Run | Commit | ECO's clock step | ECO rerouted (setup / hold) | Revision A sign-off |
| --- | --- | --- | --- | --- |
| r18 | 3678f1e | clock buffers upsized above 60 ps at SS | -3.6 / -2.7 ps | clocks open: 9 of 19,142 register clock pins over 60 ps at TT, worst 65.0 ps |
| r19a, r19b | 24155b4, a87abd1 | slow loads moved to a new buffer below the leaf's own, or halfway to them | -3.5 / -17.7, -1.8 / -27.9 ps | not run: the swap stage failed on hold (-7.5, -18.8 ps); the added buffers made the moved registers up to 59 ps later at FF |
| r20 | 351cc62 | slow leaves cloned on their branch net: the SRAM clock pin, or the far half of the registers | -6.3 / -0.1 ps | clocks open: 8 pins over, worst 74.7 ps, all on one leaf that clocks an SRAM and that the ECO's estimate had under the limit |
| r21 | 2c55554 | every SRAM clock pin on a clone of its leaf's buffer | -11.6 / +0.5 ps | every register clock pin within 60 ps at TT (worst 45.4 ps) |

The two leaves that r18 failed on were not tall columns of registers, as
r18's record reads them: their registers lie within 16 um of the driver,
and the far load is the SRAM's clock pin, which the clock tree stage hangs
on the nearest register leaf, 25 fF in the SRAM's view (as much as 54
register clock pins). Run r21's first sign-off run read 28 checks passing
and clocks failing only on that pending row, now removed; the second run,
at commit f24d3eb, is the one below.

Revision A's targets on run r21 (sign-off and the project's own reports
on the same database):

| Target | Specification | Measured (run r21) | State |
| --- | --- | --- | --- |
| Setup on core_clk, SS, 5% OCV, 30 ps uncertainty | met | +2.7 ps at SS, +132.6 ps at TT; met in every mode and corner | met |
| Hold, FF and SS, 5 ps uncertainty | met | +0.47 ps at SS, +1.61 ps at FF; met in every mode and corner | met |
| Max transition | 150 ps | no pin over (sign-off electrical passes); the worst clock network pin 134.5 ps at SS, a leaf buffer input below conductance lane 1's gate | met |
| Static IR drop | 2% per rail | 1.34% | met |
| Sustained cycles per tile pass (`FIGURE tile_level_cycles`) | at most 4,200 | 3,912 | met |
| Standard cells, utilization | about 150,000; 70% allowed | 148,199 synthesized, 169,338 placed; 58.36% | met |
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
fails at every corner on the pending row clock_network_slew (the branch
nets of conductance lane 1's gated tree, which the ECO leaves as built);
`area-final`, `scan-check` and its self-test passed.

Revision B on run r18 (the ECO on r18's revision A, its own checks, its
hand-off views and `signoff run --record`) reads SIGNOFF FAIL: 28 checks
pass, among them frozen (6 of 6), the `cells_moved` goal (1,169 of
3,322), slack (setup +2.6 ps at SS, hold +5.1 ps at FF with 10 ps of
uncertainty), drc, lvs and routing. It fails:

| Check | r18, revision B | Cause |
| --- | --- | --- |
| electrical | 7 pins over 100 ps at SS, worst 132.6 ps | the leaf buffer inputs below conductance lane 1's gate, whose leaves spread over the engine; revision B freezes the tree, and the project's revision B SDC applies 100 ps to clock nets too, where the statement of work sets it on signal nets. OpenSTA, which sign-off times with, counts only an ideal clock's pins as clock path, so `set_max_transition -data_path` limits a propagated tree's pins as well: the revision B SDC changed that way read the same 7 pins at 0.1 ns (`signoff run --only electrical` on r18's revision B) |
| clocks | 9 of 19,142 register clock pins over 60 ps at TT, worst 64.3 ps | revision A's two leaves of r18, kept by the frozen tree; run r21's revision A mends them, but revision B has not been built on it |

Revision B's other figures: power 132.76 mW (clock network 6.69 mW),
static drop 1.34%, 13,740 instances added and 2,527 resized, hold buffers
3.09% of the cell area. Its hand-off views (`make handoff-b`) passed,
every model arc within 6.44 ps of flat timing at SS, 4.26 at TT and 2.90
at FF. `runs/signoff.csv` holds run r21's revision A row and r18's
revision B row.

### Release 1.2 does not rebuild from a clean checkout (run rr1)

Release 1.2 was tried again as a new user would, on another machine with
2.0 GHz cores: a clean clone of f36cd67 with an empty build folder and one
`make signoff SIGNOFF_FLAGS=--release` (run rr1, `runs/rr1_rebuild.rst`).
Synthesis to scan wrote rel3's databases, but the placement stage wrote
another (`7_place.odb` MD5 b1fb9735... against rel3's 5155f552...), so
every later stage differed. The ECO ended its repair at +4.9 ps against
its own 25 ps margin, its route left -3.9 ps on one path inside the
conductance engine, where thirteen `BUFx2` repeaters carry 330 ps, and
the swap stage found no cell left to swap, since that path was SLVT
throughout. The swap stage failed, so no GDS was written and `make
signoff` exited with status 2. The stages took 1.7 to 2.2 times as long
as in rel3.

Since then on main (figures from run r15, a clean build of f36cd67 on the
build machine, `runs/r15_baseline.rst`):

- Every OpenROAD stage runs with the address space randomization off and
  the mirroring step in a process of its own by default
  (`FLOW_REPEATABLE=1`). Run r15 wrote the placement and clock tree
  databases that probe rp1 wrote with the same setting in two other
  checkouts, at another thread count (`7_place.odb` ffbe1653...,
  `8_cts.odb` f4006714...).
- The ECO's repair step writes, when it ends short of its setup margin,
  what limits the worst path (its cells by kind and threshold flavour, its
  longest buffer run and the clock arrival at each end), and so do its
  report step and the swap stage when setup is still negative
  (`flow/path_report.tcl`).
- The specification's section 9.1 accounts for the endpoints under each
  timing exception by mode and endpoint class (`make exceptions-report`).
- The clock report gives the tree's buffers, gates, cell area and depth,
  and holds every clock network pin to 85 ps at SS and FF as well as 60 ps
  at TT.
- The hand-off views add an early Liberty view at each corner, which the
  chip reads as the min library, so that output hold is timed on the
  earliest clock-to-output delays. On run r15's routed database, before
  the ECO and with an extraction of its own, the late
  and early arcs lie within 5.97 and 5.03 ps of flat timing at SS, where
  the late view alone reads output hold up to 25.9 ps optimistic.
- A new clock tree (specification, section 8; probe ct1,
  `runs/ct1_tree_trials.rst`): a `BUFx24` trunk from the west pin to the
  middle, an H-tree of the project's own to eight column taps on
  double-width M6 and M7, the kit's tree builder below each tap and each
  clock gate with clusters of up to 24 registers, and each gate on a
  driver of its own beside its column's level-2 node. The clock trunk and
  branch rule of the earlier trees was never applied, because
  `create_ndr` ignored the form in which its widths were given since the
  stage's first commit, so those trees were routed at single width, on M4
  and M5 in run r15 (probe ct1).

Run r16 (`runs/r16_tree_routed.rst`) took commit cce89ee's flow from run
r15's scan database through detailed routing, with the double-width rule
on the 32 trunk, H-tree and gate-driver nets. Global routing converged
with no overflow and kept the rule on every one of them, and detailed
routing ended with 0 violations. The table reads both routed trees before
the ECO with the project's clock report on an extraction of their own,
against the targets of this release (specification, section 8.3).

| Quantity | Target | r15's tree | New tree (r16) |
| --- | --- | --- | --- |
| Cells from core_clk to a register | as few as the structure allows | 19 to 22 | 9 to 10 |
| Clock buffers and gates, cell area | fewer than r15's | 1,436 and 15, 267.2 um2 | 980 and 15, 190.1 um2 |
| Mean insertion at SS, skew | at most 450 ps, at most 60 ps | 588.1 ps, 80.0 ps | 392.5 ps, 56.9 ps |
| Worst clock pin slew at TT | at most 60 ps | 73.7 ps, 8 pins over | 119.9 ps, 52 pins over |
| Worst clock pin slew at SS | at most 85 ps | 85.2 ps | 121.8 ps, 10 pins over |
| Port registers from the mean | within 30 ps at every corner | within 30 ps | 16.4, 15.8 and 16.0 ps at SS, TT and FF |
| Clock network power (SS, workload) | below r15's | 7.76 mW | 6.54 mW |
| Total power before the ECO | at most 132.1 mW (rel3) | 131.54 mW | 130.23 mW |
| Setup, hold at global routing | at least +4.5 ps, +0.6 ps after the ECO | +5.82 ps, +0.53 ps | +13.88 ps, -1.18 ps |

Slew is the one target the new tree misses. Of its 52 pins over 60 ps at
TT, 19 are leaf buffer inputs on the branch nets below the gates of
conductance lanes 0 and 1, whose registers spread over about 270 um, 5
are on the H-tree's first level (83.1 ps at the drivers of three gates),
and 28 are register clock pins at 60.1 to 63.7 ps. The clock tree stage
sizes the tree against a clock wire of 6.5 ohm/um and 0.20 fF/um. The
extraction gave 16.4 ohm/um on the double-width nets, 24.5 on the local
branches and 68.9 on the leaf nets, vias included, so that estimate read
71.5 ps of worst slew at SS where the routed tree has 121.8. An estimate
of about 12 ohm/um (M6 at single width) fits the routed mean insertion,
one of about 20 ohm/um the worst slew. Built against 20 ohm/um (trial
t11), the tree gained setup and hold at global routing (+16.44 and +3.54
ps) but lost skew (62.4 ps) and needed 1,360 more hold buffers, and the
spread branch kept its slew, so the flow keeps 6.5 ohm/um for now. A
second global route from r16's clock tree database wrote the same
instances, connections and guides, though not the same file bytes.

The power baseline is run r15's routed database before the ECO, read by
`signoff run --only power -D final=10_route` (SS, the sign-off workload's
activity): 131.54 mW in all, of which the clock network takes 7.76 mW,
sequential cells 17.35, combinational cells 20.43 and the SRAMs 86.00
(Release 1.2, rel3: 132.1 mW after the ECO). Run r16 read the same way
gives 130.23 mW: clock network 6.54, sequential 17.45, combinational 20.22
and SRAMs 86.01.

The ECO's repair step alone, run on r16's routed database, reached its own
25 ps setup margin (+25.3 ps, hold +10.0 ps, 4,427 cells added), where on
r15's it ended at +4.5 ps on run rr1's path inside conductance lane 0.

Still open for Release 1.3:

- Clock slew on the new tree (above). The spread gated branches need the
  placement of the next item; the H-tree's first level and the leaves need the
  estimate refitted and the tree built again against it.
- The conductance engine's registers are spread over most of the strip
  (run r15, `runs/r15_baseline.rst`): its front end sits at the east end
  and its lanes at the west end, pulled there by the contrast factor
  `conductance/inv_k`, which sits beside the control unit's contrast
  table. Placement regions for the engine alone were tried in six forms
  (probe fp1, `runs/fp1_unit_regions.rst`): the best kept each
  conductance lane within 38 um, but spread the loader's registers over
  294 um and added 12% of wire, with setup at +20.0 ps after placement
  against +27.6. At global routing its worst clock slew at TT was 89.2
  ps (r16 119.6). No form was adopted; the floorplan needs a region for
  every large unit, the loader and the writer included.
- The ECO still routes the whole block again. A route of the changed nets
  alone from the repair's checkpoint failed for the fourth time (probe
  ei1, `runs/ei1_eco_incremental.rst`): with the unchanged nets' wires kept
  and their guides cleared, the router took only the 10,213 changed nets
  but counted 2,973,482 violations by 60% of its first iteration. So the
  swap stage has no second remedy (upsizing in place needs such a route),
  and revision B does not keep revision A's clock wires. Where the swap
  stage ends short, it and the ECO's report state what limits the path.
- No second clean build has been compared with the first through the
  final database, and no build with the new tree has been signed off.
- The stage times on the build machine put a whole release run at about
  eleven to twelve hours (run r16: placement 640 s, clock tree 696 s,
  global routing 3,052 s, detailed routing 5,071 s; the ECO routes the
  whole block once more, and revision B does the same), against the
  eight-hour session in which one `make signoff` must run; Release 1.2
  took 5 h 57 min on the earlier machine (run rel3).

### Release 1.2: both revisions SIGNOFF PASS (run rel3)

Release 1.2 is commit aed5b5a. One `make signoff SIGNOFF_FLAGS=--release`
built both revisions from a clean clone, with the build folder empty at the
start, and ran `signoff run --release` on each configuration, in one run
of 5 h 57 min with no restart (run rel3, `runs/rel3_release.rst`). It is the
first release with the ECO's fresh design-rule check of its own route
(commits 306fe26 to 3b06d7e).

- Revision A reads SIGNOFF PASS: 30 checks pass in the modes func,
  capture and shift at SS, TT and FF, record among them (every figure
  within 2% of run r14's row in `runs/signoff.csv`). Setup +4.5 ps at SS,
  hold +0.6 ps at FF, no register clock pin over 60 ps at TT (worst 53.3
  ps).
- Revision B reads SIGNOFF PASS: 31 checks pass, frozen (6 of 6), the
  `cells_moved` goal (1,134 of 3,322), routing, slack (setup +5.2 ps at
  SS, hold +5.2 ps at FF with 10 ps of uncertainty), electrical (worst
  97.0 ps against 100) and record among them.
- `make signoff` exits with status 2 all the same, because the project's
  own clock reports fail at TT on one gate pin in each revision (the
  pending item `clock_network_slew`, below); every other own check passed.
- The ECO's fresh check (`flow/drc_check.tcl`) found 0 markers after the
  first route in both revisions, so no route with keep-outs ran; that
  retry is shown on rel2's one marker only (run rb5). It added about 5
  minutes to each ECO stage.
- The layout is again not rel2's: the placement stage gave r12's database
  and the clock tree stage a new one, for the cause that probe rp1 found
  (`runs/rp1_repeatability.rst`). The own clock report fails at TT on the
  one gate pin `conductance/lane[0].gate/icg/CLK` (70.9 ps in revision A,
  71.3 in revision B), as in rel2, and passes at SS and FF.

A release run cannot record, so `runs/signoff.csv` keeps the rows that
run r14 wrote with `signoff run --record` (`runs/r14_port_leaves.rst`); since run r18 it holds that run's rows.

### Release 1.1 (run rel2) and run rb5

Release 1.1 is commit 11caa26 (run rel2, `runs/rel2_release.rst`, 5 h 45
min). Revision A read SIGNOFF PASS (setup +4.3 ps, hold +0.9 ps).
Revision B read SIGNOFF FAIL on one check, routing: one M3
corner-spacing violation between two signal nets, 18 nm and 14 nm apart
at their corners under a 20 nm rule, in the database that the ECO's
detailed route wrote although the router had counted 0 violations. Run
rb5 (`runs/rb5_drc_escape.rst`) found it with `drt::check_drc` on the
whole database in two tilings, showed that another router seed writes the
same database, and routed rel2's revision B checkpoint again with a
routing keep-out over the marker: 17 nets changed, no marker was left, and
revision B of rel2's layout read SIGNOFF PASS (31 checks, without
`--record`). Commits 306fe26, 5e7a833 and 3b06d7e made that check and
retry part of the ECO stage of both revisions, with self-tests in CI.

### Release 1.0

Release 1.0 is commit 09106f7 (run rel1, `runs/rel1_release.rst`), the
first `make signoff SIGNOFF_FLAGS=--release` from an empty build folder.
Neither revision was signed off at it: revision A failed clocks (3 of
19,134 register clock pins over 60 ps at TT, worst 71.5 ps, on a leaf onto
which the ECO had moved port registers from up to 60 um away), and
revision B failed electrical (9 pins over 100 ps at SS, worst 113.0 ps, on
a net that the ECO's full reroute had laid on M2 and M4), clocks and
record. Run r14 fixed both causes: the ECO's port-register step takes, of
the leaves within 12.5 ps of the mean, the one that the register joins
with the least wire (commit a809aec), and revision B's ECO repairs the
slew a second time with every net estimated at M2's resistance
(`flow/eco_slew.tcl`, commit ee83ff7).

The first table gives the targets of the statement of work for revision A
against release run rel3 (commit aed5b5a, `signoff run --release`) and
the project's own reports on the same database.

| Target | Specification | Measured (run rel3) | State |
| --- | --- | --- | --- |
| Setup on core_clk, SS, 5% OCV, 30 ps uncertainty | met | +4.5 ps worst at SS (`crossbar/lane_buf_d2[1]` to `update/level_joined[40]`), +26.0 ps on the outputs (`scan_out[14]`); met in every mode and corner | met |
| Hold, FF and SS, 5 ps uncertainty | met | +0.6 ps worst at FF (a scan shift path from `update/conductance_slot[6].shift[1]` into `loader/r_data[12]`); met in every mode and corner | met |
| Max transition | 150 ps | no pin over in any mode or corner; worst 131.1 ps at SS | met |
| Static IR drop | 2% per rail | VDD 1.283%, VSS 1.345%, each at the SRAM row | met |
| Sustained cycles per tile pass (`FIGURE tile_level_cycles`) | at most 4,200 | 3,912 (workload run, 12 passes, 2 levels) | met |
| Substep cycles at 6, 8 and 10 lanes | 4,096/N + 90 | 709, 535, 431 against 772, 602, 499 (`make lanes`) | met |
| Standard cells | about 150,000, corrected from the estimate of about 50,000 | 148,452 synthesized, 169,399 after tree, repair, ties, ECO and swaps (threshold report) | met, see below |
| SRAMs | fourteen 256x64 | fourteen `fakeram_256x64`, seven facing pairs on the south edge | met |
| Outline and utilization | 4:1 die, 52% at start | 482.76 x 120.69 um die (4:1, `die_area_um2` 58,264.3); 51.90% at start, 58.71% routed (70% allowed) | met |
| Scan chains | 16, none mixing clocks | 15 core_clk chains of 1,268 to 1,273 flops, each starting and ending on an ungated flop, 1 of 83 reg_clk flops; the shift check and its self-test pass on the routed netlist | met |
| SLVT share | at most 25% of cells | 20.51% | met |
| Hold buffers | under 10% of cell area | 2.61% of cell area | met |
| Clock pin slew at TT | at most 60 ps at every clock network pin | sign-off: 0 of 19,134 register clock pins over, worst 53.3 ps; own report: 1 of 21,968 network pins over, the gate pin `conductance/lane[0].gate/icg/CLK` at 70.9 ps | missed on network pins |
| Port registers against the mean arrival | within 30 ps at every corner | 0 of 874 over, none gated: worst 25.4 ps at SS, 17.8 at TT, 16.1 at FF (own report and sign-off) | met |
| Clock insertion and skew at SS | reduced from r08's 517 ps and 97.8 ps | 585.3 ps mean insertion, 79.6 ps skew | skew met, insertion missed |
| Detailed routing, DRC, LVS | clean | 0 router violations after the ECO and 0 markers on its fresh check; sign-off routing, drc and lvs pass | met |
| Equivalence, rtl, crossings, gate-level simulation | pass | all four pass | met |
| Full sign-off in func, capture and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `signoff run --release`; record within 2% of run r14's row in `runs/signoff.csv` | met |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode | built from rel3 by `make handoff-a`; every view read back, every model arc within 5.83 ps of flat timing at SS, 3.76 at TT and 2.73 at FF (limit 10) | met |

The second table gives revision B, the timing ECO on rel3's revision A,
against release run rel3 (`signoff run --release` on
`signoff/adonara_fed_revb.toml`). Revision B is also signed off and
recorded on run r14.

| Target | Specification | Measured (run rel3, revision B) | State |
| --- | --- | --- | --- |
| Frozen items | outline, pins and their order, SRAMs, power grid, clock tree, scan chains | sign-off frozen: 6 of 6 items unchanged; own check of SRAMs, supply shapes and chain order passes, and its self-test | met |
| Instances changed | at most 2% moved | 13,604 added, 2,490 resized, 1,134 moved (each by its resizing) of 3,322 allowed | met |
| Setup at SS | met | +5.2 ps worst; met in every mode and corner | met |
| Hold, 10 ps uncertainty at SS and FF | met | +5.2 ps worst at FF; met in every mode and corner | met |
| Max transition | 100 ps on every signal net | no pin over in any mode or corner; worst 97.0 ps at SS | met |
| Clock pin slew | at most 100 ps at SS (own report), 60 ps at TT (sign-off) | own report: 74.3 ps worst at SS; sign-off: 0 of 19,134 register clock pins over 60 ps at TT, worst 53.3 ps; the own report's TT bar on network pins fails as in revision A (1 pin, the gate pin at 71.3 ps) | met, network pins at TT missed |
| Port registers against the mean arrival | within 30 ps at every corner | worst 26.4 ps at SS, 20.1 at TT, 17.8 at FF | met |
| SLVT share, hold buffers | at most 25% of cells; under 10% of cell area, both revisions | 19.39% SLVT; hold buffers 3.58% of cell area | met |
| Scan shift, four-state run | pass | all sixteen chains shift; the four-state run passes (the RTL is revision A's) | met |
| Static IR drop | 2% per rail | VDD 1.284%, VSS 1.347% | met |
| Routing | clean | router 0 violations and 0 markers on the ECO's fresh check; sign-off routing, drc and lvs pass | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `signoff run --release`; record within 2% of run r14's revision B row | met |
| Hand-off views | as for revision A | built by `make handoff-b`, every view read back, model arcs within 5.93, 3.83 and 2.56 ps at SS, TT and FF | met |

The clock tree's skew at SS (79.6 ps on rel3, 76.7 on rel2) is below r08's
97.8 ps. Sign-off's bar of 60 ps at TT holds at every register clock pin,
but the project's own clock report applies it to every network pin and
fails on one on rel3: the gate pin `conductance/lane[0].gate/icg/CLK` at
70.9 ps (67.2 on rel2, 70.0 on r12, 65.1 on r14), which the tree stage had moved two levels up
the tree onto a net whose driver stands 92 um away. Buffering that wire
again was tried on r12's placement and left the lane 59 ps late, and run
r13 clocked the gate from a tree net within 60 um, which passed the pin
but missed timing after the ECO's reroute. After these three attempts the
item is listed in `signoff/pending` as `clock_network_slew`. On r14 ten
more pins failed, the leaf buffer inputs of the branch net
`clknet_5_18_0_core_clk_regs` (up to 77.2 ps): its wire there had the
length and total resistance of r12's, but its detailed route, before the
ECO, already gave the farthest leaf an Elmore delay of 6.6 ps against 3.1
ps on r12 and 3.0 ps on rel2, so the route's shape of that net, which
follows the layout's run-to-run variation (probe rp1), decides those pins.
The mean insertion at SS is 585.3 ps on rel3 (585.2 on rel2) against r08's 517 ps, since holding
60 ps at TT took clusters of 16 and `BUFx12` leaves, one level deeper than
r10's tree. Five trees were routed (r08, r10, r11, r12, r13) and eleven
variants compared at placement (run r09), and the item stays in
`signoff/pending` as `clock_skew`.

The testbench's twelve runs pass, they cover 99.8% of the RTL's lines and
99.8% of its branches (the coverage check, part of CI; `make bench` on
commit 1ed5d3c, which also catches 27 of 30 mutants with the six
survivors below). The mutant check of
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

The RTL of commit 73c7ae1 was frozen, and its one change since is the
tile writer's count of unanswered write bursts (commit 2bac48f, above).
The frozen RTL's last change keeps the register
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
closure runs r10 to r14 and the revision B runs rb2 to rb5 with their
records, the ECO's fresh design-rule check of its own route with its
self-test, `make signoff` and `make handoff` for both revisions, run as one
command from an empty build folder for Release 1.0 (run rel1), Release
1.1 (run rel2) and Release 1.2 (run rel3), and the sign-off of both
revisions: SIGNOFF PASS on run r14, recorded, and both revisions in the
release run rel3 (commit aed5b5a). Since then: the tile writer's count of
unanswered write bursts sized for a whole level, with its two bench runs,
the capture rule for the crossings' false hold, the interface
document's register timing and outcomes, and the ECO's clock step, which
gives every SRAM clock pin its own buffer and clones wire-bound leaves
(run r21: revision A's register clock pins pass).

Open, each in `signoff/pending`:

| Item | Best figure | What limits it |
| --- | --- | --- |
| Clock network pins at TT (`clock_network_slew`) | rel2: 1 of 21,968 over 60 ps, the gate pin `conductance/lane[0].gate/icg/CLK` at 67.2 ps (rel3 70.9, r12 70.0, r14 65.1 with ten leaf inputs more, up to 77.2; r21 on the section 8 tree: 54 over, worst 131.8 ps) | three attempts on the gate pin; on the section 8 tree, the branch nets of conductance lane 1's gated tree, whose leaves spread over the engine |
| Revision B electrical, clock network pins over 100 ps | r18: 7 pins at SS, worst 132.6 ps (rel3: none, 97.0 ps) | the leaves below conductance lane 1's gate spread over the engine, revision B keeps revision A's tree, and the ECO's clock step leaves branch nets as built (a clone of such a branch's driver stood 158 um from it); no SDC form limits signal nets alone in OpenSTA (above) |
| Revision B register clock pin slew at TT | r18: 9 pins over 60 ps, worst 64.3 ps | revision B has not been built on run r21's revision A, whose tree passes |
| Clock insertion delay (`clock_skew`) | 585.2 ps at SS on rel2 (rel3 585.3, r12 585.9, r14 588.8), against r08's 517 ps; skew 76.7 ps, below r08's 97.8 (rel3 79.6; r21 on the section 8 tree: 408.9 ps and 75.9 ps) | the one level deeper tree that holds 60 ps at TT on placement estimates |

Also open, outside `signoff/pending`: Release 1.2 does not rebuild a
signed-off layout from a clean checkout (run rr1, above). The same inputs
gave rel1, rel2 and rel3 different clock tree databases, and r12, r13,
rel3 and a CI run a different placement from rel1 and rel2, because
OpenROAD's mirroring step orders tied nets by their addresses (probe
rp1). `FLOW_REPEATABLE=1` is now the default; with it the placement and
clock tree have repeated in three checkouts on two machines (probe rp1
and run r15), but no two whole builds with it have been compared, and no
build with it has been signed off.
Weaknesses listed: the ECO's clock step judges leaves without an SRAM on
its own estimate after upsizing, and the reroute changes a leaf's slew
(run r20: a leaf under 54 ps at SS on the estimate read 74.7 ps at TT
after it), so a leaf can still come out over 60 ps; the ECO's full reroute moves setup from the repair's
estimate (by 34.8 ps in rel3's revision B and 25.5 ps in rel2's, which
the swap stage recovered with 58 and 30 SLVT swaps); six mutant survivors
(above); 37 rtl compare points rest on random runs (sign-off's rtl
check notes it); why the ECO's detailed route did not count rel2's
spacing violation was not found; the keep-out retry of the ECO's route
was shown on one marker only (run rb5), since rel3 had none.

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
