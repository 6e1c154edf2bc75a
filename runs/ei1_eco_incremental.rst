.. ============================================================================
.. ei1_eco_incremental.rst
.. Probe ei1: an ECO route of the changed nets alone
.. ============================================================================

==============================================================
ei1 An ECO route of the changed nets alone
==============================================================

The ECO's route step destroys every signal wire and routes the whole block
again from the guides, which takes about as long as the route stage itself
(about 100 minutes at 12 threads on the build machine, run r15). A route of
the nets that the repair changed would cut that, and would let revision B
keep revision A's clock wires. Three earlier attempts failed: run r14
(guides of the unchanged nets cleared, the router stopped in its third
iteration with DRT-1231 on an unchanged scan-enable pin) and run rb5 (one
net alone, DRT-1231 in the 0th iteration; every guide kept, the router
took the whole block again). This probe tries the same form as r14 on a
whole ECO's repair, with the build machine's OpenROAD (26Q2).

Setup
=====

The ECO's repair step of commit cce89ee ran on run r15's routed database
(4 threads, 14 minutes), with one addition: it wrote the names of the
nets whose pins it changed. The repair added 5,060 cells, resized 766 and
changed the pins of 10,213 nets. The route step then read the checkpoint,
placed the fillers, destroyed the wires of those 10,213 nets and kept
their guides, and cleared the guides of the other 163,064 signal nets,
keeping their wires. ``detailed_route`` ran with the stage's options on 8
threads.

Result
======

The router took only the changed nets: track assignment handled 49,412
vertical and 35,297 horizontal wires, against 698,437 and 486,571 when the
whole block is routed. Pin access still covered every instance (15 min 5 s
at 8 threads). The 0th iteration then walked the whole block, and its
count of violations jumped from 0 at 20% of the workers to 1,853,996 at
30% and 2,973,482 at 60%, at 29.6 GB. The probe was stopped at 70% (25 min
49 s into the iteration).

=========================== ================ =============================
Form of the route           Run              Outcome
=========================== ================ =============================
every wire kept, every      rb4              over three million violations
guide kept                                   in the first iteration
unchanged nets' guides      r14              DRT-1231 in the third
cleared, 73 buffers                          iteration
one net alone               rb5              DRT-1231 in the 0th iteration
every guide kept            rb5              whole block routed again
unchanged nets' guides      ei1              2,973,482 violations at 60%
cleared, 5,060 cells                         of the 0th iteration
=========================== ================ =============================

A router started on a written database does not keep the wires of the
nets that it is not asked to route in a form that it can check against,
and the cause was not found further. The ECO keeps its full reroute, and
revision B does not keep revision A's clock wires. A route of the changed
nets alone would need the route and the repair in the session that routed
the block, which the flow's stages do not allow, and which was not tried.

The changes to ``flow/eco.tcl`` and ``flow/eco_route.sh`` that this probe
used (an incremental mode, a retry that routes the net of a pin named by
DRT-1231 with its wires destroyed, and a fall-back to the full route) were
not committed.
