.. ============================================================================
.. spec.rst
.. Design specification of the Adonara-FED diffusion engine
.. ============================================================================

================================
Adonara-FED design specification
================================

1 Design
========

Adonara-FED runs fast explicit diffusion for one camera of a SLAM vision
accelerator. It reads a 1920x1200 plane of 16-bit pixels from the level store
in 64x64 tiles, computes one evolution level per tile pass, and returns each
48x48 core to the level store and to the feature detector. It is one flat
block in ASAP7 at 1.10 GHz (909 ps) with about 150,000 standard cells
(section 5) and fourteen ``fakeram_256x64`` SRAMs. Ports, registers and the
transfer rules are given in the Adonara-FED interface document, which is part
of this specification.

1.1 Throughput
--------------

A 1920x1200 plane holds 40 x 25 = 1,000 cores. A pass is one conductance
phase followed by up to five update substeps. With N update lanes a substep
takes at most 4,096/N + 90 cycles, so at N = 8 the five substeps take at most
3,010 cycles, and the conductance phase with the pass overhead has 1,190. A
pass therefore ends within 4,200 cycles in steady state, and four levels of
a plane at 60 frames per second need 60 x 1,000 x 4 x 4,200 = 1.008 x 10^9
cycles per second. At 1.10 GHz this leaves 9% for NoC latency, level fences
and back-pressure.

The lane count ``UPDATE_LANES`` is a parameter from 6 to 10, 8 by default.
Below 8 lanes a pass exceeds 4,200 cycles (7 lanes give 4,566).

1.2 Halo
--------

The conductance uses a 5x5 binomial smoothing and a 3x3 Scharr operator, so
g is valid 3 pixels in from the tile edge. Each substep needs g and L of the
four neighbours and loses one more pixel, so five substeps leave exactly the
48x48 core valid (3 + 1 + 4 = 8). Values within 8 pixels of the tile edge are
never returned, and this specification leaves them open.

2 Function
==========

2.1 Planes and tiles
--------------------

A plane is 48 x TILES_X pixels wide and 48 x TILES_Y high. Tile (tx, ty)
covers plane columns 48 tx - 8 to 48 tx + 55 and rows 48 ty - 8 to 48 ty + 55.
Its core is tile rows and columns 8 to 55, which is plane columns 48 tx to
48 tx + 47 and rows 48 ty to 48 ty + 47. Within the tile, pixel (r, c) is
tile row r and column c, both 0 to 63.

Where the window leaves the plane, the loader replicates the nearest pixel of
the plane: a tile pixel at plane column x and row y takes the value at
column clamp(x, 0, W - 1) and row clamp(y, 0, H - 1). A tile pixel is
*inside* when its plane coordinates lie in the plane.

2.2 Number formats
------------------

The formats are listed below. All arithmetic is on integers, and every
rounding is stated where it happens.

============ ========= ============================================================
Quantity     Bits      Meaning
============ ========= ============================================================
L            u16       pixel value, 0 to 65535
S            u16       smoothed pixel
Gx, Gy       s21       Scharr sums of S
ax, ay       u15       abs(Gx) >> 5, abs(Gy) >> 5
m            u31       ax^2 + ay^2
inv_k2       u16       INV_K2 of the level
X            u32       (m * inv_k2) >> 16, that is x = |grad|^2 / k^2 as Q16.16
g            u8        conductance, g/256 in real terms
F            s26       edge flux (g_p + g_q) * (L_q - L_p)
sum          s28       sum of the four edge fluxes of a pixel
step         u16       STEP of the level and substep, Q3.13
============ ========= ============================================================

2.3 Conductance
---------------

Once per pass, before the first substep, g is computed for every tile pixel
from the pass's input L:

1. Smoothing: S(r, c) = (sum over i, j in -2..2 of w_i w_j L(r + i, c + j)
   + 128) >> 8, with w = 1, 4, 6, 4, 1.
2. Scharr:

   Gx = 3 (S(r-1, c+1) - S(r-1, c-1)) + 10 (S(r, c+1) - S(r, c-1))
   + 3 (S(r+1, c+1) - S(r+1, c-1))

   Gy = 3 (S(r+1, c-1) - S(r-1, c-1)) + 10 (S(r+1, c) - S(r-1, c))
   + 3 (S(r+1, c+1) - S(r-1, c+1))

3. ax = abs(Gx) >> 5, ay = abs(Gy) >> 5, m = ax^2 + ay^2,
   X = (m * inv_k2) >> 16, Y = X + 65536.
4. Reciprocal: e is the bit index of the leading 1 of Y (16 to 31). The
   31-bit fraction is F = (Y << (31 - e)) mod 2^31, its top five bits are the
   table index i = F >> 26, and the next eight the interpolation weight
   t = (F >> 18) mod 256. The table holds R[k] = floor(1048576 / (32 + k) + 1/2)
   for k = 0 to 32 (R[0] = 32768, R[32] = 16384), and
   rcp = R[i] - (((R[i] - R[i+1]) * t + 128) >> 8).
5. g = min(255, (rcp + 2^(sh-1)) >> sh) with sh = e - 9.

So g is 255 on a flat region and falls towards 0 as the gradient grows past
k. g is stored as 8 bits, eight pixels per word.

2.4 Update substep
------------------

A substep updates every tile pixel p from L and g of p and its four
neighbours. The flux on the edge from p to its neighbour q is

   F(p, q) = (g_p + g_q) * (L_q - L_p),

except that F is 0 on an edge where p or q is not inside the plane, and on an
edge that leaves the tile. Replicated pixels therefore feed the gradients but
never exchange flux with the image. Each edge is computed once and shared:
the east and south fluxes of p are the negated west flux of its east
neighbour and the negated north flux of its south neighbour. Then

   sum = F(p, east) + F(p, west) + F(p, north) + F(p, south),

   delta = (sum * step + 2^21) >> 22 (arithmetic shift),

   L'(p) = clamp(L(p) + delta, 0, 65535).

In real terms delta = step_real * sum over q of ((g_p + g_q)/2)(L_q - L_p),
with g_real = g/256 and step_real = step/8192. All pixels of a substep use L
and g from before that substep.

2.5 Pass and level
------------------

A pass of tile (tx, ty) at level l loads the tile's window from the plane
that level l reads, computes g, runs SUBSTEPS[l] substeps with steps
STEP[l][0] to STEP[l][SUBSTEPS[l] - 1], and returns the core. Level l's cores
form the plane that level l + 1 reads.

3 Memories and schedule
=======================

3.1 Buffers
-----------

The fourteen SRAMs form three tile buffers of four banks each (L0, L1, L2)
and one conductance buffer of two banks (G). A tile buffer holds the 1,024
64-bit words of one tile, four horizontally adjacent pixels to a word, the
leftmost in bits 15:0. The conductance buffer holds 512 words of eight g
values each, the leftmost in bits 7:0. The mapping is given below.

============= ========================= ================ =================
Buffer        Word index                Bank             Address
============= ========================= ================ =================
L0, L1, L2    w = 16 r + floor(c / 4)   w mod 4          floor(w / 4)
G             v = 8 r + floor(c / 8)    v mod 2          floor(v / 2)
============= ========================= ================ =================

Any four consecutive words of a tile buffer, and any two of the conductance
buffer, lie in different banks. Every access pattern of the units below is
of this kind, so no unit ever needs one bank twice in a cycle:

- loader: one AXI beat of 16 pixels, four consecutive words, per cycle;
- writer: one beat of a core row, four consecutive words, per cycle;
- conductance phase: up to four consecutive words of one row per cycle;
- update substep: up to four consecutive words in raster order, read from the
  source buffer, and up to four written to the destination buffer, per cycle,
  with up to two consecutive G words.

The SRAMs have no write mask, so every writer forms whole words.

3.2 Buffer roles
----------------

A pass uses two tile buffers, its input and a free one, and substeps
ping-pong between them: substep 1 reads the input and writes the free buffer,
substep 2 reads that and writes the input, and so on. The result therefore
ends in the free buffer after an odd number of substeps and in the input
after an even number. The third buffer first gives the previous pass's
result to the writer and then takes the next window from the loader.

When a pass ends, its result buffer becomes the new third buffer, the buffer
that held the next window becomes the new input, and the remaining buffer
becomes the new free one. The loader starts a window only when the buffer it
writes holds no result that the writer has still to read, so the loader and
the writer never use one buffer at the same time, and the loader can always
accept read data.

3.3 Sequence
------------

The sequencer runs these steps:

1. Start: the loader fetches the first window into L0.
2. A pass starts when its window is loaded and the previous pass has ended.
   While it runs, the writer drains the previous result from the third buffer
   and the loader then fetches the next window of the same level into it.
3. When a pass ends, the writer drains its result at once, whether or not
   another pass is running.
4. Level boundary: the first window of level l + 1 is fetched only when every
   write burst of level l has its response, which the writer tracks as bursts
   issued against responses received.
5. End: the run ends when the last result has been drained on both outputs
   and every write response has arrived.

A one-tile plane makes every pass a level boundary. No step waits for the
detector or the AXI subordinate except through its own handshake, so the
sequence cannot deadlock while both keep accepting.

3.4 Crossbar
------------

The bank crossbar has one slice per SRAM. Each slice selects, in the cycle of
the request, the address, write enable and data of the unit that owns the
bank's buffer in its current role, and registers the read data one cycle
after the SRAM access. The owner of each buffer is fixed for a pass by the
roles above. Where two units do present a request to one bank in one cycle,
the loader wins over the writer and both over the lanes, and STATUS.CONFLICT
is set.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

``core_clk`` (909 ps) clocks everything but the register port's own side.
``reg_clk`` (10 ns) clocks the register port, and is asynchronous to
``core_clk``. Both are scan clocks of their domains and run at 10 ns in the
test modes.

4.2 Resets
----------

ASAP7 scan flops have no asynchronous reset, so every register resets
synchronously. Each domain's reset passes through ``reset_sync``, two
flip-flops that synchronize both assertion and release in the ``func`` mode,
so that every register of the domain takes the reset on one clock edge. In
the test modes ``reset_sync`` passes the pin straight through, so that scan
controls the reset. Every clock gate is held open while its domain is in
reset, so gated registers see the edges that reset them.

The minimum lengths are given in the interface document: 40 ns and 16 core
cycles for ``core_rst_n``, so that the register port sees the core's
acknowledge fall, and 4 reg_clk cycles for ``reg_rst_n``, which covers the
two synchronizer stages and the port's registered state.

4.3 Modes
---------

The sign-off modes are fixed below.

========= ========= ======= ===============================================
Mode      test_mode scan_en Timed clocks
========= ========= ======= ===============================================
func      0         0       core_clk 909 ps, reg_clk 10 ns
capture   1         0       both at 10 ns
shift     1         1       both at 10 ns
========= ========= ======= ===============================================

4.4 Scan and clock gating
-------------------------

There are sixteen scan chains: 0 to 14 in the core domain and 15 in the
reg_clk domain. No chain mixes clocks, so none needs a lockup latch, and none
ends on a synchronizer's first stage. The SRAM arrays are outside the chains.
The core flops are shared over the fifteen core chains in slices by
location. Every chain starts and ends on a flop of the ungated clock tree,
because a gated branch is balanced only to within about 20 ps and the scan
ports are port paths like any other. Chains 13 and 14 lie wholly behind the
update lanes' gates and take their end flops from neighbouring slices, so the
lengths differ by a few flops. In the netlist of the frozen RTL the chains
have these lengths:

=========== ========= ===============
Chains      Clock     Flops per chain
=========== ========= ===============
0           core_clk  1,271
1           core_clk  1,269
2 to 10     core_clk  1,270
11 and 12   core_clk  1,268
13          core_clk  1,272
14          core_clk  1,273
15          reg_clk   83
=========== ========= ===============

Clock gates are ``ICGx1`` cells behind ``clock_gate`` (``ICGx4`` after the
clock tree stage), one for each update
lane, each conductance lane, the loader's and the writer's datapaths and the
sequencer's tables, with SE driven by ``scan_en``. Registers on port paths
stay on ungated clock leaves.

5 Size
======

The statement of work gives about 50,000 standard cells. That figure was an
estimate. The frozen RTL (commit 73c7ae1) synthesizes to 148,452 cells, and
the records of runs r01 to r05 give the history of the figure from the first
full synthesis. Most of the cells are in the arithmetic that the number
formats of section 2.2 demand at 909 ps: each update lane forms two 9x17 flux
products and a 28x16 step product every cycle, and each conductance lane two
15-bit squares and a 31x16 contrast product. These wide products are needed in
every lane, and UPDATE_LANES = 8 is the least lane count that meets the
4,200-cycle pass (section 1.1), so the size cannot be brought down within this
specification. The planned size is therefore corrected to about 150,000 cells,
and the locked limits plan 300,000 cells, twice the corrected size.

The cells of the synthesized netlist of the frozen RTL are given below by
unit.

=========================== ======= ====== ==========
Unit                          Cells  Flops Area (um2)
=========================== ======= ====== ==========
update_engine, 8 lanes       62,780  8,036      8,238
conductance_engine, 4 lanes  46,908  5,737      6,186
sequencer                    13,609  1,968      1,632
bank_crossbar                11,466    983      1,272
tile_writer                   7,357  1,184        897
tile_loader                   5,922  1,156        785
reg_port and resets             410     85         53
Total                       148,452 19,149     19,064
=========================== ======= ====== ==========

6 Floorplan
===========

6.1 Outline
-----------

The die is a 4:1 rectangle, and the core lies inside it with a margin of
2.16 um on every side, which holds the pins. The margin is a whole number of
rows (8 of 0.270 um), sites (40 of 0.054 um) and M4 tracks (45 of
0.048 um), so that macros flush with the core edge have their pins on track.
Utilization is the standard-cell area of the synthesized netlist plus the
macro area, over the core area, and starts at 52%. The outline is fixed when
the RTL is frozen. The table gives it for the frozen RTL (commit 73c7ae1).

==================== ====================
Quantity             Value
==================== ====================
Cell area            19,064 um2
Macro area           9,831 um2
Core width x height  478.44 x 116.37 um
Core area            55,676 um2
Die width x height   482.76 x 120.69 um
Die area             58,264.3 um2
Utilization          51.90%
==================== ====================

The core area at 52% is (19,064.4 + 9,831.4) / 0.52 = 55,569 um2. With the
margin m = 2.16 um, the die height h solves (4h - 2m)(h - 2m) = 55,569 um2,
which gives h = 120.576 um. The core height h - 2m = 116.256 um is rounded to
431 whole rows (116.37 um), so the die is 120.69 um high and
4 x 120.69 = 482.76 um wide (8,940 sites), and the core is 478.44 um wide
(8,860 sites). The core is 4.11:1, because the margin is the same on every
side.

6.2 SRAM row
------------

The fourteen macros form one row along the south core edge, flush with it, as
seven facing pairs. The west macro of a pair is mirrored (MY) and the east one
is not (R0), so both put their M4 pins into the channel between them. A pair
holds two banks of one buffer. The order from west to east is L0, L1, L2, G,
L0, L1, L2, with banks 0 and 1 of each tile buffer west of the conductance
pair and banks 2 and 3 east of it, so every buffer has banks near and far from
the lane array.

The channel between the macros of a pair is 9.072 um wide, which carries the
278 pins of the pair out on M3, M5 and M7 tracks, and holds no standard
cells. Back-to-back macros stand 1.08 um apart. The row is 304 um long and is
centred in the core, which leaves 87 um at the east end of the south edge
free for the detector pins. Soft blockages 3 um deep at each channel mouth keep unrelated
logic away from the bank slices and SRAM hold buffers that belong there.

6.3 Pins
--------

Pins are placed by interface. AXI read pins take the north edge's west half,
AXI write pins its east half, detector pins the south edge east of the SRAM
row, and the register port, clocks, resets, test and scan pins the west edge.
Horizontal pins are on M4 and vertical ones on M5.

7 Power grid
============

The grid has M1 and M2 rails on every row, M5 vertical and M6 horizontal
straps at a 5.4 um pitch, M7 straps only as the stack to the M8 and M9 mesh,
and M8 and M9 straps of 1.6 um at a 10.8 um pitch, which carry power alone.
Over each SRAM the straps are three times as dense (M5 at 1.8 um, M6 at
2.7 um and M7 at 5.4 um), because each SRAM draws 3 mW through the M4 pins
under them. The SRAM grid keeps a 2 um halo at the sides of each SRAM and
none above it, so that the core's M5 straps reach the VDD rail of the first
row above the SRAM row. Signal routing uses M1 to M7.

The chip feeds the block from 16 um bumps on M9 in rows 40 um apart, at
y = 20, 60 and 100 um, so that the first row lies over the SRAM row (y = 2.16
to 44.16 um). Each row carries both rails, alternating every 20 um along x,
and each row starts with the rail that the row below starts without. Each
rail's bumps form a checkerboard with a bump every 40 um along each row,
and no point of the die is more than about 21 um from a row (35 VDD and 34
VSS bumps on the die of section 6.1). Each bump
enters the static drop analysis as the points of the M9 straps under its
pad. The limit is 2% of the supply on each rail at the SS corner, with each
SRAM taken at 3 mW, and the grid is sized for a worst drop under 1.6%.

The worst drop sits at the SRAMs, where the power density is about twice
that of the logic. The table below gives the worst drop of each rail for the
bump plans and grids that were analysed on the routed layout of run r08.

================================================ ========= =========
Bump plan and grid                               VDD (%)   VSS (%)
================================================ ========= =========
Rails on separate rows, 50 um lattice             1.86      3.78
Both rails in each row, 50 um pitch               1.97      1.57
Both rails in each row, 40 um pitch               1.71      1.57
40 um pitch and dense straps over the SRAMs       1.29      1.33
================================================ ========= =========

The last row is the plan above, so each rail is expected at about 1.3%.
Run r10 read 1.35% on VSS, but 4.07% on VDD in the first row above the SRAM
row, because the SRAM grid's vertical halo then cut the core straps short of
that row's VDD rail. The grid above has no vertical halo, and run r11 read
1.28% on VDD and 1.34% on VSS in sign-off.

8 Clocking
==========

8.1 Structure
-------------

``core_clk`` enters on the west edge. A trunk of ``BUFx24`` repeaters takes
it to the middle of the strip, where an H-tree of the project's own halves
the core along x three times, down to a tap in each of eight columns about
60 um wide. Below each tap, and below each clock gate, the kit's tree
builder builds a local tree of clusters. The SRAM clock pins are taken off
the tree builder's macro tree and hung on nearby ungated leaves after the
trees are built. ``reg_clk`` has a small tree of its own at the west end.

Every clock net that drives no register is routed on M6 and M7
(``set_routing_layers -clock M6-M7``). The nets of the trunk, the H-tree
and the gates' drivers also take a non-default rule of triple width (96 nm)
and double spacing (64 nm). The kit forbids widths at even multiples of the
32 nm minimum on M6 and M7. The local trees' nets keep the default rule, because
with the rule on all 199 of them global routing ran out of M6 and M7
(probe ct1). Leaf nets take the signal layers.

Each clock gate is an ``ICGx4`` in SLVT, placed at the centre of the
registers it clocks, and is driven by a ``BUFx12f`` of its own that stands
beside the level-2 node of its column and takes that node's input. A gated
register therefore passes as many cells as an ungated one: the gate's
driver and the gate against the level-2 node and the tap. The tree below a
gate spans all of its registers, which can spread wider than a tap's
column, so a gate whose registers still arrive more than 30 ps after the
ungated ones moves its driver one level up, beside the level-1 node. Every
tap or gate whose registers then arrive more than 10 ps before the latest
branch is delayed by ``BUFx4`` cells ahead of it. The enables of the gates
take the synchronized core reset from a copy of the reset output gate of
their own, and the core reset synchronizer is placed in the middle of the
logic band.

8.2 Derivation
--------------

The trunk repeater spacing follows from the slew at the far end of a
segment at TT. A segment of length L on wide M6 has about
r = 6.5 ohm/um and c = 0.20 fF/um, and ends at the input of the next
``BUFx24`` (2.45 fF). The ``BUFx24`` view at TT gives an output slew of
about 7 ps + 0.47 ps/fF times its load, and the wire adds about
2.2 r L (c L / 2 + 2.45 fF). The two combine as a root sum of squares:

================ ============ ============ ============
Segment (um)     Driver (ps)  Wire (ps)    Slew (ps)
================ ============ ============ ============
120              19.4         24.8         31.5
160              23.2         42.2         48.2
180              25.1         52.6         58.3
================ ============ ============ ============

A segment may therefore be a little over 180 um long before its slew reaches
60 ps at TT. The trunk runs 240 um from the west pin to the middle, so it
takes two segments of 120 um (a repeater at the pin and one at 120 um),
and the H-tree's branches are 120, 60 and 30 um long. At SS a ``BUFx24``
stage with a 120 um segment takes about 38 ps.

The path from the pin to a register is then the two trunk repeaters, the
H-tree's root, its nodes at levels 1 and 2, the tap (or the gate's driver
and the gate), and the local tree's root, one or two buffers and the leaf
buffer: 9 to 11 cells. The upper six take about 230 ps at SS and the local
tree about 150 ps, so the expected mean insertion at SS is about 380 ps,
against 568 ps on the 19 to 22 cells of the earlier tree (run r15).

The local trees take clusters of up to 24 registers within 40 um on
``BUFx4`` to ``BUFx12``. A leaf net then carries about 14 fF of clock pins
and up to 70 um of wire, about 27 fF in all, on which a ``BUFx12`` gives
about 30 ps at TT. The earlier tree's clusters of 16 gave about 1,440
buffers, these about 1,000 (probe ct1). Clusters of 30 on leaf buffers up
to ``BUFx16f`` loaded their branch nets past 60 ps at TT on run r10, when
those nets were estimated, and routed, at single width.

The tree builder and the clock tree stage estimate every clock wire at
r = 6.5 ohm/um and c = 0.20 fF/um, the wide M6 and M7 on which the
trunk and branches are routed. A leaf net's resistance is higher, but its
slew is set more by the driver and the load than by its short wire.
Extraction of run r15's routed tree gave 28.4 ohm/um and 0.154 fF/um on
its branch nets, which the router had laid at single width on M4 and M5,
and 64.6 ohm/um and 0.164 fF/um on its leaf nets (M2 and M3), vias
included, and that tree's mean insertion at SS came out 20 ps after the
clock tree stage's estimate at M5's resistance (probe ct1). The first
routed tree of this structure (run r16) gave, vias included, 16.4 ohm/um
on the double-width nets, 24.5 ohm/um on the local branches at single
width on M6 and M7, and 68.9 ohm/um on the leaf nets, at 0.13 to 0.16
fF/um. Read on the clock tree stage's database, an estimate of about 12
ohm/um reproduces the routed tree's mean insertion at SS and one of about
20 ohm/um its worst clock slew, against 6.5 ohm/um in the stage, which
read the worst slew 50 ps low. The estimate is not yet changed in the
flow.

The post-route ECO of revision A reads the routed tree on its own
extraction. A clock buffer whose loads exceed 60 ps at SS takes the next
size, up to ``BUFx24``. Then part of a leaf's loads move to a clone of
its buffer, driven from the same branch net, so that they keep their depth
in the tree. Every leaf that clocks an SRAM gives the SRAM's clock pin
(25 fF, as much as 54 register clock pins of 0.46 fF) the clone, beside the
pin. Any other leaf whose loads still exceed 54 ps at SS (10% of margin for
the ECO's reroute) is bound by its wire: it is cut in two across the longer
side of its registers' box, and the clone stands at the far half's centre. The
trunk, the H-tree, the gates' drivers and the branch nets are left as
built. Revision B changes none of the tree.

8.3 Targets
-----------

The targets of the tree are given below. Slew is read at every pin of the
clock network (buffers, gates, register and SRAM clock pins) by the
project's clock report. Those marked as the project's own are set by the
project for this tree, beyond the specification's limits.

================================ ====================================== ==============
Quantity                         Target                                 Source
================================ ====================================== ==============
Clock pin slew at TT             at most 60 ps                          statement of work
Clock pin slew at SS and FF      at most 85 ps, so that revision B's    project
                                 100 ps holds on its frozen tree
Port register arrival            within 30 ps of the mean, every corner statement of work
Mean insertion delay at SS       at most 450 ps                         project
Skew at SS                       at most 60 ps                          project
Clock network power              below run r15's, measured the same way project
================================ ====================================== ==============

9 Timing budgets
================

The paths that set the clock are listed below, at the SS corner with 5% OCV
and 30 ps setup uncertainty.

=============================== ===================================================
Path                            Budget
=============================== ===================================================
Bank request to SRAM pins       909 - 30 - 50 setup = 829 ps, mux and wire in one channel
SRAM read to capture            218 ps + 10% derate, in the channel
Capture to the lanes            one cycle for up to about 180 um
AXI ports                       909 - 410 - 30 = 469 ps, registers next to the pins
Detector ports                  909 - 320 - 30 = 559 ps
Register port                   5 ns of 10 ns
=============================== ===================================================

Each multiplier takes at most two stages. At placement, with scan flops,
clock gates, 5% OCV and the uncertainty in, the worst setup slack on
``core_clk`` must be within 45 ps (5%) of the period before routing starts.

In the ``capture`` and ``shift`` modes both clocks run at 10 ns, and every
port, the scan ports included, has an input and output budget of 1,000 ps
(10% of the period) against its clock. In the ``func`` mode the scan and
test ports have a budget of 10% of their clock's period.

9.1 Timing exceptions
---------------------

The block's SDC sets two case analyses and up to six path exceptions in the
sign-off modes of section 4.3. The crossings between ``core_clk`` and
``reg_clk`` are bounded in every mode, and the reset pins are bounded in
``func`` only. When the flow reads the SDC without a sign-off mode, it sets a
multicycle path on ``scan_en`` and holds ``test_mode`` at 0 instead of the
two mode settings.

An exception covers an endpoint when at least one path of its side (setup or
hold) matches the exception's ``-from`` and ``-to``, with the delay limits in
place and no false or multicycle path. A case analysis covers the endpoints
that its port reaches when the port is left free. The endpoint classes are
given below.

=========== ===============================================================
Class       Endpoint
=========== ===============================================================
D           D pin of a scan flop, other than a synchronizer's first stage
sync        D pin of the first stage of ``sync_2ff`` or ``reset_sync``
SE          SE pin of a scan flop
gate ENA    ENA pin of a clock gate
gate SE     SE pin of a clock gate
blocked     gate input at which ``test_mode`` = 0 stops a reset pin's path
=========== ===============================================================

Scan inputs (SI), SRAM pins and output ports are timed in every mode and are
covered by no exception. The counts of each exception are given below by
class. The column flow is the flow's own reading of the SDC, and a dash
marks a mode in which the SDC does not set the exception.

==== ========================================== ======== ====== ======= ====== ======
Line Exception                                  Class    func   capture shift  flow
==== ========================================== ======== ====== ======= ====== ======
47   case analysis, ``test_mode``               D        2,445  2,445   2,445  --
47   case analysis, ``test_mode``               gate ENA 15     15      15     --
50   case analysis, ``scan_en``                 SE       19,134 19,134  19,134 --
50   case analysis, ``scan_en``                 gate SE  15     15      0      --
153  max delay, ``core_clk`` to ``reg_clk``     D        32     32      32     32
153  max delay, ``core_clk`` to ``reg_clk``     sync     2      2       2      2
153  max delay, ``core_clk`` to ``reg_clk``     SE       0      0       0      83
154  max delay, ``reg_clk`` to ``core_clk``     D        1,782  1,782   1,782  1,782
154  max delay, ``reg_clk`` to ``core_clk``     sync     1      1       1      1
154  max delay, ``reg_clk`` to ``core_clk``     gate ENA 1      1       1      1
157  false hold, ``core_clk`` to ``reg_clk``    D        32     32      32     32
157  false hold, ``core_clk`` to ``reg_clk``    sync     2      2       2      2
157  false hold, ``core_clk`` to ``reg_clk``    SE       0      0       0      83
158  false hold, ``reg_clk`` to ``core_clk``    D        1,782  1,782   1,782  1,782
158  false hold, ``reg_clk`` to ``core_clk``    sync     1      1       1      1
158  false hold, ``reg_clk`` to ``core_clk``    gate ENA 1      1       1      1
164  multicycle 11 setup, ``scan_en``           SE       --     --      --     19,051
164  multicycle 11 setup, ``scan_en``           gate SE  --     --      --     15
165  multicycle 10 hold, ``scan_en``            SE       --     --      --     19,051
165  multicycle 10 hold, ``scan_en``            gate SE  --     --      --     15
170  case analysis, ``test_mode`` at 0          D        --     --      --     2,445
170  case analysis, ``test_mode`` at 0          gate ENA --     --      --     15
176  max delay, reset pins                      sync     2      --      --     2
176  max delay, reset pins                      blocked  3      --      --     3
179  false hold, reset pins                     sync     2      --      --     2
==== ========================================== ======== ====== ======= ====== ======

The totals of each mode are given below. The sum counts an endpoint once for
each path exception that covers it.

=========================================== ====== ======= ====== ======
Endpoints                                   func   capture shift  flow
=========================================== ====== ======= ====== ======
Timed (setup)                               39,853 39,850  39,850 59,002
Under any path exception                    1,823  1,818   1,818  20,972
Sum over the path exceptions                3,643  3,636   3,636  41,941
Left untimed by the ``scan_en`` case        19,149 19,149  19,134 --
=========================================== ====== ======= ====== ======

The counts are from the placed database of run r15, a clean build of
commit f36cd67, with ideal clocks at SS (``make exceptions-report``). The three sign-off modes time 119,553 endpoints in
all. The path exceptions give 10,915 endpoint counts over these modes, and
the sign-off record gives 10,918 because it counts setup and hold paths for
every exception, which puts the three blocked reset inputs under the reset
false hold as well. In ``shift`` each clock gate passes the clock with SE at
1, as it does in silicon, so the gated registers are timed as in
``capture``.

The exceptions are correct for the following reasons.

- Crossing bounds (lines 153 and 154). Every ``core_clk`` to ``reg_clk``
  path ends at the first stage of the acknowledge or interrupt synchronizer
  or at ``reg_rdata``, which is loaded only after the synchronized
  acknowledge. Every ``reg_clk`` to ``core_clk`` path ends at the request
  synchronizer, or at a sequencer register or the configuration gate's
  enable that takes the request fields only after the synchronized request,
  and the fields are held from the request edge until the acknowledge falls.
  The clocks are asynchronous, so no clock relation applies, and the delay
  is bounded to one core period (909 ps in ``func``, 10 ns in the test
  modes) so that every bit of a field arrives within the synchronizer's two
  cycles. At 909 ps the bound decides the worst setup path at all 34
  ``reg_clk`` endpoints and at 119 of the 1,784 ``core_clk`` endpoints.
- False hold on the crossings (lines 157 and 158). In ``func`` the clocks
  are asynchronous, so they have no hold relation, and the handshake keeps
  each field stable for at least two destination cycles before it is used.
  In ``capture`` each capture cycle pulses ``core_clk`` or ``reg_clk``, never
  both (a rule of the test program given in the integration notes, section
  6), so no capture launches on one clock and captures on the other. In
  ``shift`` every scan flop takes its scan input and no chain mixes clocks,
  so no crossing path is captured.
- Multicycle on ``scan_en`` (lines 164 and 165). The flow leaves
  ``scan_en`` free. It is static in ``func`` and changes only between
  ``shift`` and ``capture`` at the 10 ns test period, so eleven core cycles
  (9,999 ps) are given for setup and the hold check stays at the launch
  edge. The 83 scan flops of chain 15 are on ``reg_clk`` and are bounded by
  the crossing bound instead.
- ``test_mode`` at 0 in the flow (line 170). ``test_mode`` only selects the
  reset pins past their synchronizers. Left free, it would time both reset
  pins into the 2,445 registers with a reset and the 15 gate enables at the
  core period, a path that exists only in the test modes at 10 ns.
- Reset bound (line 176). Both resets are asynchronous at the pins in
  ``func`` and enter the first stage of their domain's ``reset_sync``, so
  their delay is bounded to one core period. The bound has no ``-to``, so
  its paths also end at the three gate inputs where ``test_mode`` = 0 holds
  the pin's direct path off (the two reset multiplexers and the core gate
  reset term).
- False hold on the resets (line 179). An asynchronous reset pin has no hold
  relation to either clock, and the synchronizer takes two cycles to pass
  it on.
- Mode settings (lines 47 and 50). ``test_mode`` and ``scan_en`` are static
  within a mode and take the values of section 4.3. ``test_mode`` removes
  the paths of its own port into the reset and gate-enable logic and leaves
  no endpoint untimed. ``scan_en`` leaves every scan-enable pin untimed,
  because it is constant. In ``shift`` the gates' SE pins are not counted,
  because they are taken as unknown so that the gates pass the clock.

10 Revision B
=============

Revision B is the next stepping of the block. It is made by a timing ECO on
the routed database of revision A, which keeps its RTL, outline, pins, SRAMs,
power grid, clock tree and scan chains. Cells may be added or resized, and
at most 2% of revision A's instances may move. The limits that change are
given below.

=============================== ============ ============
Quantity                        Revision A   Revision B
=============================== ============ ============
Hold uncertainty, SS and FF     5 ps         10 ps
Max transition, every net       150 ps       100 ps
Clock pin slew at SS and FF     150 ps       100 ps
Instances moved                 not limited  at most 3,322
=============================== ============ ============

Setup at SS, the SLVT share of at most 25% of the cells and the hold-buffer
share of under 10% of the cell area still apply, and the hold buffers of
both revisions count towards that share.

The move limit is 2% of the 166,131 instances of revision A's final netlist
on run r08 (163,593 logic cells, 2,524 tie cells and 14 SRAMs), rounded
down. Taps, fill and decap cells are not in the netlist and are not counted.
A resized cell that legalization puts on a new site counts as moved.
