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

![Placed layout: the SRAM row on the south edge, logic above](runs/placed.png)

## Status

Revision A is synthesized and placed at full size, with its RTL, testbench,
reference model and constraints in place. It is not routed, the full sign-off
has not been run, and nothing is signed off. Revision B is not started. The
table gives the targets of the statement of work against the figures measured
at commit 6a3956d: run r05 (the CI flow of that commit from a clean clone)
and the `signoff run --only lock,design,bench,mutants` of the same run.

| Target | Specification | Measured | State |
| --- | --- | --- | --- |
| Setup on core_clk at placement, SS, 5% OCV, 30 ps uncertainty | within 45 ps of 909 ps | +3.0 ps worst slack, 0 failing endpoints (ideal clocks) | met at placement |
| Sustained cycles per tile pass (`FIGURE tile_level_cycles`) | at most 4,200 | 3,912 (workload run, 12 passes, 2 levels) | met |
| Substep cycles at 6, 8 and 10 lanes | 4,096/N + 90 | 709, 535, 431 against 772, 602, 499 | met |
| Standard cells | about 50,000 | 149,159 synthesized | missed, see below |
| SRAMs | fourteen 256x64 | fourteen `fakeram_256x64`, seven facing pairs on the south edge | met |
| Outline and starting utilization | 4:1, 52% | 471.96 x 117.99 um core, 4.000:1, 51.99% | met |
| Pin edges, macro row, channels, routing layers, scan chains | as planned | floorplan check passed | met |
| Scan chains | 16, none mixing clocks | 15 of 1,270 core_clk flops each, 1 of 83 reg_clk flops | stitched; shift not simulated |
| SLVT share | at most 25% of cells | 23.81% after placement | met at placement |
| Hold uncertainty, hold buffers under 10% of area | 5 ps | no clock tree yet | not measured |
| Max transition | 150 ps | no routed database yet | not measured |
| Static IR drop | 2% per rail | no sign-off run yet | not measured |
| Full sign-off in func, capture and shift | SIGNOFF PASS | not run | open |
| Revision B ECO | hold 10 ps, transition 100 ps | not started | open |

The testbench's twelve runs pass, they cover 99.8% of the RTL's lines and
99.6% of its branches (the coverage check at commit 1ee5401, now part of CI),
and the mutant check passes with six survivors, none of which the testbench
can see at the ports by the specification's rules: a status flag set only by a
bank conflict that the schedule excludes, a clock gate's test enable, a reset
of a response register that is always loaded with its valid, a read of a
conductance word one cycle early from a bank that holds its data, a strip
select that is flipped only in cycles that use no request, and a read-capture
condition whose extra captures are never read. These are recorded as
weaknesses of the bench rather than hidden.

The planned size is missed. The number formats of the specification need two
9x17 products and one 28x16 product per update lane and cycle, and two 15-bit
squares and a 31x16 product per conductance lane, at 909 ps. The planned size
is corrected to the synthesized figure and UPDATE_LANES stays at 8, the
least that meets the 4,200-cycle pass. The locked limits plan 100,000 cells,
which is twice the statement of work's 50,000, so the locked size bar does
not show this miss. It stands in `signoff/pending`.

Closed so far: the specification with its plan review, the bit-exact
reference model and its cases, the full-size RTL with its unit benches, the
top-level testbench with its mutant check, the constraints of the three
modes, and the flow through placement with setup met at SS. Open: the clock
tree, hold repair, routing, fill and GDS, the whole sign-off run, the
project's own scripts that the sign-off command does not cover (scan shift
through every chain, the four-state run, hold-buffer area, skew and
insertion delay), the RTL freeze with its outline, revision B, and
the hand-off views.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests, the regeneration check of the test cases, the 6, 8 and 10 lane
test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through
placement (synthesis, floorplan, SRAM row, pins, power grid, scan, placement
and the fatal constraint, placement and supply checks), the floorplan and scan
check, the threshold-flavour report, and `signoff run --early` on the placed
database. It took 30 minutes on 8 threads from a clean clone (run r05), most
of it in synthesis, placement and the mutant runs.

| Target | What it does |
| --- | --- |
| `make model-test` | unit tests of the Python reference model |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make lanes` | builds the update engine at 6, 8 and 10 lanes and checks each substep's cycles |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis and the own Tcl stages through placement, into `build/adonara_fed/` |
| `make check-floorplan` | utilization, outline, SRAM row, pins, routing layers and scan chains of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make vt-report` | standard cells by threshold flavour, failing above 25% SLVT |
| `make picture` | the layout picture of the placed database |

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
| `constraints/` | the SDC of the `func`, `capture` and `shift` modes |
| `flow/` | ORFS synthesis settings, own Tcl stages, checks and the flow's make rules |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, plan review |
| `runs/` | run table, run records and the layout picture |
