.. ============================================================================
.. r16_tree_routed.rst
.. Run r16: the tree of specification section 8 through detailed routing
.. ============================================================================

=====================================================
r16 The new clock tree, routed
=====================================================

Run r16 took the flow of commit cce89ee (the clock tree of the
specification, section 8, with the double-width rule on the 32 trunk,
H-tree and gate-driver nets) from run r15's scan database through
placement, the clock tree, global routing and detailed routing, with
``make route`` at the default threads (8, and 12 for detailed routing) on
the build machine. Run r15's stages up to scan were reused by their
content stamps. The ECO and later stages were not run, except the ECO's
repair step for its figures. Like r15's, its routed database is read
before the ECO, so that the two trees are compared on the same footing.

Stages
======

================ ============ ============ ==========================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
placement        +27.6        --           640 s (r15 730 s)
clock tree       +16.73       +2.30        2,535 hold buffers (r15 5,056), 696 s
global route     +13.88       -1.18        no overflow, the rule kept on all 32
                                           nets (no GRT-0273), 3,052 s
detailed route   --           --           0 violations, 5,071 s
================ ============ ============ ==========================================

Setup is 8.1 ps better than r15's at global routing (+5.82 ps), and hold
1.7 ps worse (r15 +0.53 ps). The global route's wire length is 1,301,514 um.

The ECO's repair step alone (``ECO_STEP=repair``, 4 threads) read the
routed database with its own extraction and repaired it up to its
checkpoint. With the new tree it reached its 25 ps setup margin, where on
r15's routed database it ended 20.5 ps short, on the path of run rr1
inside conductance lane 0:

=============================== ============ ============
Figure                          r15          r16
=============================== ============ ============
Routed, extracted: setup, hold  -14.6, -17.3 -17.8, -16.7
Endpoints below 0 (setup, hold) 21, 343      16, 230
Repaired: setup, hold           +4.5, +10.0  +25.3, +10.0
Cells added, resized            5,060, 766   4,427, 793
Port registers moved            28           0
=============================== ============ ============

The repaired figures use Steiner estimates on the changed nets. The ECO's
route, and so its routed result, was not run.

Clock tree
==========

The project's clock report (``make clock-report``) on the routed database
with an extraction of its own (OpenRCX, the kit's rules), against r15's
routed tree read the same way and the targets of the specification,
section 8.3:

=================================== ================ ================ ==================
Quantity                            r15              r16              Target
=================================== ================ ================ ==================
Cells from core_clk to a register   19 to 22         9 to 10          --
Buffers and gates, cell area        1,436 and 15,    980 and 15,      fewer than r15's
                                    267.2 um2        190.1 um2
Mean insertion at SS, skew          588.1, 80.0 ps   392.5, 56.9 ps   450 ps, 60 ps
Worst clock pin slew at TT          73.7 ps, 8 over  119.9 ps, 52     60 ps
                                    60 ps            over 60 ps
Worst clock pin slew at SS          85.2 ps          121.8 ps, 10     85 ps
                                                     over 85 ps
Port registers from the mean        within 30 ps     16.4, 15.8, 16.0 30 ps
(SS, TT, FF)                                         ps
=================================== ================ ================ ==================

On the global router's estimate (``9_grt.odb``) the report read 386.9 ps
of mean insertion and 54.8 ps of skew at SS, and 119.6 ps of worst slew at
TT with 80 pins over 60 ps. Insertion, skew, depth, size and the port
registers meet their targets on the routed tree.
Slew does not. Of the 52 pins over 60 ps at TT:

- 19 are the inputs of leaf buffers on the branch nets of conductance
  lanes 0 and 1 (``conductance/lane[1].lane_clk`` up to 119.9 ps,
  ``lane[0].lane_clk`` up to 69.7 ps). These lanes' registers spread over
  about 270 um (run r15's placement, reused here), so the branch nets
  below their gates run the width of the strip at single width.
- 5 are inputs on the H-tree's first level: ``core_clk_htree_1_0`` and the
  drivers of gates 0, 1 and 3 at 83.0 to 83.1 ps, which sit on that net,
  and ``core_clk_htree_1_1`` at 67.2 ps.
- 28 are register clock pins at 60.1 to 63.7 ps, most of them read
  capture registers of bank slices.

Clock wire estimate
===================

The clock nets' wires and extraction (``extract_parasitics`` with the
kit's rules, vias included), by kind:

=================================== ======= ============ ============ ============
Nets                                Count   Length (um)  ohm/um       fF/um
=================================== ======= ============ ============ ============
Trunk, H-tree, gate drivers (2W2S)  26      1,689        16.4         0.13
Local tree branches (M6, M7)        123     8,504        24.5         0.13
Leaf nets                           826     26,940       68.9         0.16
=================================== ======= ============ ============ ============

Nets under 5 um are left out. The double-width nets lie on M6 and M7 at
64 nm for 1,555 of their 1,699 um. The clock tree stage's estimate, 6.5
ohm/um and 0.20 fF/um (section 8.2), is therefore optimistic on every kind
of clock net. The project's clock report read the clock tree stage's
database with three estimates, against the routed result:

=================================== ========== ========== ========== ==========
Estimate (ohm/um, fF/um)            Mean SS    Skew SS    Worst SS   Worst TT
=================================== ========== ========== ========== ==========
6.5, 0.20 (the stage's)             376.8      53.0       71.5       62.5
24.5, 0.13 (branch nets)            430.3      67.9       138.8      138.2
56.3, 0.15 (all clock wire)         621.4      164.7      336.1      338.9
routed, extracted (r16)             392.5      56.9       121.8      119.9
=================================== ========== ========== ========== ==========

Interpolated, the mean insertion fits at about 12 ohm/um, M6's resistance
at single width in the platform's own correlation (11.9 ohm/um), and the
worst slew at about 20 ohm/um.

Trial t11 built the tree again on r16's placement with the clock tree
stage's estimate set to 20 ohm/um and 0.15 fF/um, and took it through
global routing (8 threads, 980 s and 3,195 s). Read on the global router's
estimate against r16 at the same stage:

=================================== ================ ================
Figure at global routing            r16              t11
=================================== ================ ================
Setup, hold                         +13.88, -1.18    +16.44, +3.54
Hold buffers at the clock tree      2,535            3,895
Clock buffers, cells deep           980, 9 to 10     995, 9 to 11
Mean insertion, skew at SS          386.9, 54.8 ps   407.6, 62.4 ps
Worst clock slew at TT              119.6 ps, 80     117.6 ps, 61
                                    pins over 60     pins over 60
=================================== ================ ================

The refitted estimate gains setup and hold but costs skew, insertion and
1,360 hold buffers, and leaves the worst slew, on the spread lane 1's
branch, where it was. The flow keeps 6.5 ohm/um until the placement fix
is in, and t11 was not routed.

Power
=====

``signoff run --only power -D final=10_route`` (SS, the sign-off
workload's activity, 773 s), against run r15's routed database read the
same way:

======================== ========== ==========
Group (mW)               r15        r16
======================== ========== ==========
Clock network            7.76       6.54
Sequential               17.35      17.45
Combinational            20.43      20.22
SRAMs                    86.00      86.01
Total                    131.54     130.23
======================== ========== ==========

The clock network takes 1.22 mW (16%) less.

Not run
=======

The ECO, swap, final and GDS stages, revision B, the hand-off views and
sign-off were not run on r16. Detailed routing was run once.

Global routing was run a second time from r16's clock tree database in
another checkout (8 threads, 3,224 s). It gave the same figures, and its
database holds the same instances, locations, connections and 1,486,691
route guides as r16's (compared by OpenDB), but the file's MD5 differs
(aaae6227... against e0501779...). What else differs in the file was not
found.
