.. ============================================================================
.. r19_clock_split.rst
.. Run r19: new clock buffers below wire-bound clock nets, two trials
.. ============================================================================

=====================================================================
r19 Clock loads moved below a new buffer: two trials, both stopped
=====================================================================

Run r19 takes run r18's routed database (``10_route.odb``, unchanged: the
stages up to detailed routing are up to date by content hash) through the
ECO with a new step, ``flow/clock_split.tcl`` as it stood at commits
28db821 and 24155b4: after the clock buffers are upsized, each clock net
driven by a buffer or gate whose loads still read over the limit at SS
moved those loads to a new ``BUFx24``, placed at their centre where they
lay within 20 um of the driver (a split) and halfway to them otherwise (a
repeater). The trunk, the H-tree and the gates' drivers were left alone.
The aim was run r18's two open items: 9 register clock pins over 60 ps at
TT in revision A, and 7 leaf buffer inputs below conductance lane 1's gate
over revision B's 100 ps. Threads as the flow sets them (8, and 12 for
the ECO's detailed route). Neither trial reached sign-off.

Trials
======

================ ============= ============ ============ ===============================
Trial            Commit        ECO repaired ECO rerouted Swap stage
================ ============= ============ ============ ===============================
r19a             24155b4       +15.8 /      -3.5 /       failed: +2.4 / -7.5 ps,
                 (limit 60 ps) +10.0 ps     -17.7 ps,    111 endpoints
                                            115 hold
                                            endpoints
r19b             a87abd1       +15.8 /      -1.8 /       failed: +4.7 / -18.8 ps,
                 (limit 54 ps, +10.0 ps     -27.9 ps,    130 endpoints
                 clock nets                 130 hold
                 at 24.5                    endpoints
                 ohm/um)
================ ============= ============ ============ ===============================

Setup / hold at SS / FF. "Repaired" is the ECO's own estimate (extracted
wires, Steiner estimates on changed nets); "rerouted" is its extraction
after the full reroute. Both routes ended with 0 violations and 0 markers
in the fresh check; the ECO took 3,947 s (r19a) and 3,312 s (r19b). Run
r18, with the same routed database and no split, read -3.6 / -2.7 ps
after its reroute.

- r19a added 12 buffers: repeaters on the branch nets of conductance
  lanes 0, 1 and 2 and on one update lane leaf, and splits on five
  leaves of the H-tree's taps. An openroad session on its ECO database
  (func, SS and TT, no uncertainty) read 1 register clock pin over 60 ps
  at TT (64.96 ps) and no clock network pin over 100 ps at SS or TT, so
  the repeaters reached revision B's limit.
- r19b added 24 buffers. Three of its "splits" moved all 24 loads of a
  leaf to a buffer 0 to 1 um from the driver, which adds a stage and
  mends nothing: the rule took every load over the limit, and every load
  of those leaves was over it.

Cause of the hold misses
========================

An openroad session on r19b's ECO database (its SPEF, SDC read between
two reads of the SPEF, FF) lists the 130 hold endpoints: all but a few
are scan inputs (``SI``) of registers of conductance lanes 0 and 1, the
rest SRAM inputs of ``tile_buffer[2].bank[1]``. The worst, -27.9 ps,
``conductance/vertical_high[2][18]`` to
``conductance/lane[0].datapath/shift_table[4]``, is captured through two
new buffers in series, the repeater ``clkbuf_split_1_3`` on lane 0's
branch net and ``clkbuf_split_1_1`` below the leaf ``clkbuf_leaf_32``;
each reads 28.7 and 30.1 ps at FF, and the capture clock arrives at
356.7 ps against the launch's 255.0 ps. The repair saw these registers'
clocks earlier than the routed wires give them, so the hold buffers it
placed fell short. r19b estimated the changed clock nets at 24.5 ohm/um
(run r16's routed local branches) in place of the platform's 51, and
missed by more, as the new nets are mostly leaves (68.9 ohm/um on run
r16).

Commit 351cc62 changes the rule: the moved loads go to a clone of the
leaf's buffer on the same branch net, so no stage is added; branch nets
are left alone; changed clock nets take the platform's estimate again.
Reading run r18's final database for that change showed that its two
failing leaves are not tall columns of registers, as the r18 record
says: their registers lie within 16 um of the driver (y = 47 to 63 um),
and the load 50 um away (y = 2.2 um, the SRAM's origin; its clock pin is
at the SRAM's top corner, about 10 um from the driver) is the SRAM clock
pin that the tree stage hangs on the leaf, 25 fF in the SRAM's view, as
much as 54 register clock pins. Run r20 builds that change.

Not run: sign-off, revision B and the hand-off views of either trial.
