.. ============================================================================
.. rel2_release.rst
.. Release 1.1: both revisions from an empty build folder
.. ============================================================================

=====================================================
rel2 Release 1.1 from an empty build folder
=====================================================

Run rel2 built both revisions with one ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 11caa26, with
``build/`` linked to an empty folder, on 8 threads for every stage and 12
for detailed routing and the ECOs (the defaults). Its two sign-off runs are
``signoff run --release`` on ``signoff/adonara_fed.toml`` and on
``signoff/adonara_fed_revb.toml``. It ran once, without a restart, from
21:49 to 03:35 (5 h 45 min).

Revision A
==========

Synthesis to scan gave the databases of every earlier run byte for byte,
and the placement stage gave rel1's ``7_place.odb``. The clock tree stage,
from that same database, did not: its mirroring step mirrored 55,760
instances where rel1's had mirrored 55,762 (probe rp1,
``rp1_repeatability.rst``, gives the cause), and every stage after it
differs from rel1 and r14. Its global routing ended at r12's figures
(+7.37 ps setup, +1.71 ps hold, 171,179 cells into detailed routing),
though not with r12's database.

================ ============ ============ ==========================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
synthesis        --           --           276 s
placement        +29.7        --           419 s
clock tree       +17.99       +3.00        5,055 hold buffers, 558 s
global route     +7.37        +1.71        no overflow, 1,822 s
detailed route   --           --           0 violations, 3,027 s
ECO repair       +20.9        +10.0        5,061 cells added, 746 resized, 32 port
                                           registers moved, 4 clock buffers upsized
ECO routed       -7.0         +0.9         0 violations, 0 slew pins, 3,238 s in all
threshold swap   +4.3         +0.9         2 buffers to SLVT, 307 s
final            +4.27        +0.93        191 s
================ ============ ============ ==========================================

Setup and hold are the worst slack at SS and FF from each stage's own
report. The branch net ``clknet_5_18_0_core_clk_regs``, whose ten leaf
buffer inputs read up to 77.2 ps at TT on r14, has r12's shape again: the
largest Elmore delay from its ``BUFx24`` driver to a load is 3.0 ps on the
detailed route (r12 3.1 ps, r14 6.6 ps), computed from the RC tree of the
net in each run's extraction of its detailed route (``10_eco_input.spef``).
So r14's wire for this net came from its detailed route, before the ECO,
and not from the ECO's reroute as r14's record supposed.

Own checks of revision A, in phase 2 of the command:

- Area report: 58.72% utilization (limit 70%), hold buffers 2.62% of the
  cell area (limit 10%), SLVT 20.50% of 169,441 cells (limit 25%). Passed.
- Scan shift through all sixteen chains, and its self-test: passed.
- Four-state run and its self-test, in phase 1: passed.
- Clock report: passed at SS and FF, failed at TT on one pin, the gate
  pin ``conductance/lane[0].gate/icg/CLK`` at 67.2 ps (r12 70.0 ps, r14
  65.1 ps). No other network pin is over 60 ps at TT, against eleven on
  r14.

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
Mean insertion (ps)            585.2      440.3      358.9
Skew (ps)                      76.7       70.3       67.0
Worst network pin slew (ps)    70.5       67.2       66.3
Network pins over 60 ps at TT  --         1          --
Worst port register (ps)       25.1       17.4       15.7
============================== ========== ========== ==========

``make handoff-a`` built the views of revision A from this database and
read each back: PASS, with every model arc within 5.95 ps of flat timing
at SS, 3.86 ps at TT and 2.57 ps at FF (limit 10 ps). The late-only
clock-to-output makes an output hold check at a top up to 36.8 ps
optimistic at SS.

Sign-off
--------

``signoff run signoff/adonara_fed.toml -j 8 --release --out
build/signoff/full`` in phase 3, 2,610 s:

.. code-block:: text

    PASS  clocks       24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS adonara_fed: 30 passed; not applicable: frozen, antenna, levels, faults

================================= ==========================================
Figure                            Run rel2
================================= ==========================================
Setup, worst                      +4.3 ps at SS in func
                                  (``crossbar/lane_buf_d2[1]`` to
                                  ``update/level_joined[144]``), +27.4 ps
                                  on the outputs (``scan_out[14]``)
Hold, worst                       +0.9 ps at FF (a scan shift path from
                                  ``update/lwr_data[56]`` into
                                  ``loader/r_data[15]``)
Max transition                    0 pins over; worst 131.6 ps at SS
Register clock pin slew at TT     0 of 19,134 over 60 ps; worst 53.2 ps
Port skew, func                   25.1 ps at SS, 17.4 at TT, 15.7 at FF
                                  (at most 45.45)
Static drop                       VDD 1.283%, VSS 1.346% (limit 2%)
Power (workload, SS)              132.1 mW
Cell area                         22,860 um2
Wire length                       1.058 m
Mutants                           27 of 30 (90%), 17 of 20 in control logic
================================= ==========================================

The record check compared each of its figures with run r14's row in
``runs/signoff.csv`` and every one lies within 2% (a slack within 2% of
the period). The file was not rewritten, since a release run cannot
record.

Revision B
==========

The revision B ECO started from rel2's final revision A database
(176,240 instances with taps and fill, 148,452 of the netlist).

================ ============ ============ ==========================================
Step             Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
revision A       +4.3         -4.1         at 10 ps hold uncertainty; 3,191 pins
                                           over 100 ps at SS
ECO repair       +12.2        +10.0        estimated, extracted and Steiner
second slew      --           --           38 pins over 100 ps on M2's RC before, 5
repair                                     after (clock leaf inputs of
                                           ``update/lane[5]``, frozen), 233 cells
                                           added, 7 resized
ECO routed       -13.3        +5.5         0 violations, 0 slew pins, 3,962 s in all
threshold swap   +3.4         +5.5         30 cells to SLVT, 341 s
================ ============ ============ ==========================================

Changes against revision A (``flow/report_changes.py``): 13,480 cells
added, 2,457 resized and 1,107 moved, each moved cell by its resizing,
against the move limit of 3,322 (2% of r08's netlist instances; 2% of
revision A's own count is 3,439). Own checks of revision B, in phase 3:

- Frozen (SRAMs, supply shapes, scan chains) and its self-test: passed.
- Changes: passed.
- Area report: 60.79% utilization, hold buffers 3.60% of the cell area
  (both revisions' hold buffers), SLVT 19.35% of 182,921 cells. Passed.
- Scan shift through all sixteen chains: passed.
- Clock report: every clock pin within 100 ps at SS (worst 71.3 ps, the
  gate pin), port registers within 22.8 ps at SS, 18.3 at TT and 16.4 at
  FF; it fails at TT on the same single gate pin as revision A (68.0 ps).

``make handoff-b`` built the views of revision B and read each back: PASS,
with every model arc within 6.02 ps of flat timing at SS, 3.90 ps at TT
and 2.58 ps at FF, and output hold optimism up to 38.4 ps at SS.

Sign-off
--------

``signoff run signoff/adonara_fed_revb.toml -j 8 --release --out
build/signoff/revb`` in phase 4, about 50 min:

.. code-block:: text

    PASS  frozen       6 of 6 items passed
    FAIL  routing      5 of 6 items passed, 2802 s
            fail rules/Corner_Spacing/M3: 1 in .../signoff/revb/routing/violations.txt: net10246 and net32663 at 387.675 52.404 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  goals        5 of 5 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL adonara_fed_revb (not signed off): 30 passed; failed: routing; not applicable: antenna, levels, faults

Setup +3.4 ps at SS (``register_port/request_addr[3]`` to
``control/core_rdata[10]``), hold +5.5 ps at FF with 10 ps of uncertainty,
max transition 0 pins over 100 ps (worst 90.1 ps at SS), register clock
pins at TT worst 53.6 ps (0 of 19,134 over), port skew 22.8 ps at SS,
static drop VDD 1.285% and VSS 1.347%, ``cells_moved`` 1,107 of 3,322.

The one violation is a corner spacing on M3 between two signal nets,
which the ECO's detailed route did not report (it ended with 0
violations) and which r14's revision B did not have. It was not analysed
or repaired in this session: revision B of release 1.1 is not signed off.
Revision B stays signed off on run r14 (recorded).
