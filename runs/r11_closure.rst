.. ============================================================================
.. r11_closure.rst
.. Second closure run of revision A: grid fix and the deeper clock tree
.. ============================================================================

=======================================
r11 Second closure run of revision A
=======================================

Run r11 rebuilt revision A from the floorplan with the flow of commit
3c0545f, on the frozen RTL of commit 73c7ae1 (synthesis was unchanged and
kept). It carries two fixes against the misses of r10:

- the power grid without the SRAM grid's vertical halo (commit 737a0ef), so
  that the core's M5 straps reach the VDD rail of the first row above the
  SRAMs;
- the clock tree on clusters of 16 registers with ``BUFx4`` to ``BUFx12``
  buffers 40 um apart and a 60 um wire limit, with leaf buffers upsized no
  further than ``BUFx12``, and in the post-route ECO an upsizing of any
  clock buffer whose loads see more than 75 ps at SS on the extracted tree.
  The ECO's slew margin rose from 20% to 30%.

Threads: 8 for every stage, 12 for detailed routing and the ECO.

Stages
======

================ ============ ============ ============================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ============================================
placement        +28.8        --           7,218 buffers on 2,820 nets for slew
clock tree       +1.8         +3.0         2,559 hold buffers, 20 clock buffers upsized
global route     +2.1         +0.1         no overflow, 24 slew pins left (worst
                                           184.7 ps), 9 leaf buffers upsized, 635
                                           hold buffers
detailed route   -21.2        -14.7        0 violations (41 min), 248 slew pins
                                           (extracted, worst 61.1 ps over)
ECO repair       +25.2        +10.0        4,641 cells added, 848 resized, 1 clock
                                           buffer upsized
ECO routed       +3.1         +1.0         0 violations, 0 slew pins (14.5 ps spare)
================ ============ ============ ============================================

Setup and hold are the worst slack at SS and FF with 5 ps hold uncertainty,
from each stage's own report (placement and tree on placement estimates,
global route on its estimate, the rest on OpenRCX parasitics). Placement
equals r10's, since the grid change does not move cells. The deeper tree
cost 17.6 ps of setup against r10 after its repair, which global routing
held, and global routing took 29 min against 46 for r10, because hold
repair found 638 endpoints instead of 1,459. The full reroute of the ECO
moved setup by -22 ps and hold by -9 ps from the repair's estimates, within
its 25 ps and 10 ps margins.

Clock tree
==========

``flow/report_clock.tcl`` on the tree after its stage (placement
estimates), after global routing (its estimate) and on the final database
(OpenRCX), mode ``func``:

============================= ========== ========== ==========
Figure                        Tree       Global     Final
============================= ========== ========== ==========
Mean insertion at SS (ps)     570.1      --         593.4
Skew at SS (ps)               87.0       --         105.1
Worst network slew, SS (ps)   80.9       --         70.0
Worst network slew, TT (ps)   57.9       66.0       58.1
Network pins over 60 ps, TT   0          11         0
Worst port register, SS (ps)  15.8       --         25.9
============================= ========== ========== ==========

At global routing the 11 pins over 60 ps at TT were the registers of one
leaf, ``clkbuf_leaf_261_core_clk_regs`` (``tile_buffer[0].bank[2]`` read data),
whose cluster spreads wider than the others; it was the one buffer that
the ECO's upsizing took. On the final database the clock report passes at
SS, TT and FF in every mode: no network pin over 60 ps at TT (worst 58.1 ps
at a leaf buffer input), 70.0 ps at SS, 56.4 ps at FF, and every one of the
849 port registers within 30 ps of the mean (worst 25.9 ps at SS, 18.8 at
TT, 17.3 at FF). Mean insertion at TT is 446.2 ps and at FF 363.3 ps, with
86.0 and 76.6 ps of skew.

The tree is deeper than r10's: mean insertion at SS rose from 499 to 593 ps
and skew fell from 117.7 to 105.1 ps, against r08's 517 and 97.8 ps. The
statement's aim of less insertion and skew than r08 is therefore missed;
slew and the port registers, which the limits bind, are met.

Area
====

``make area-final``: 58.72% utilization (limit 70%), hold buffers 2.65% of
the cell area (limit 10%), 20.49% SLVT cells (limit 25%), 169,504 cells
counted by threshold voltage.

Sign-off
========

To be filled from the sign-off run.
