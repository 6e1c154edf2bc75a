.. ============================================================================
.. rb3_revb_r12.rst
.. Revision B ECO on the signed-off revision A database of run r12
.. ============================================================================

================================================
rb3 Revision B ECO on the r12 layout
================================================

The revision B stages of ``flow/revb.mk`` ran on the final database of run
r12, the revision A layout that reads SIGNOFF PASS: ``revb-eco``
(``flow/eco.tcl`` of commit f4d3e29 with ``constraints/adonara_fed_revb.sdc``:
10 ps of hold uncertainty, a 100 ps max transition, margins of 25 ps setup,
10 ps hold and 30% slew, a hold-buffer cap of 3%, no clock repair, 12
threads, 73 min beside the tree and global route of run r13), ``revb-vt``,
``revb-final`` and ``revb-gds``, then the own checks. Revision A's stages
were held as built (``make -o eco -o vt -o final -o gds``). The ECO routed
every signal net again, clock nets included, as the stage then did.

ECO
===

The stage's report (``reports/10_eco.txt``; OpenRCX before the repair and
after the reroute, Steiner estimates for the changed nets in between):

.. code-block:: text

                                         setup ps  endpoints    hold ps  endpoints  slew pins slew slack
    routed, extracted                         4.6          0       -3.1          7       3217      -33.3
    repaired, extracted + Steiner             7.1          0       10.0          0          0       25.3
    routed again, extracted                 -10.8          3        6.2          0          5       -6.0

    DRC violations after detailed route 0

On r12's layout, 3,217 pins were over revision B's 100 ps before the repair
(7,733 on r10). ``repair_design`` inserted 9,712 buffers on 4,374 nets. The
setup repair reached its 25 ps margin on its own estimate, but the
extracted-and-Steiner figure after hold repair read +7.1 ps, and the full
reroute then took setup to -10.8 ps on 3 endpoints.

The threshold-swap stage (``flow/vt_swap.tcl``) then swapped 24 cells of
the worst paths to SLVT, with no new placement or routing:

.. code-block:: text

                              swapped   setup ps  endpoints    hold ps  endpoints
    routed                          0      -10.8          3        6.2          0
    swapped, estimated             24        6.5          0        6.2          0
    swapped, extracted             24        6.5          0        6.2          0

The final stage's report keeps five pins over 100 ps at SS, all loads of one
net, ``control/_08023_``, driven by a ``BUFx6f_ASAP7_75t_SL`` with ten
pins: 106.0, 104.1, 103.4, 100.9 and 100.4 ps. The repair had left it under
its 70 ps target on the estimate; the reroute gave it a longer path.

Changes against revision A
==========================

``flow/report_changes.py`` (``make revb-changes``):

============================== ==========
Figure                         Count
============================== ==========
Instances of revision A        171,959
Instances added                13,404
Instances removed              0
Instances resized              2,466
Instances moved                1,137 (all resized ones)
Move limit                     3,322 (2% of r12's count would be 3,439)
Hold buffers, both revisions   11,865 (3,674 new)
============================== ==========

Own checks
==========

================================ ======= ==================================================
Check                            Result  Figures
================================ ======= ==================================================
``revb-frozen``                  pass    14 SRAMs unchanged, 72,877 VDD and 72,115 VSS
                                         shapes unchanged, 16 chains of 19,134 flops
``revb-frozen-selftest``         pass    the three altered copies rejected
``revb-changes``                 pass    1,137 moved against 3,322
``revb-area``                    pass    60.77% utilization, hold buffers 3.60% of the
                                         cell area, SLVT 19.33%
``revb-scan-check``              pass    shift through all 16 chains, 318 s
``revb-clock``                   fail    SS: worst network pin 74.6 ps (limit 100), FF:
                                         70.7 ps; TT: 4 pins over 60 ps, the clock pin
                                         of conductance lane 0's gate at 71.6 ps (70.0
                                         on r12) and three ``loader/r_data`` register
                                         clock pins at 60.3 to 60.5 ps (at most 56.1 ps
                                         on r12); port registers within 30 ps at every
                                         corner
================================ ======= ==================================================

Sign-off, partial
=================

``signoff run signoff/adonara_fed_revb.toml --only
frozen,slack,electrical,clocks -j 1`` on rb3's final database, beside run
r13's detailed route (one job, for memory; 71 min):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 198 s
   FAIL  electrical   16 of 19 items passed, 1939 s
           fail slew/func/SS: 5 pins over; worst control/_13597_/A 0.106 ns (at most 0.1), control/_17541_/A 0.1041 ns (at most 0.1)
           fail slew/capture/SS: 5 pins over; worst control/_13597_/A 0.106 ns (at most 0.1), control/_17541_/A 0.1041 ns (at most 0.1)
           fail slew/shift/SS: 5 pins over; worst control/_13597_/A 0.106 ns (at most 0.1), control/_17541_/A 0.1041 ns (at most 0.1)
   PASS  slack        54 of 54 items passed, 1941 s
   FAIL  clocks       21 of 24 items passed, 4253 s
           fail slew/func/TT: 60.493 ps (at most 60), loader/r_data[2]$_DFF_P_/CLK; 3 of 19134 pins over
           fail slew/capture/TT: 60.493 ps (at most 60), loader/r_data[2]$_DFF_P_/CLK; 3 of 19134 pins over
           fail slew/shift/TT: 60.493 ps (at most 60), loader/r_data[2]$_DFF_P_/CLK; 3 of 19134 pins over
   figures: period_ns=0.909 setup_slack_ns=0.008515 hold_slack_ns=0.006191

Setup (+8.5 ps at SS) and hold (+6.2 ps at FF, with 10 ps of hold
uncertainty) pass in every mode and corner, and the port skew passes. The
two misses are the five slew pins of one net at SS and three register
clock pins at TT. The rest of the sign-off groups were not run on rb3.

Causes
======

1. The reroute of the clock nets. Revision B freezes the clock tree's cells,
   but the stage destroyed every signal wire, the tree's among them, and
   routed the block again. The three loader register clock pins moved from
   under 56.1 ps to 60.5 ps at TT. Keeping the clock nets' wires was tried
   in run rb4 (below) and failed.
2. The reroute's slew on one net. The repair's estimate of
   ``control/_08023_`` held its 30% margin; the routed wire did not. A
   post-route fix needs the net's driver upsized, which moves the cell and
   needs its nets routed again.
3. The gate pin at 71.6 ps at TT is r12's tree (run r13 moves that gate onto
   a nearer driver); revision B cannot change it.

Routing only some nets
======================

To see whether the router can route a few nets on the routed block and keep
the rest, ``control/_08023_``'s driver was upsized to ``BUFx12f`` on a copy
of rb3's final database (legalized with every other cell locked, 0.1 um of
displacement), the wires of its two nets destroyed, the guides of the other
186,582 nets cleared, and ``detailed_route`` run on 4 threads. The router
took only the two guided nets into track assignment and left the others,
but its first iteration still walked the whole block: 21 minutes, 26 GB,
and 48 violations at its end. The run was stopped in its second iteration.
While it ran beside run r13's detailed route, the machine ran out of memory
and the kernel stopped r13's route, which was started again. A post-route
slew fix by this route costs about as much as the ECO's full reroute, so it
was not taken further here.

Hand-off views
==============

``make handoff-b`` (commit 3b8f01a, four threads, beside the CI run) built
revision B's views from rb3's final database and the revision B SDC into
``build/handoff/b`` and read each back: verdict PASS. Every model arc lies
within 5.88 ps of flat timing at SS, 3.78 ps at TT and 2.55 ps at FF
(tolerance 10 ps), and the self-test's two bad models were both caught. The
model's one late clock-to-output delay makes a top's hold check on the
outputs optimistic by up to 36.9 ps at SS, 31.8 at TT and 26.9 at FF. These
are views of a revision that is not signed off.

rb4 Reroute with the clock wires kept
=====================================

Commit c9a9a46 let revision B's ECO keep the wires of every clock net
(``ECO_KEEP_CLOCK``): the 1,462 clock nets lost their guides, so that the
router would leave them, and every other signal wire was destroyed and
routed again from its guides. Run rb4 ran that reroute on rb3's repaired
database (``ECO_STEP=route`` from rb3's checkpoint ``10_eco_placed.odb``,
12 threads, 28 min), so its repair was rb3's.

.. code-block:: text

   eco: clock nets kept with their wires: 1462
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 253489 violations.
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

rb3's full reroute ended its first iteration with 58,460 violations. The
router then listed 77 of the kept clock nets as unconnected at their
register and buffer pins, and stopped. The router on this machine does not
hold a routed net as it stands when the rest of the block is routed again,
so commit fcf275e returned revision B to rb3's full reroute, and the
three register clock pins at TT stay open with revision B.
