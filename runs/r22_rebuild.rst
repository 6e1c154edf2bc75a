.. ============================================================================
.. r22_rebuild.rst
.. Run r22: run r21's revision A built again from a clean clone
.. ============================================================================

=====================================================
r22 Revision A rebuilt from a clean clone
=====================================================

Run r22 is ``make gds`` from a clean clone of commit 352e8be with an empty
build folder, on the build machine at the flow's threads (8, and 12 for
detailed routing and the ECO), followed by ``make signoff-run`` (no
``--record``) beside ``make clock-final`` and then ``make handoff-a``. The
RTL, constraints and flow of commit 352e8be are those of run r21 (commit
2c55554), so the run shows whether a clean build gives r21's layout, and
reads the figures that r21's record does not keep. Revision B was not
built.

Stages
======

================ ============ ============ ============ ==================================
Stage            Setup (ps)   Hold (ps)    Time (s)     Run r21's figures (r17, r18)
================ ============ ============ ============ ==================================
synthesis        --           --           298
placement        -28.4        --           403          -28.4
clock tree       -22.44       -1.81        453          -22.44, -1.81
global route     -8.04        -1.54        1,829        -8.04, -1.54
detailed route   --           --           2,577        0 violations
ECO, routed      -8.2         -7.0                      -8.2, -7.0
ECO, repaired    +15.8        +10.0                     the same; 4,609 added, 723
                                                        resized, 20 clock buffers
                                                        upsized, 23 leaves split
ECO, rerouted    -11.6        +0.5         3,269        -11.6, +0.5; 0 violations, 0
                                                        markers in the fresh check
swap             +2.7         +0.5         527          5 cells swapped
final, GDS       +2.73        +0.47        377 and 23
================ ============ ============ ============ ==================================

Every figure equals run r21's: the ECO's counts of added, resized and
upsized cells and its 23 split leaves, the sign-off figures (setup
0.002726 ns, hold 0.000466 ns, power 131.51 mW, wire 1.0637e+06 um,
19,142 register clock pins), the clock report and the hand-off arcs. The
databases of r21 were not kept, so no file was compared; MD5 of r22's
``7_place.odb`` 1b84840d..., ``8_cts.odb`` 4a841e1a..., ``11_final.odb``
ef739fda....

Sign-off
========

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adonara_fed: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compares the run's figures with r21's row in
``runs/signoff.csv``. Static drop: VDD 1.284% at
``crossbar/tile_buffer[1].bank[1].slice/bank/ram``, VSS 1.342% at
``crossbar/g_buffer[0].slice/bank/ram`` (limit 2%). Power 131.51 mW, clock
network 6.85 mW. The sign-off run took 43 min.

Clock report (``make clock-final``, mode func, final SPEF)
===========================================================

======== ========================= ============================ ===================
Corner   core_clk mean, skew (ps)  reg_clk mean, skew (ps)      Port registers (ps)
======== ========================= ============================ ===================
SS       408.9, 75.9               66.6, 2.5                    22.0
TT       322.3, 59.7               48.8, 2.1                    16.7
FF       272.3, 53.4               38.9, 2.0                    14.2
======== ========================= ============================ ===================

The core_clk tree has 1,012 buffers and 15 gates (200.64 um2), 9 to 11
cells deep; reg_clk's 9 buffers, 2 deep. ``clock-final`` fails at every
corner on the pending row clock_network_slew: 54 of 21,128 core_clk network
pins over 60 ps at TT (worst 131.8 ps), 12 over 85 ps at SS (134.5 ps) and
FF (132.5 ps), all on the leaf buffer inputs below conductance lane 1's
gate and the gates' drivers.

Hand-off views (``make handoff-a``, 34 min)
===========================================

Every view was read back and every model arc is within 6.55, 4.36 and
2.98 ps of flat timing at SS, TT and FF (limit 10), as on r21. The earliest
clock-to-output delay is sooner than the latest by up to 43.7 ps at SS
(mean 29.0 over 552 outputs), 38.1 at TT and 33.2 at FF, so a chip that
reads the late view alone is optimistic for output hold by as much.

Not run: revision B, the area report, the scan shift check, and a second
build compared by database bytes.
