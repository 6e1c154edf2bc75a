.. ============================================================================
.. r18_port_reference.rst
.. Run r18: the 96 nm clock rule and the port reference register
.. ============================================================================

=======================================================================
r18 The 96 nm clock rule, the port reference register and clock slew
=======================================================================

Run r18 builds revision A from the clock tree stage with the clock rule of
96 nm (commit 552d76f), and from the ECO with the stages that read the SDC
on the extracted parasitics and upsize clock buffers above 60 ps at SS
(commit 3678f1e), then revision B, the hand-off views and both sign-off
runs, with ``make signoff SIGNOFF_FLAGS=--record`` at commit 3678f1e. The
build folder held run r17's stages from synthesis to placement (a clean
build of commit f8b6549, whose inputs to those stages are unchanged), and
the clock tree and global routing stages built at commit 552d76f's
content; each stage runs when the hash of its inputs changes, so every
stage of this folder is the one that commit 3678f1e builds. Threads as
the flow sets them: 8, and 12 for detailed routing and the ECO.

Stages of revision A
====================

================ ============ ============ ==========================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
placement        -28.4        --           run r17's
clock tree       -22.44       -1.81        641 s
global route     -8.04        -1.54        no overflow, 1,296,860 um of wire,
                                           2,476 s (r17 with 64 nm: -7.37, -1.24)
detailed route   --           --           0 violations, 2,241 s
ECO, routed      -8.2         -7.0         read on its own extraction
ECO, repaired    +15.8        +10.0        estimate; 4,666 cells added, 724
                                           resized, 2 port registers moved, 20
                                           clock buffers upsized
ECO, rerouted    -3.6         -2.7         0 violations, 0 markers in the fresh
                                           check; the ECO took 3,153 s
swap             +2.6         +1.9         2 cells swapped for setup, 5 slowed
                                           for hold, 524 s
final, GDS       +2.6         +1.9         337 s and 18 s
================ ============ ============ ==========================================

Every figure from the ECO on reads the port budgets from the reference
register that the SDC picks on the extracted parasitics. Before commit
3678f1e the ECO, the swap stage and the final stage read the SDC before the
SPEF, so ``at_mean_arrival`` picked the register nearest the mean on
wires without parasitics. On run r17's second swapped database the same
path, ``det_ready`` to ``writer/det_data[47]``, reads (one openroad
session each, the final SPEF):

=========================================== =========================================================== ========
Session                                     Reference register of core_clk, late arrival at SS          Slack
=========================================== =========================================================== ========
SS and FF, SDC before the SPEF (r17 flow)   ``update/lane[0].datapath/conductance_column[0]``, 417.6 ps +19.0 ps
SS and FF, SPEF, SDC, SPEF (commit 3678f1e) ``update/lane[5].datapath/south_history[62]``, 436.3 ps     +0.3 ps
SS only, SPEF, SDC, SPEF (as sign-off)      ``writer/det_data[97]``, 437.1 ps                           -0.5 ps
=========================================== =========================================================== ========

Sign-off read -0.5 ps on that database, as the last session does. With
both corners loaded the pick can still differ from sign-off's single-corner
pick, here by 0.8 ps, which the swap stage's 2 ps target covers. The clock
tree and global routing stages still read the SDC before they estimate
parasitics; their port-path figures are estimates in any case, and changing
them rebuilds every stage after placement.

The ECO upsized 20 clock buffers whose loads read over 60 ps at SS on the
routed extraction, against 3 at 75 ps on run r17.

Sign-off of revision A
======================

Phase 3 of ``make signoff`` ran ``signoff run --record`` on revision A. It
reads SIGNOFF FAIL: 27 checks pass, clocks is open on its pending row,
and drc fails only on the two pending rows of run r17, under which nothing
fails any more:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1394 s
   PASS  electrical   19 of 19 items passed, 1385 s
   FAIL  drc          3 of 5 items passed, 1879 s
           fail pending/rule/M6.W.3: nothing fails under the pending row adonara_fed:drc:rule/M6.W.3: remove the row
           fail pending/rule/M7.W.3: nothing fails under the pending row adonara_fed:drc:rule/M7.W.3: remove the row
   OPEN  clocks       21 of 24 items passed, 2412 s
           fail slew/func/TT: 65.04 ps (at most 60), crossbar/tile_buffer[2].bank[0].slice/read_data[46]$_DFFE_PP_/CLK; 9 of 19142 pins over
   SIGNOFF FAIL adonara_fed (not signed off): 27 passed; failed: drc; open: clocks

- drc: the 96 nm clock rule clears M6.W.3 and M7.W.3 in the 128 windows
  that the deck ran (of 637), and the two rows are removed.
- slack: setup +2.6 ps at SS, on the conductance path
  ``horizontal_history[0][130]`` to ``vertical_high[0][15]``, the figure
  that the flow's final stage read; ``det_ready`` now passes at SS and is
  the worst path at TT (+135.0 ps) and FF. Hold +1.87 ps at SS.
- clocks: 9 register clock pins read up to 65.0 ps at TT (an openroad
  session at TT on the flow's final SPEF, run by hand, read the same nine
  at 62.4 to 65.0 ps), all on two leaf nets,
  ``clknet_leaf_30_core_clk_htree_3_4_net`` and
  ``clknet_leaf_43_core_clk_htree_3_3_net``, with 25 pins each. Each
  leaf's registers stand in a column about 10 um wide and 60 um tall
  beside the SRAMs (y = 2.2 to 60.5 and 62.9 um), and the driver near its
  top (y = 51.0 and 54.3 um). The ECO's clock upsizing at 60 ps at SS took
  both drivers to ``BUFx24``, the largest size; their outputs read 27.9
  and 26.0 ps at TT, so the wire to the far registers binds, and the leaf
  needs splitting, which no stage does. Run r17, judged at 75 ps, had 3
  pins over on other leaves. Not mended in this run.

Figures of the run (SS unless named):

================================= =================== ==================
Quantity                          Target              r18
================================= =================== ==================
Setup, func                       at least 0          +2.6 ps
Hold, every mode and corner       at least 0          +1.87 ps (SS)
Register clock pins at TT         at most 60 ps       65.0 ps, 9 over
Mean insertion, skew              450 ps, 60 ps       411.9 ps, 80.8 ps
Port registers from the mean      within 30 ps        21.3 ps
Power, workload                   at most 132.1 mW    131.34 mW
Clock network power               below 7.76 mW       6.68 mW
Static drop                       at most 2%          1.34%
================================= =================== ==================

Insertion and skew are the project's clock report (``make clock-final``),
which fails at every corner as on r17: at TT 64 clock network pins are
over 60 ps, the worst 132.8 ps on the leaf buffer inputs below
conductance lane 1's gate, whose leaves spread over the engine. The area
report, the scan shift check and its self-test and revision A's hand-off
views (``make handoff-a``) passed.

Revision B
==========

Phase 2 ran revision B's ECO on the final database of revision A
(``make revb-gds``, 5,377 s). It read setup +2.6 ps and hold -3.1 ps on
the routed extraction, repaired to +3.9 ps and +10.0 ps on its estimate,
and after the reroute read -19.2 ps on ``det_ready`` to
``writer/det_data[38]``, now timed against the reference register that
sign-off takes, and +5.1 ps hold; the swap stage swapped 15 cells to
+2.6 ps. The ECO added 13,740 instances and resized 2,527, of which 1,169
moved with their resizing (limit 3,322).

Phase 4 ran ``signoff run --record`` on revision B. It reads SIGNOFF
FAIL: 28 checks pass (frozen 6 of 6, goals 5 of 5, slack with setup
+2.6 ps at SS and hold +5.1 ps at FF, drc, lvs, routing), and two fail:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 1404 s
           fail slew/func/SS: 7 pins over; worst clkbuf_leaf_35_conductance/lane[1].lane_clk/A 0.1326 ns (at most 0.1), ...
   FAIL  clocks       21 of 24 items passed, 2463 s
           fail slew/func/TT: 64.346 ps (at most 60), crossbar/tile_buffer[2].bank[0].slice/read_data[46]$_DFFE_PP_/CLK; 9 of 19142 pins over
   SIGNOFF FAIL adonara_fed_revb (not signed off): 28 passed; failed: clocks, electrical

- electrical: the seven pins are the inputs of the leaf buffers below
  conductance lane 1's gate, whose leaves spread over the engine; they
  read up to 135.7 ps in revision A against its 150 ps. Revision B
  freezes the clock tree, so the mend is revision A's tree. The project's
  revision B SDC sets 100 ps on every net, clock nets included, where the
  statement of work sets it on signal nets.
- clocks: revision A's two tall leaves, which the frozen tree keeps.

Power 132.76 mW (clock network 6.69 mW), static drop 1.34%. The own checks
of revision B passed but its clock report (``make revb-clock``: 59 clock
network pins over 60 ps at TT), and ``make handoff-b`` passed, every model
arc within 6.44 ps of flat timing at SS, 4.26 at TT and 2.90 at FF.

Not run: a release run (``--release``) of either revision; the clock tree
stage was not changed to split the two tall leaves or the spread leaves
below conductance lane 1's gate.
