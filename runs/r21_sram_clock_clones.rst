.. ============================================================================
.. r21_sram_clock_clones.rst
.. Run r21: every SRAM clock pin on a buffer of its own
.. ============================================================================

=================================================================
r21 Every SRAM clock pin on a clone of its leaf's buffer
=================================================================

Run r21 repeats run r20 (``r20_clock_clones.rst``) at commit 2c55554,
whose ECO gives every SRAM clock pin a clone of its leaf's buffer whatever
the leaf's slew reads on the ECO's estimate; leaves without an SRAM are
still cut in two above 54 ps at SS. It takes run r18's routed database
(``10_route.odb``, up to date by content hash) through the ECO, swap,
final and GDS stages (``make gds``), then revision A's sign-off run
(``make signoff-run SIGNOFF_FLAGS=--record``) beside revision A's own
checks, each started by hand in the order that ``make signoff`` gives
them. Threads as the flow sets them (8, and 12 for the ECO's detailed
route). Revision B was not built on r21: its ECO (about 90 minutes) and
sign-off run did not fit in the session after revision A's.

Stages
======

================ ============ ============ ==========================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
ECO, routed      -8.2         -7.0         r18's routed database, own extraction
ECO, repaired    +15.8        +10.0        estimate; 4,609 cells added, 723
                                           resized, 20 clock buffers upsized, 23
                                           leaves split: all 14 SRAM clock pins
                                           given their own buffer, 7 leaves cut
                                           in two, two of them again in a second
                                           round; 2 port registers moved
ECO, rerouted    -11.6        +0.5         0 violations, 0 markers in the fresh
                                           check; the ECO took 3,628 s
swap             +2.7         +0.5         5 cells swapped for setup, 412 s
final, GDS       +2.7         +0.5         303 s and 21 s
================ ============ ============ ==========================================

The rerouted worst path, -11.6 ps, is run r18's ``crossbar/lane_buf_d2[1]``
to ``update/level_joined[145]`` (r20 -6.3, r18 -3.6), which the swap stage
mends each time. An openroad session at TT on the final SPEF (func) reads
no register or SRAM clock pin over 57 ps.

Sign-off of revision A
======================

The first ``signoff run --record`` (commit 2c55554) read SIGNOFF FAIL: 28
checks passed, and clocks passed every item but the pending row of run
r18's register clock pin slew, under which nothing failed any more:

.. code-block:: text

   FAIL  clocks       24 of 25 items passed, 2242 s
           fail pending/slew/*: nothing fails under the pending row adonara_fed:clocks:slew/*: remove the row
   SIGNOFF FAIL adonara_fed (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Commit f24d3eb removes that row, and ``make signoff-run
SIGNOFF_FLAGS=--record`` ran again on the same database:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1347 s
   PASS  clocks       24 of 24 items passed, 2381 s
   SIGNOFF PASS adonara_fed: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal the first run's (setup +2.726 ps, hold +0.466 ps, power
131.51 mW).

Figures of the run (first sign-off run; ``runs/signoff.csv`` holds the
row that ``--record`` wrote):

================================= =================== ==================
Quantity                          Target              r21
================================= =================== ==================
Setup, func                       at least 0          +2.7 ps (SS)
Hold, every mode and corner       at least 0          +0.47 ps (SS),
                                                      +1.61 ps (FF)
Register clock pins at TT         at most 60 ps       45.4 ps, none over
Mean insertion, skew (own report) 450 ps, 60 ps       408.9 ps, 75.9 ps
Port registers from the mean      within 30 ps        22.0 ps
Power, workload                   at most 132.1 mW    131.51 mW
Clock network power               below 7.76 mW       6.85 mW
Static drop                       at most 2%          1.34%
================================= =================== ==================

Own checks, run beside the first sign-off run: ``make area-final``
(58.36%, hold buffers 2.01%, SLVT 21.99%), ``scan-check`` and
``scan-check-selftest`` passed; ``make handoff-a`` passed (2,528 s), every
model arc within 6.55 ps of flat timing at SS, 4.36 at TT and 2.98 at FF;
``make clock-final`` failed at every corner on the pending row
clock_network_slew: at TT 54 clock network pins over 60 ps (r20: 72), the
worst 131.8 ps on the leaf buffer inputs below conductance lane 1's gate,
whose branch nets the ECO leaves as built.

Not run: revision B's ECO, own checks, hand-off views and sign-off run on
r21; a release run (``--release``) or ``make signoff`` as one command.
