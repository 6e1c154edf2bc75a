.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

===============================
Adonara-FED integration notes
===============================

``adonara_fed`` is one flat ASAP7 block: the nonlinear-diffusion engine of
the SLAM vision accelerator, with fourteen ``fakeram_256x64`` SRAMs, a core
clock of 909 ps and a register port on its own 10 ns clock. These notes give
what the chip needs to place, power, clock, constrain and test it. Ports and
registers are defined in the Adonara-FED interface document, and function,
clocking and the floorplan in the Adonara-FED design specification.

The views of revision A are those of run r21, which reads SIGNOFF PASS with
the RTL of commit 2bac48f, the constraints of commit f8b6549 and the flow
of commit 2c55554, and every figure below is of that layout unless it names
another; run r22, a clean build of the same files, gave the same layout
figures and measured those that r21's record does not keep. Revision B, the
timing ECO, has been built on run r18's revision A of the same RTL and is
not signed off (section 9).

1 Outline and pins
==================

The block is a 4:1 rectangle. Its LEF abstract gives the die as the macro's
size, with every signal pin on the die edge and obstructions over the whole
routed area on M1 to M9.

===================== ==========================================
Quantity              Value
===================== ==========================================
Die (LEF SIZE)        482.76 x 120.69 um, 58,264.3 um2
Core                  478.44 x 116.37 um at 2.16 um from each edge
Signal routing        M1 to M7
Power                 M8 and M9 straps only above M7
===================== ==========================================

Pins are grouped by interface, horizontal pins on M4 and vertical pins on
M5:

=============== =========================================================
Edge            Pins
=============== =========================================================
North, west     AXI4 read manager (``axi_rd_*``)
North, east     AXI4 write manager (``axi_wr_*``)
South, east     detector stream (``det_*``), east of the SRAM row
West            ``reg_*``, ``core_clk``, ``reg_clk``, both resets,
                ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=============== =========================================================

The SRAM row lies along the south edge, from 89 to 394 um along x, so the
south edge carries no pins west of 394 um.

2 Power
=======

VDD and VSS enter the block only from above, on its M9 straps (1.6 um wide,
10.8 um pitch, vertical), which sit on M8 straps of the same size and pitch
(horizontal). The chip's bumps must land on these M9 straps. The static
drop of the block was analysed at the SS corner with 16 um bumps in three
rows at y = 20, 60 and 100 um, each row carrying both rails alternately
every 20 um along x (35 VDD and 34 VSS bumps), each bump feeding the M9
straps under its pad, and with each SRAM taken at 3 mW. A chip lattice that
is coarser than this, or that feeds the straps from fewer points, must be
analysed again at the chip level, because the worst drop sits at the SRAM
row. Run r22 read 1.28% on VDD and 1.34% on VSS, each at an SRAM, against
the limit of 2%. The SRAM's share of the current (3 mW each) is an
estimate.

3 Clocks
========

Both clocks enter on the west edge. ``core_clk`` drives a trunk to the
middle of the block, an H-tree to eight column taps and local trees below
each tap and each clock gate (specification, section 8), and every SRAM
clock pin has a clock buffer of its own. ``reg_clk`` has a tree of its own.
Each tree is balanced to the mean arrival of its registers. The chip must
budget the insertion delay below between its clock source and the block's
registers (run r22, extracted parasitics, mode ``func``,
``flow/report_clock.tcl``).

============ ======== ======== ======== ==================== ============
Clock        SS (ps)  TT (ps)  FF (ps)  Period in ``func``   Skew at SS
============ ======== ======== ======== ==================== ============
core_clk     408.9    322.3    272.3    909 ps               75.9 ps
reg_clk      66.6     48.8     38.9     10 ns                2.5 ps
============ ======== ======== ======== ==================== ============

The insertion delay is the mean arrival at the clock's register clock pins.
Registers on port paths, the ends of the scan chains among them, are on
ungated leaves. All 872 port registers arrive within 30 ps of the mean at
every corner (worst 22.0 ps at SS, 16.7 ps at TT and 14.2 ps at FF), as
the port budgets of section 5 assume.

Every register clock pin is within the sign-off bar of 60 ps of slew at TT
(worst 45.4 ps). Inside the tree, 54 of 21,128 clock network pins read over
60 ps at TT, the worst 131.8 ps, on the inputs of the leaf buffers below
conductance lane 1's clock gate, whose leaves spread over the conductance
engine; they are within the block's max transition of 150 ps, and setup and
hold inside the block, timed with those slews, are met at every corner.

``core_clk`` and ``reg_clk`` are asynchronous. Every crossing between them
passes a two-flop synchronizer or is held by a synchronized handshake, so
the chip needs no relation between them. In the test modes both clocks run
at 10 ns.

4 Resets
========

Both resets are active low and are synchronized inside the block, so they
may be driven asynchronously. Each must be held low for its minimum length
while both clocks run:

============== ==============================
Reset          Minimum length
============== ==============================
core_rst_n     40 ns and 16 core_clk cycles
reg_rst_n      4 reg_clk cycles
============== ==============================

The NoC stop's AXI port and the detector's input must share ``core_rst_n``
with the block, so that both ends of every link are cleared together. In the
test modes the reset pins bypass their synchronizers and are driven by the
tester as synchronous inputs.

5 Port budgets
==============

Each budget is the share of the clock period that the block leaves to the
logic outside it, against the mean clock arrival at the block's own
registers. The block was timed with each input driven by a ``BUFx4`` and each
output loaded with 5 fF.

=================================== ========= ================================
Ports                               Budget    Assumption outside the block
=================================== ========= ================================
``axi_rd_*``, ``axi_wr_*``          410 ps    the NoC stop registers its AXI
                                              signals next to the block
``det_*``                           320 ps    the detector registers its
                                              stream signals at its input
``reg_*``                           5 ns      the register host's flops on
                                              ``reg_clk``
``test_mode``, ``scan_en``,         10% of    the tester, static in
``scan_in``, ``scan_out``           period    ``func``
=================================== ========= ================================

Registers on port paths sit on ungated clock leaves and are meant to arrive
within 30 ps of their clock's mean arrival at every corner, so that the
budgets hold at the pins to within that skew (section 3 gives the figures
of runs r21 and r22).

6 Test
======

The modes are fixed by two pins:

========= =========== ========= ==================================
Mode      test_mode   scan_en   Clocks
========= =========== ========= ==================================
func      0           0         core_clk 909 ps, reg_clk 10 ns
capture   1           0         both at 10 ns
shift     1           1         both at 10 ns
========= =========== ========= ==================================

A capture cycle must pulse ``core_clk`` or ``reg_clk``, never both. The
paths between the two clocks are not timed for hold in ``capture``, and
``core_clk`` reaches its registers about 233 ps after ``reg_clk`` at FF
(section 3), so a pattern that pulses both clocks in one capture cycle can
fail on a good die. Shift pulses both clocks, and no chain mixes them.

There are sixteen scan chains, chain n from ``scan_in[n]`` to
``scan_out[n]``. No chain mixes clocks, and the SRAM arrays are outside
them. The ASAP7 scan flop has only an inverted output, so each chain
inverts according to its length. Every chain starts and ends on a flop of
the ungated clock tree.

========= ========= =====================
Chains    Clock     Flops per chain
========= ========= =====================
0         core_clk  1,271
1         core_clk  1,269
2 to 10   core_clk  1,270
11, 12    core_clk  1,268
13        core_clk  1,272
14        core_clk  1,273
15        reg_clk   83
========= ========= =====================

7 Views
=======

``make handoff`` builds one folder of views for each revision from its
routed database, and reads each view back in the tool that uses it:

================= ===========================================================
View              How it is made and checked
================= ===========================================================
GDS               the flow's stream of the routed layout; read in KLayout,
                  one top cell whose box is the die
LEF abstract      ``write_abstract_lef``; read by OpenROAD, SIZE equal to
                  the die, every signal pin on an edge
Liberty late,     ``write_timing_model``, one session for each corner with
SS, TT, FF        that corner's libraries alone, from constraints without
                  driving cells or output loads; each arc compared with flat
                  timing of the same database, within 10 ps
Liberty early,    ``flow/handoff_early.tcl`` from the earliest arrivals of the
SS, TT, FF        same database under the same constraints; read as the min
                  library beside the late view, its hold checks and earliest
                  clock-to-output delays compared with flat timing in the
                  same way
Verilog netlist   the final netlist; linked in OpenSTA
SPEF              OpenRCX with the kit's one set of rules, so one file serves
                  every corner; read once for each corner
SDC, by mode      the block's constraints with the mode fixed, written by
                  OpenSTA; read back against the netlist
================= ===========================================================

Each corner has a late view (``adonara_fed_SS.lib``) and an early view
(``adonara_fed_SS_early.lib``) with the same cell, pins and arcs. The early
view holds the earliest clock-to-output delays, and its setup and hold
checks are those of the late view, whose hold checks are already taken from
the earliest data path. OpenSTA takes the value of an arc from the library
of the side it times, so the chip must read the late view as usual and the
early view as the min library (``read_liberty -min``, or ``-liberty_min``
beside ``-liberty_max`` in ``define_scene``). Hold is then timed on the
early arcs and setup on the late ones. One file cannot carry both values,
because OpenSTA reads a single value for each delay arc of a library and
Liberty pairs min and max values only on clock-tree paths.
``write_timing_model`` writes the latest clock-to-output delay alone, so
the early view is written by the project's own script. Note that a plain
``read_liberty`` of both files times setup and hold alike on the file read
last. A chip that reads the late view alone times output hold on the latest
delay and is optimistic by up to 43.7 ps at SS (run r22).

The Liberty models carry no derates: the chip applies its own 5% OCV, and
10% on the SRAMs. A reset pin's arc in the model is an ordinary setup arc,
and the chip must restate the reset's bound.

8 Estimates and unchecked items
===============================

- The SRAM has one typical timing view, used at every corner, and its layout
  is an empty abstract. Paths through the SRAMs and the SRAM's share of the
  power and drop are estimates.
- The static drop assumes the bump lattice of section 2. No dynamic drop or
  electromigration on the chip's bumps was analysed.
- The models are of the ``func`` mode. The test modes are timed flat only.
- The views are of the RTL of commit 2bac48f, whose tile writer counts
  every write burst of a level, so the chip's write path may hold any
  number of bursts awaiting their responses (interface document, section
  3.2). Revision B's views are of a layout that is not signed off
  (section 9).

9 Revision B
============

Revision B is a timing ECO on revision A's routed block, for 10 ps of hold
uncertainty at SS and FF and a 100 ps max transition on every net. It keeps
the outline, the pins and their order, the SRAMs, the power grid, the clock
tree's cells and the scan chains, and changes only cells, so integration
sees the same LEF abstract and power connection as for revision A; the
timing models and the netlist differ. ``make handoff`` writes its views to
``build/handoff/b``.

The revision B of this RTL was built on run r18's revision A, not on run
r21's, which is the revision A handed off. Run r21's ECO gave every SRAM
clock pin a buffer of its own and cut seven leaves in two, so the clock
trees of the two revisions differ: revision B keeps run r18's tree, whose
mean insertion at SS is 411.9 ps with 80.8 ps of skew and whose port
registers arrive within 21.3 ps of the mean (project's clock report on
run r18's revision A; revision B's own figures and those at TT and FF
were not recorded). On run r18 revision B added 13,740 instances and
resized 2,527, of which 1,169 moved (limit 3,322), and its static drop
read 1.34%.

That revision B reads SIGNOFF FAIL on two checks: electrical, with 7 leaf
buffer inputs below conductance lane 1's gate over 100 ps at SS (worst
132.6 ps), and clocks, with 9 register clock pins over 60 ps at TT (worst
64.3 ps) on two leaves of run r18's tree. No revision B of this RTL is
signed off. Its views were built and read back (model arcs within 6.44,
4.26 and 2.90 ps of flat timing at SS, TT and FF).
