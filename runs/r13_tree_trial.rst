.. ============================================================================
.. r13_tree_trial.rst
.. Routed trial of a nearer clock source for late gates
.. ============================================================================

==============================================
r13 Routed trial of a nearer gate clock source
==============================================

Run r13 rebuilt revision A from run r12's placement (synthesis to placement
kept) with the tree stage of commit 5479947, against the one clock network
pin over 60 ps at TT on r12: the clock pin of conductance lane 0's gate,
70.0 ps, which r12's tree stage had moved two levels up its own branch, onto
a ``BUFx24`` 92 um away.

The change: a gate whose registers arrive more than 15 ps after the ungated
mean at SS takes its clock from the ungated tree buffer within 60 um of the
gate (the tree's wire limit) whose output is the latest that is still early
enough, else the earliest within reach. Every other stage and setting was
r12's (8 threads, 12 for detailed routing and the ECO). It was tried first on
r12's placement up to the tree (trial at 2 threads, not committed), which
gave the figures in the first table.

Tree stage
==========

Gate balance at SS on placement estimates (a negative figure is a branch
later than the ungated mean), against r12's:

================================ =========== =========== ========================
Figure                           r12         r13         Note
================================ =========== =========== ========================
Late gates moved                 3 of 4      3 of 3      lane 0, lane 3, writer
Lane 0's gate after the move     20.9 late   7.6 early   onto ``clknet_0_core_clk_regs``, 48.7 um
Gates' range against the mean    -20.9 to    -9.7 to     ``reports/8_gate_balance.txt``
                                 +14.4 ps    +15.4 ps
Lane 0 gate clock pin slew, SS   57.9 ps     37.7 ps     placement estimate
Ungated mean arrival, SS         606.5 ps    616.3 ps    the root net took a load
Setup after tree repair          +18.0 ps    +4.0 ps
Hold after tree repair           +3.0 ps     -6.3 ps     4,455 hold buffers
================================ =========== =========== ========================

Later stages
============

================ ============ ============ ============================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ============================================
global route     +8.1         +0.4         no overflow, 772 buffers for slew, 199
                                           hold buffers (37 min beside rb3's ECO)
detailed route   --           --           0 violations (54 min; a first start was
                                           stopped by the kernel when memory ran out)
ECO repair       +12.4        +10.0        4,425 cells added, 694 resized, 45 port
                                           registers moved (24 on r12), 1 clock
                                           buffer upsized
ECO routed       -12.2        -4.8         0 violations, 0 slew pins; 3 setup
                                           endpoints and 1 hold endpoint short
threshold swap   -0.1         -4.8         22 cells swapped; the stage failed
================ ============ ============ ============================================

The ECO's reroute left setup 12.2 ps short (r12: 2.5 ps) and, for the first
time, one hold endpoint 4.8 ps short at FF. The swap stage took setup to
-0.1 ps with 22 swaps and stopped with no faster flavour left on the worst
path, and it had no step for hold, so it failed and wrote no database. The
stage now mends a hold miss with slower swaps (commit 7d9131a); rerun on
r13's ECO database, it slowed no cell, and the stage failed again at -0.1
ps of setup and -4.8 ps of hold. Why no cell of the worst hold path could
be slowed (none left on the path, or each swap undone for setup) was not
analysed.

The project's clock report at TT in mode func on r13's ECO database (routed,
extracted; ``make clock-report-TT-func`` with ``REPORT_ODB`` and
``REPORT_SPEF`` set to it):

.. code-block:: text

   Slew on the clock networks, limit 60 ps
   clock         pins worst ps   over  worst pin
   core_clk     21976     61.6      6  conductance/gwr_data[94]$_DFF_P_/CLK
   reg_clk        102     16.5      0  clkbuf_3_6__f_reg_clk/A
   core_clk               61.6  conductance/gwr_data[94]$_DFF_P_/CLK
   core_clk               61.3  clkbuf_leaf_259_core_clk_regs/A
   core_clk               61.2  clkbuf_leaf_258_core_clk_regs/A
   core_clk               60.3  loader/r_data[4]$_DFF_P_/CLK
   core_clk               60.2  loader/r_data[2]$_DFF_P_/CLK
   core_clk               60.1  clkbuf_leaf_263_core_clk_regs/A

   Arrival at register clock pins, SRAMs excluded (ps)
   clock      registers   gated      min     mean      max     skew
   core_clk       19051   13288    422.0    447.8    483.1     61.1

The gate's clock pin is no longer among the pins over 60 ps, and skew at
TT is 61.1 ps (r12: 66.8 ps), but six other pins read up to 61.6 ps (r12:
at most 56.1 ps on registers), on the tree as the ECO's full reroute left
it.

Result
======

The tree change did what the tree stage aimed at, but the routed run missed
setup and hold, and six other clock pins went just over 60 ps at TT, so r13 is not a candidate for revision A and was not run
through sign-off. The cause of the miss is the ECO's full reroute, which
moves setup by 20 to 25 ps on every run; the tree started with 14 ps less
setup margin (+4.0 ps against +18.0 after the tree's repair) and needed 45
port register moves against 24. A release from the flow must reproduce a
passing revision A, so the tree stage was returned to r12's (commit
e723a9e), and the gate pin stays in ``signoff/pending`` as
``clock_network_slew``, after three attempts: the climb up the gate's own
branch (r12, routed, 70.0 ps at TT), buffering that wire again (tree stage
only, lane 0 then 58.6 ps late), and this nearer source (r13, routed, timing
missed).
