.. ============================================================================
.. r20_clock_clones.rst
.. Run r20: wire-bound clock leaves cloned on their branch net
.. ============================================================================

=================================================================
r20 Clock leaves cloned on their branch net: revision A
=================================================================

Run r20 takes run r18's routed database (``10_route.odb``, up to date by
content hash) through the ECO of commit 351cc62, then the swap, final and
GDS stages (``make gds``), and revision A's sign-off run with
``make signoff-run SIGNOFF_FLAGS=--record`` beside revision A's own checks,
each step started by hand in the order that ``make signoff`` gives them.
Threads as the flow sets them (8, and 12 for the ECO's detailed route).
Revision B was not built on r20: sign-off read a leaf over the limit, and
the next run (r21) took the time.

The ECO's clock step (``flow/clock_split.tcl``, specification section
8.2) upsizes clock buffers whose loads read over 60 ps at SS, then moves
part of each leaf whose loads still read over 54 ps to a clone of the
leaf's buffer on the same branch net: the SRAM clock pin where the leaf
clocks an SRAM, else the far half of its registers. Run r19
(``r19_clock_split.rst``) put new buffers below the leaf's own instead.

Stages
======

================ ============ ============ ==========================================
Stage            Setup (ps)   Hold (ps)    Notes
================ ============ ============ ==========================================
ECO, routed      -8.2         -7.0         r18's routed database, own extraction
ECO, repaired    +15.8        +10.0        estimate; 4,613 cells added, 724
                                           resized, 2 port registers moved, 20
                                           clock buffers upsized, 18 leaves split
                                           (9 SRAM pins given their own buffer,
                                           7 leaves cut in two, two of them
                                           again in a second round)
ECO, rerouted    -6.3         -0.1         0 violations, 0 markers in the fresh
                                           check; the ECO took 3,516 s
swap             +2.8         +0.6         6 cells swapped for setup, 1 slowed
                                           for hold, 452 s
final, GDS       +2.8         +0.6         361 s and 20 s
================ ============ ============ ==========================================

Sign-off of revision A
======================

``signoff run --record`` reads SIGNOFF OPEN: 28 checks pass, and clocks is
open on its pending row:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1118 s
   PASS  electrical   19 of 19 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1721 s
   OPEN  clocks       21 of 24 items passed, 2029 s
           fail slew/func/TT: 74.652 ps (at most 60), crossbar/tile_buffer[1].bank[0].slice/read_data[39]$_DFFE_PP_/CLK; 8 of 19142 pins over
   SIGNOFF OPEN adonara_fed (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

- clocks: run r18's two leaves pass. The 8 pins over are all on
  ``clknet_leaf_21_core_clk_htree_3_2_net``, which also clocks the SRAM
  ``crossbar/tile_buffer[1].bank[1]``. An openroad session at TT on the
  final SPEF (func) reads the same pins, 61.1 to 74.7 ps, and the SRAM's
  clock pin at 62.0 ps. The ECO had upsized that leaf's driver, and its
  estimate then put the leaf under 54 ps at SS, so it was not split; on
  run r18 the leaf was under the limit. Commit 2c55554 gives every SRAM
  clock pin its own buffer (run r21).
- Figures (``runs/signoff.csv`` holds r20's row, written by ``--record``):
  setup +2.8 ps at SS, hold +0.64 ps at FF, power 131.47 mW (clock
  network 6.81 mW), static drop 1.34%, port registers within 21.2 ps of
  the mean, mean insertion 408.3 ps and skew 74.8 ps at SS.

Own checks: ``make area-final``, ``scan-check`` and ``scan-check-selftest``
passed; ``make clock-final`` failed at every corner on the pending row
clock_network_slew (at TT 72 clock network pins over 60 ps, the worst
131.4 ps on the leaf buffer inputs below conductance lane 1's gate, whose
branch nets the ECO leaves as they are).
``make handoff-a`` passed (2,515 s): every view read back, and every model
arc within 6.50 ps of flat timing at SS, 4.32 at TT and 2.95 at FF (limit
10 ps); its three bad models were each caught.
