.. ============================================================================
.. rel1_release.rst
.. Release 1.0: both revisions from an empty build folder
.. ============================================================================

=====================================================
rel1 Release 1.0 from an empty build folder
=====================================================

Run rel1 built both revisions with ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of the repository, with ``build/`` linked to an empty
folder, on 8 threads for every stage and 12 for detailed routing and the
ECOs. Its two sign-off runs are therefore ``signoff run --release`` on
``signoff/adonara_fed.toml`` and on ``signoff/adonara_fed_revb.toml``. The
command was started on commit e4a522f and stopped at the swap stage of
revision A. After two fixes to that stage it was started again on commit
09106f7 in the same build folder, where every stage up to the ECO was
up to date, because the content of its inputs had not changed, and the
swap stage and everything after it were built again.

Revision A
==========

Synthesis gave the netlist of run r12 byte for byte, and the clock tree
stage gave r12's figures (5,055 hold buffers, +18.0 ps setup and +3.0 ps
hold on its own report). Global routing did not: its repair ended at +5.7
ps setup and +1.8 ps hold (r12: +7.4 and +1.7), and 171,207 cells went into
detailed routing against r12's 171,179. The cause of the difference was
not found. Every stage from there on differs from r12.

================ ============ ============ ==========================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
placement        --           --           442 s
clock tree       +18.0        +3.0         5,055 hold buffers, 537 s
global route     +5.7         +1.8         no overflow, 1,922 s
detailed route   --           --           0 violations, 3,036 s (a CI run beside it)
ECO repair       +18.0        +10.0        5,200 cells added, 781 resized, 17 port
                                           registers moved, 3 clock buffers upsized
ECO routed       +0.5         -0.6         0 violations, 0 slew pins, 55 min
threshold swap   +7.5         +0.4         13 cells to SLVT, 2 launch registers to
                                           RVT, 313 s
================ ============ ============ ==========================================

Setup and hold are the worst slack at SS and FF from each stage's own
report. The ECO's reroute left two scan shift paths 0.6 and 0.3 ps short of
hold at FF, from lane 7's ``level_column`` registers into
``loader/r_data[11]`` and ``writer/det_pointer[1]``, two of the port
registers that the ECO had moved to another leaf. Each path held three
``BUFx2_ASAP7_75t_R`` hold buffers and no other cell:

.. code-block:: text

    update/lane[7].datapath/level_column[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  29.14  354.16
    hold14439/Y (BUFx2_ASAP7_75t_R)                                           14.34  368.56
    hold11327/Y (BUFx2_ASAP7_75t_R)                                           11.44  380.05
    hold14440/Y (BUFx2_ASAP7_75t_R)                                           11.71  391.80
    loader/r_data[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)                                391.87
    slack (VIOLATED)                                                                 -0.57

The swap stage's hold step (commit 7d9131a) slows the cells of the worst
hold path, but RVT has no slower flavour and registers were left out, so it
slowed nothing and the stage failed, as it must with hold below zero. Commit
5149f1d let the step slow the launch register last, but took the first
register of the path's pin list, which OpenSTA lists from the endpoint back,
so it slowed the capture register, and hold fell to -4.3 ps. Commit 09106f7
takes the register that drives the path and undoes any swap that worsens
hold. It moved both launch registers from LVT to RVT, which gave +0.4 ps of
hold at FF with setup unchanged at +7.5 ps.

Own checks of revision A, in phase 2 of the command: the area report passed
(58.74% utilization, hold buffers 2.67% of the cell area, SLVT 20.54% of
169,608 cells), the scan shift through all sixteen chains and its self-test
passed, the four-state run and its self-test passed in phase 1, and the
clock report failed at TT and passed at SS and FF:

.. code-block:: text

    Slew on the clock networks, limit 60 ps
    clock         pins worst ps   over  worst pin
    core_clk     21968     76.4     13  clkbuf_leaf_265_core_clk_regs/A
    core_clk               71.5  update/south_open[0]$_DFF_P_/CLK
    core_clk               64.4  conductance/lane[0].gate/icg/CLK

============================== ========== ========== ========== ==========
Figure                         SS         TT         FF         r12, SS
============================== ========== ========== ========== ==========
Mean insertion (ps)            589.4      443.3      361.4      585.9
Skew (ps)                      78.4       71.5       68.3       78.5
Worst network pin slew (ps)    86.6       76.4       75.9       73.0
Network pins over 60 ps at TT  --         13         --         --
Worst port register (ps)       29.3       21.5       17.5       23.5
============================== ========== ========== ========== ==========

Twelve of the thirteen network pins are the inputs of leaf buffers on one
branch net, ``clknet_5_18_0_core_clk_regs``, whose ``BUFx24_ASAP7_75t_L``
driver at (341.0, 57.0) um drives 19 leaf buffers. Its cells, their
masters and their places equal r12's, so the difference lies in the routed
wire alone. The thirteenth is the register ``update/south_open[0]``, which
the ECO moved from ``clknet_leaf_316`` (42.3 ps late) to ``clknet_leaf_122``,
whose ``BUFx8`` driver at (281.1, 86.7) um stands 60 um from the register
at (260.6, 47.0) um. Its pin reads 71.5 ps at TT and 86.6 ps at SS, and it
is also the worst port register at every corner.

``make handoff-a`` built the views of revision A from this database and
read each back: every model arc within 5.81 ps of flat timing at SS, 3.73
ps at TT and 2.47 ps at FF (limit 10 ps), and the self-test caught both bad
models. The late-only clock-to-output makes an output hold check at a top
up to 35.9 ps optimistic at SS.

Sign-off
========

``signoff run signoff/adonara_fed.toml -j 8 --release`` in phase 3, 40 min:

.. code-block:: text

    FAIL  clocks       21 of 24 items passed, 1804 s
            fail slew/func/TT: 71.468 ps (at most 60), update/south_open[0]$_DFF_P_/CLK; 3 of 19134 pins over
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL adonara_fed (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults

================================= ==========================================
Figure                            Run rel1
================================= ==========================================
Setup, worst                      +5.6 ps at SS in func
                                  (``update/wrapped_flux[13]`` to
                                  ``scan_out[14]``), +9.6 ps between
                                  registers
Hold, worst                       +0.4 ps at FF (a scan shift path into
                                  ``loader/r_data[127]``)
Max transition                    0 pins over; worst 129.9 ps at SS
Register clock pin slew at TT     3 of 19,134 over 60 ps; worst 71.5 ps
Port skew, func                   29.3 ps at SS, 21.5 at TT, 17.5 at FF
                                  (at most 45.45)
Static drop                       VDD 1.283%, VSS 1.345% (limit 2%)
Power (workload, SS)              132.2 mW
Cell area                         22,871 um2
Wire length                       1.058 m
Mutants                           27 of 30 (90%), 17 of 20 in control logic
================================= ==========================================

The record check compared each of its figures with r12's in
``runs/signoff.csv``, and every one lies within 2% (a slack within 2% of
the period). The file was not rewritten, since a release run cannot record
and this one failed.


Revision B
==========

Phase 2 ran revision B's ECO (``flow/revb.mk``, 12 threads) on rel1's own
final revision A database, 69 min to GDS. The stage's report:

.. code-block:: text

                                         setup ps  endpoints    hold ps  endpoints  slew pins slew slack
    routed, extracted                         7.5          0       -4.6         17       3261      -29.9
    repaired, extracted + Steiner             9.1          0       10.0          0          0        4.8
    routed again, extracted                  -2.6          1        5.8          0          9      -13.0

The threshold-swap stage swapped 9 cells to SLVT, which gave +5.7 ps of
setup. As on rb3, the full reroute moved setup by 12 ps from the repair's
estimate and left 9 pins over 100 ps at SS. Own checks: frozen and its
self-test pass, the change report passes (13,430 added, 2,445 resized,
1,134 moved of 3,322; rel1's own 2% is 3,443), the area report passes
(60.80% utilization, hold buffers 3.68% of the cell area, SLVT 19.35%),
the scan shift passes, and the clock report fails: 14 network pins over 60
ps at TT (worst 77.5 ps, the leaf inputs of ``clknet_5_18_0``) and
``update/south_open[0]`` 30.9 ps after the mean at SS, against 30 ps. Its
slew at SS is 84.3 ps, within revision B's 100 ps. ``make handoff-b``
built and read back every view, with model arcs within 5.88, 3.77 and 2.50
ps of flat timing at SS, TT and FF.

``signoff run signoff/adonara_fed_revb.toml -j 8 --release`` in phase 4,
40 min:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 380 s
    FAIL  electrical   10 of 19 items passed, 1040 s
            fail slew/func/SS: 9 pins over; worst control/_13597_/A 0.113 ns (at most 0.1)
    FAIL  clocks       21 of 24 items passed, 1896 s
            fail slew/func/TT: 69.135 ps (at most 60), update/south_open[0]$_DFF_P_/CLK; 3 of 19134 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for adonara_fed_revb: run once with --record, and commit it
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL adonara_fed_revb (not signed off): 28 passed; failed: clocks, electrical, record

Setup is +5.7 ps at SS and hold +5.8 ps at FF with 10 ps of uncertainty,
in every mode and corner, and the goal ``cells_moved`` reads 1,134 against
3,322.

Not run
=======

Every step of ``make signoff`` ran. Not run: a sign-off run of revision B
with ``--record`` (a release run cannot record, so revision B has no row in
``runs/signoff.csv``), a search for the cause of the difference between the
release build and r12 from global routing on, and any fix of the clock pin
slews above.
