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

``signoff run signoff/adonara_fed.toml -j 8 --record`` on the final database
(run 1, 78 min, started with the pending rows of r10) read:

.. code-block:: text

   SIGNOFF FAIL adonara_fed (not signed off): 26 passed; failed: ir, electrical, record; open: clocks
   FAIL  ir           fail pending/*: nothing fails under the pending row adonara_fed:ir: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row adonara_fed:electrical: remove the row
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.068947 ns (at most 0.04545),
                      conductance/lane[0].datapath/dx_rows[33]$_DFF_P_/CLK at 0.6623, mean 0.5934;
                      2 of 800 port registers over
   FAIL  record       fail pending/*: nothing fails under the pending row adonara_fed:record: remove the row

So ir, electrical and record pass on their figures and failed only on
their stale pending rows, which were then removed, and a second run with
``-j 6 --record`` (run 2, 90 min beside the first run and CI) was made on
the same database:

.. code-block:: text

   SIGNOFF FAIL adonara_fed (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
   N/A   record       14 figures were written to runs/signoff.csv, not compared

Both runs give the same figures:

================================= ==========================================
Figure                            Run r11
================================= ==========================================
Setup, worst                      +4.3 ps at SS in func (``det_ready`` to
                                  ``writer/det_data[20]``)
Hold, worst                       +1.0 ps at FF in func
Max transition                    0 pins over; worst 135.5 ps at SS
Register clock pin slew at TT     0 of 19,134 over 60 ps; worst 53.3 ps
Static drop                       VDD 1.283%, VSS 1.345% (limit 2%)
Power (workload, SS)              132.1 mW
Cell area                         22,862 um2
Wire length                       1.058 m
================================= ==========================================

The grid fix holds: the VDD drop of the first row above the SRAMs is gone,
and both rails sit where the bump trials on r08 put them (1.29% and 1.33%).

The one failing item is the port skew of two registers in func: the first
registers of scan chains 2 and 3 (``scan_in[2]`` and ``scan_in[3]``), which
are ``dx_rows`` registers of conductance lane 0, behind that lane's clock
gate, and arrive 68.9 ps after the mean at SS (57.3 at TT, 50.7 at FF)
against 5% of the period. The own clock report did not count the scan
ports, so it passed; it now does (commit d68a4b1) and fails this database
with four registers over 30 ps at SS (68.9, 68.3, 41.1 and 37.2 ps).

A move of each late port register to a nearer leaf of the same gate was
tried on this database without routing (``flow/port_clocks.tcl``, now a step
of the ECO stage): the two ungated ones came to within 3 ps of the mean, but
the lane 0 gate's earliest leaf is itself 44 ps late (derated), so its two
registers only reach that, just under sign-off's 45.45 ps and over the
specification's 30 ps. The cause is in the tree stage: its gate balance
(``reports/8_gate_balance.txt``) found lane 0's gated branch 45.1 ps later
than the ungated registers already on placement estimates, and it only adds
delay ahead of early gates, so a late branch stays late (writer's gate was
20.9 ps late, lane 3's 15.5 ps). The fix that follows is to feed a late
gate from a higher level of the tree, so that its branch loses a level, and
to start no scan chain on a gated register (review row 9); neither is
written yet, and each reruns the flow from the tree or the scan stage.

Own reports
===========

On the final database: the clock report passed at SS, TT and FF in every
mode as it stood when run (without the scan ports), the area report passed,
and the scan shift through all sixteen chains and its self-test passed. The
hand-off views were rebuilt from this database (``make handoff``): every
view read back, and every model arc within 6.0 ps of flat timing (SS), 3.9
ps (TT) and 2.6 ps (FF).
