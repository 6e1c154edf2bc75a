.. ============================================================================
.. fp1_unit_regions.rst
.. Probe fp1: placement regions for the conductance engine
.. ============================================================================

==============================================================
fp1 Placement regions for the conductance engine
==============================================================

Run r15's placement spreads the conductance engine's pipeline across the
strip (``r15_baseline.rst``), which gave run rr1 its thirteen-repeater
chain and run r16 its worst clock slew, below the gates of conductance
lanes 0 and 1. This probe looks for the cause and tries placement regions
at the placement stage, on r15's scan database with the placement stage
of commit cce89ee and its variants, at 4 threads.

Cause
=====

The global placer works on wire length and density alone. At 0.60 density
the cells need about 86% of the free area, so the two ends of the strip
beside the SRAM row, free of macros, take large blocks that are loosely
tied to the rest: in r15, 3,094 um2 of the conductance engine west of x =
89 um and 4,542 um2 of the update engine east of x = 394 um.

Each conductance lane (931 registers and about 8,200 other cells, 1,250
um2) takes its inputs from the smoothed-history muxes and from the 16-bit
contrast factor ``conductance/inv_k``, which every lane takes, and gives
only 16 bits out, to the conductance word writes. ``inv_k`` sits beside the
control unit's contrast table (272 registers at x = 55 um), and it is the
only pull on the lanes besides the histories, so the lanes and the
smoothed histories went to the west end. The front end (capture and
``row_pixel``) takes the tile buffers' shared read-return mux, whose
select loads lay at a median x of 321 um, near the update engine, so the
front end went to x = 345 to 372 um. The vertical smoothing stage between
them carried the crossing: ``horizontal_history[0]`` spans 192 to 398 um
and ``vertical_high[0]`` 195 to 381 um. The same holds, less, for update
lanes 5 to 7 (113 to 171 um each) and the writer, which lay in two parts.

Variants
========

Each region is an inclusive region with a group of its cells. Cells with
no name of their own are given to a lane when only that lane's registers
take them.

=================================== ============ ============= ===============
Variant                             Setup (ps)   Conductance   Update lanes
                                                 lanes (um)    (um)
=================================== ============ ============= ===============
r15                                 +27.6        135 to 274    54 to 171
v1 region in an L (band and west    failed       --            --
end)
v2 one band, x 56 to 248, at 55%    +15.6        148 to 185    46 to 105
v3 a region per lane and per        failed       --            --
channel mouth
v4 v3 with the blockages lifted     +16.2        39 to 40      113 to 164
during global placement
v5 v4, and a second setup repair    +20.0        36 to 38      110 to 162
after legalization
v6 v5, and a region for the update  +20.0        36 to 38      81 to 180
engine's read side
=================================== ============ ============= ===============

Setup is the worst slack at SS from the stage's report, and the lanes'
figures give the narrowest and widest lane, as the width of the x range
of its gated registers. The region's
placer takes the bounding box of the region and ignores macros that are
not its members, so v1 put 1,155 cells on the SRAMs and detailed placement
stopped (DPL-0036). It also counts every blockage of the core against
each region, so v3's small regions had a negative free area and the
global placer diverged (GPL-0305). V4 to v6 place the engine in the band
above the SRAM row and lift the blockages while the global placer runs. In v4 to v6 the
regions guide global placement only: the groups are removed before
repair, because repair buffers join no group.

In v6 the conductance engine lies west of the conductance pair in data
flow order (lanes 0 and 1, the front end, lanes 2 and 3), each lane's
registers within 38 um, and the update engine's read side east of it.
The cost is elsewhere: the loader's gated registers now spread from 24 to
318 um (r15: 173 to 227 um), update lane 6 from 297 to 476 um, and the
global router's wire is 1,461,808 um against r16's 1,301,514 um (12%
more). The worst paths after placement are the control unit's
configuration registers to ``writer/base_column`` (+20.0 ps) and the core
reset to ``control/step_table`` (+20.2 ps).

Variant v6 through global routing
=================================

V6 was taken through the clock tree and global routing stages of commit
cce89ee at 4 threads (1,691 s and 4,777 s) and read by the project's clock
report on the global router's estimate, against run r16, which is the
same flow on r15's placement:

=================================== ================ ================
Figure at global routing            r16              v6
=================================== ================ ================
Setup, hold                         +13.88, -1.18    +13.81, +0.77
Overflow, wire length               0, 1,301,514 um  0, 1,461,808 um
Design area                         32,150 um2       32,650 um2
Mean insertion, skew at SS          386.9, 54.8 ps   403.2, 52.2 ps
Worst clock slew at TT              119.6 ps, 80     89.2 ps, 20
                                    pins over 60     pins over 60
Worst clock slew at SS              122.6 ps, 6      93.3 ps, 5
                                    pins over 85     pins over 85
=================================== ================ ================

The lanes' branch nets no longer set the worst slew. The loader's branch
net does (``clkbuf_leaf_4_loader/gated_clk/A``), since the loader's
registers now spread over the strip.

Outcome
=======

Regions for one engine move the spread to the units around it, as the
first attempt in r15 did. V6 halves the clock slew excess at global
routing and holds setup, but at 12% more wire and with the loader spread,
so it was not adopted. The units' floorplan needs every large unit in a
region of its own, the loader and the writer included, sized from its
cell area. Detailed routing and sign-off were not run on any variant.
