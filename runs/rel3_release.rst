.. ============================================================================
.. rel3_release.rst
.. Release 1.2: both revisions from an empty build folder, with the ECO's
.. fresh design-rule check of its own route
.. ============================================================================

=====================================================
rel3 Release 1.2 from an empty build folder
=====================================================

Run rel3 built both revisions with one ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit aed5b5a, with
``build/`` linked to an empty folder, on 8 threads for every stage and 12
for detailed routing and the ECOs (the defaults), and
``FLOW_REPEATABLE`` at its default of 0. Its two sign-off runs are
``signoff run --release`` on ``signoff/adonara_fed.toml`` and on
``signoff/adonara_fed_revb.toml``. It ran once, without a restart, from
08:48 to 14:45 (5 h 57 min). Against release run rel2 (commit 11caa26), the
commits in it change the ECO stage of both revisions: after each ECO
detailed route, ``flow/eco_route.sh`` runs ``flow/drc_check.tcl`` on the
whole database with two tilings, and routes again from the same
checkpoint with a keep-out over each marker found, up to three routes
(run rb5, ``rb5_drc_escape.rst``).

Revision A
==========

Synthesis to scan gave the databases of every earlier run byte for byte
(``6_scan.odb``, MD5 4ea20eb5...). The placement stage gave the database
of r12, r13 and the CI run of 11caa26 (5155f552..., 52,059 instances
mirrored), not rel1's and rel2's. The clock tree stage mirrored 55,760
instances, as in rel2, but from r12's placement, so its database is new
(4e82be45...), and every stage after it differs from every earlier run
(probe rp1, ``rp1_repeatability.rst``, gives the cause). The clock tree and
global routing ended at rel2's and r12's figures.

================ ============ ============ ==========================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
synthesis        --           --           312 s
placement        +29.7        --           370 s
clock tree       +17.99       +3.00        5,055 hold buffers, 511 s
global route     +7.37        +1.71        no overflow, 1,779 s
detailed route   --           --           0 violations, 3,464 s
ECO repair       +19.6        +10.0        5,019 cells added, 734 resized, 24 port
                                           registers moved, 4 clock buffers upsized
ECO routed       -2.8         -1.5         router 0 violations, fresh check 0
                                           markers (tilings of 13.1 and 17.3 um),
                                           one route, 3,611 s in all
threshold swap   +4.5         +0.6         1 buffer to SLVT, 1 scan flop slowed
                                           for hold (``update/lwr_data[56]``),
                                           310 s
final            +4.48        +0.62        263 s
================ ============ ============ ==========================================

Setup and hold are the worst slack at SS and FF from each stage's own
report. Phase 1 (revision A to GDS and the four-state runs) took 10,757 s,
against 9,976 s in rel2; the fresh check adds about 5 minutes to the ECO.
The swap stage's hold mending (commit 7d9131a) acted for the first time
in a release: the ECO's route left one hold endpoint at -1.5 ps, and one
scan flop slowed by a threshold swap gave +0.6 ps.

Own checks of revision A, in phase 2 of the command:

- Area report: 58.71% utilization (limit 70%), hold buffers 2.61% of the
  cell area (limit 10%), SLVT 20.51% of 169,399 cells (limit 25%). Passed.
- Scan shift through all sixteen chains, and its self-test: passed.
- Four-state run and its self-test, in phase 1: passed.
- Clock report: passed at SS and FF, failed at TT on one pin, the gate
  pin ``conductance/lane[0].gate/icg/CLK`` at 70.9 ps (rel2 67.2 ps, r12
  70.0 ps). No other network pin is over 60 ps at TT.

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
Mean insertion (ps)            585.3      440.4      359.0
Skew (ps)                      79.6       66.8       63.8
Worst network pin slew (ps)    73.9       70.9       70.1
Network pins over 60 ps at TT  --         1          --
Worst port register (ps)       25.4       17.8       16.1
============================== ========== ========== ==========

``make handoff-a`` built the views of revision A from this database and
read each back: PASS, with every model arc within 5.83 ps of flat timing
at SS, 3.76 ps at TT and 2.73 ps at FF (limit 10 ps), in 1,980 s. The
late-only clock-to-output makes an output hold check at a top up to 36.7
ps optimistic at SS.

Sign-off
--------

``signoff run signoff/adonara_fed.toml -j 8 --release --out
build/signoff/full`` in phase 3, 2,513 s:

.. code-block:: text

    PASS  slack        54 of 54 items passed, 1040 s
    PASS  clocks       24 of 24 items passed, 1978 s
    PASS  routing      6 of 6 items passed, 2484 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS adonara_fed: 30 passed; not applicable: frozen, antenna, levels, faults

================================= ==========================================
Figure                            Run rel3
================================= ==========================================
Setup, worst                      +4.5 ps at SS in func
                                  (``crossbar/lane_buf_d2[1]`` to
                                  ``update/level_joined[40]``), +26.0 ps
                                  on the outputs (``scan_out[14]``)
Hold, worst                       +0.6 ps at FF (a scan shift path from
                                  ``update/conductance_slot[6].shift[1]``
                                  into ``loader/r_data[12]``)
Max transition                    0 pins over; worst 131.1 ps at SS
Register clock pin slew at TT     0 of 19,134 over 60 ps; worst 53.3 ps
Port skew, func                   25.4 ps at SS, 17.8 at TT, 16.1 at FF
                                  (at most 45.45)
Static drop                       VDD 1.283%, VSS 1.345% (limit 2%)
Power (workload, SS)              132.1 mW
Cell area                         22,856 um2
Wire length                       1.058 m
Mutants                           27 of 30 (90%), 17 of 20 in control logic
================================= ==========================================

The record check compared each of its figures with run r14's row in
``runs/signoff.csv`` and every one lies within 2% (a slack within 2% of
the period). The file was not rewritten, since a release run cannot
record. The rtl check notes, as in every run, that 37 of its 60,097
compare points rest on 20,000 random cycles and not on a proof.

Revision B
==========

The revision B ECO started from rel3's final revision A database
(176,198 instances with taps and fill, 171,953 in the netlist counted by
``flow/report_changes.py``).

================ ============ ============ ==========================================
Step             Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
revision A       +4.5         -4.4         at 10 ps hold uncertainty; 3,222 pins
                                           over 100 ps at SS
ECO repair       +9.7         +10.0        estimated, extracted and Steiner
second slew      --           --           42 pins over 100 ps on M2's RC before, 5
repair                                     after (clock leaf inputs of
                                           ``update/lane[5]``, frozen), 218 cells
                                           added, 7 resized
ECO routed       -25.1        +5.2         router 0 violations, fresh check 0
                                           markers, one route, 0 slew pins, 4,533
                                           s in all
threshold swap   +5.2         +5.2         58 cells to SLVT, 303 s
final            +5.19        +5.25        197 s
================ ============ ============ ==========================================

The ECO's full reroute moved setup by 34.8 ps from the repair's estimate
(25.5 ps in rel2), and the swap stage recovered it with 58 SLVT swaps
(30 in rel2).

Changes against revision A (``flow/report_changes.py``): 13,604 cells
added, 2,490 resized and 1,134 moved, each moved cell by its resizing,
against the move limit of 3,322 (2% of r08's netlist instances; 2% of
revision A's own count is 3,439). Hold buffers of both revisions: 11,808,
3,623 of them new. Revision B's stages to GDS took 5,053 s, beside
revision A's own checks and views in phase 2.

Own checks of revision B, in phase 3:

- Frozen (SRAMs, supply shapes, scan chains) and its self-test: passed.
- Changes: passed.
- Area report: 60.80% utilization, hold buffers 3.58% of the cell area
  (both revisions' hold buffers), SLVT 19.39% of 183,003 cells. Passed.
- Scan shift through all sixteen chains: passed.
- Clock report: every clock pin within 100 ps at SS (worst 74.3 ps, the
  gate pin), port registers within 26.4 ps at SS, 20.1 at TT and 17.8 at
  FF; it fails at TT on the same single gate pin as revision A (71.3 ps).

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
Mean insertion (ps)            587.7      442.2      360.4
Skew (ps)                      79.8       68.8       65.7
Worst network pin slew (ps)    74.3       71.3       70.4
Worst port register (ps)       26.4       20.1       17.8
============================== ========== ========== ==========

``make handoff-b`` built the views of revision B and read each back: PASS,
with every model arc within 5.93 ps of flat timing at SS, 3.83 ps at TT
and 2.56 ps at FF, and output hold optimism up to 38.0 ps at SS, in 1,734
s.

Sign-off
--------

``signoff run signoff/adonara_fed_revb.toml -j 8 --release --out
build/signoff/revb`` in phase 4, 2,525 s:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 477 s
    PASS  slack        54 of 54 items passed, 1303 s
    PASS  routing      6 of 6 items passed, 2496 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS adonara_fed_revb: 31 passed; not applicable: antenna, levels, faults

================================= ==========================================
Figure                            Run rel3, revision B
================================= ==========================================
Setup, worst                      +5.2 ps at SS in func
                                  (``core_reset/stage2`` to
                                  ``control/step_table[2][59]``), +28.9 ps
                                  on the outputs (``scan_out[14]``)
Hold, worst (10 ps uncertainty)   +5.2 ps at FF (a scan shift path inside
                                  ``crossbar/tile_buffer[1].bank[2]``)
Max transition                    0 pins over 100 ps; worst 97.0 ps at SS
Register clock pin slew at TT     0 of 19,134 over 60 ps; worst 53.3 ps
Port skew, func                   26.4 ps at SS, 20.1 at TT, 17.8 at FF
                                  (at most 45.45)
Static drop                       VDD 1.284%, VSS 1.347% (limit 2%)
Power (workload, SS)              133.5 mW
Frozen                            ports, logic, clock tree, pins, pin
                                  order and outline: 0 changes each
``cells_moved``                   1,134 (at most 3,322)
================================= ==========================================

The record check compared each figure with run r14's revision B row and
every one lies within 2%.

Result
======

Both revisions read SIGNOFF PASS in one release run from an empty build
folder. ``make signoff`` itself exits with status 2, because it also runs
the project's own clock reports, which fail at TT on the one gate pin of
the pending item ``clock_network_slew`` in both revisions (70.9 ps and
71.3 ps against the own bar of 60 ps on every network pin); every other
own check passed. The fresh check of the ECO's route found no marker in
either revision, so the keep-out retry did not run in this release.
