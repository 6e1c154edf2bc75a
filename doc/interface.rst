.. ============================================================================
.. interface.rst
.. Ports, registers and transfer rules of adonara_fed
.. ============================================================================

=========================
Adonara-FED interface
=========================

1 Overview
==========

The block ``adonara_fed`` reads a plane of 16-bit pixels from the level store
over an AXI4 read manager, computes one evolution level per 64x64 tile pass,
and returns each 48x48 core over an AXI4 write manager and, at the same time,
over a 128-bit valid/ready stream to the feature detector. A host programs it
through a 32-bit request/acknowledge register port on its own clock. Every
number that a testbench needs is given in this document or in the design
specification, and nowhere else.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. All of them sit on the west
edge.

============== ===== ===== =====================================================
Port           Dir   Width Function
============== ===== ===== =====================================================
core_clk       in    1     Core clock, 909 ps in the ``func`` mode
core_rst_n     in    1     Core reset, active low
reg_clk        in    1     Register port clock, 10 ns, asynchronous to core_clk
reg_rst_n      in    1     Register port reset, active low
test_mode      in    1     1 in the ``capture`` and ``shift`` modes, else 0
scan_en        in    1     Scan shift enable, 1 only in the ``shift`` mode
scan_in        in    16    Scan chain inputs, chain n on bit n
scan_out       out   16    Scan chain outputs, chain n on bit n
============== ===== ===== =====================================================

``scan_in`` and ``scan_out`` are connected when the chains are stitched after
synthesis. In the RTL ``scan_out`` is held at 0 and ``scan_in`` is not read.
``test_mode`` and ``scan_en`` must be 0 in functional operation.

2.2 AXI4 read manager (tile loader)
-----------------------------------

The read manager ports follow AXI4 and are listed below. They sit on the
north edge, west half, and are clocked by ``core_clk``.

================= ===== ===== ==================================================
Port              Dir   Width Value or use
================= ===== ===== ==================================================
axi_rd_arvalid    out   1
axi_rd_arready    in    1
axi_rd_araddr     out   40    32-byte aligned
axi_rd_arlen      out   8     beats minus 1, at most 4
axi_rd_arsize     out   3     3'b101 (32 bytes)
axi_rd_arburst    out   2     2'b01 (INCR)
axi_rd_arid       out   4     4'h0
axi_rd_arcache    out   4     4'b0011
axi_rd_arprot     out   3     3'b000
axi_rd_rvalid     in    1
axi_rd_rready     out   1
axi_rd_rdata      in    256   pixel at the lowest address in bits 15:0
axi_rd_rresp      in    2     not 2'b00 sets STATUS.AXI_ERR
axi_rd_rlast      in    1
axi_rd_rid        in    4     not read (every burst uses ID 0)
================= ===== ===== ==================================================

2.3 AXI4 write manager (tile writer)
------------------------------------

The write manager ports are listed below. They sit on the north edge, east
half, and are clocked by ``core_clk``.

================= ===== ===== ==================================================
Port              Dir   Width Value or use
================= ===== ===== ==================================================
axi_wr_awvalid    out   1
axi_wr_awready    in    1
axi_wr_awaddr     out   40    32-byte aligned
axi_wr_awlen      out   8     beats minus 1, at most 2
axi_wr_awsize     out   3     3'b101 (32 bytes)
axi_wr_awburst    out   2     2'b01 (INCR)
axi_wr_awid       out   4     4'h0
axi_wr_awcache    out   4     4'b0011
axi_wr_awprot     out   3     3'b000
axi_wr_wvalid     out   1
axi_wr_wready     in    1
axi_wr_wdata      out   256   pixel at the lowest address in bits 15:0
axi_wr_wstrb      out   32    all ones
axi_wr_wlast      out   1
axi_wr_bvalid     in    1
axi_wr_bready     out   1
axi_wr_bresp      in    2     not 2'b00 sets STATUS.AXI_ERR
axi_wr_bid        in    4     not read
================= ===== ===== ==================================================

2.4 Detector stream
-------------------

The detector stream is listed below. It sits at the east end of the south
edge and is clocked by ``core_clk``.

============== ===== ===== =====================================================
Port           Dir   Width Function
============== ===== ===== =====================================================
det_valid      out   1     a beat is offered
det_ready      in    1     the detector takes the beat on a cycle with both high
det_data       out   128   eight pixels, the leftmost in bits 15:0
det_last       out   1     last beat (beat 287) of a core
det_level      out   4     level index of the pass that made the core
det_tile       out   10    tile index, ty * TILES_X + tx
============== ===== ===== =====================================================

2.5 Register port
-----------------

The register port is listed below. It sits on the west edge and is clocked by
``reg_clk``.

============== ===== ===== =====================================================
Port           Dir   Width Function
============== ===== ===== =====================================================
reg_req        in    1     request level, held until reg_ack rises
reg_we         in    1     1 for a write, held with reg_req
reg_addr       in    8     register word address, held with reg_req
reg_wdata      in    32    write data, held with reg_req
reg_ack        out   1     access complete, held until reg_req falls
reg_rdata      out   32    read data, valid while reg_ack is high
reg_irq        out   1     interrupt level
============== ===== ===== =====================================================

3 Transfers
===========

3.1 Register handshake
----------------------

Every access is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
all four until ``reg_ack`` rises. ``reg_rdata`` is valid from the first cycle
in which ``reg_ack`` is high until ``reg_req`` falls. The host then lowers
``reg_req``, the port lowers ``reg_ack``, and the next request may be raised
in the cycle after ``reg_ack`` is seen low.

Inside the block the port registers the request, holds address and data, and
passes the request level to the core clock through a two-flop synchronizer.
The core performs the access, raises its acknowledge one cycle later, and the
acknowledge returns through a two-flop synchronizer. The port takes the
request on the second ``reg_clk`` edge at which ``reg_req`` is high. The core
performs the access on the third ``core_clk`` edge after that and raises its
acknowledge on the fourth, and ``reg_ack`` rises on the third ``reg_clk`` edge
after the acknowledge, so at the functional clocks on the fifth ``reg_clk``
edge at which ``reg_req`` is high. A synchronizer that resolves late adds one
cycle of its clock.

``reg_irq`` is the OR of the STATUS bits DONE, AXI_ERR and REJECT, each masked
by its IRQ_EN bit. It is computed in the core domain and passed through a
synchronizer of the same depth as the acknowledge. A write that clears the
last pending interrupt source therefore shows ``reg_irq`` low no later than
the cycle in which ``reg_ack`` rises.

3.2 AXI4 managers
-----------------

Every burst is INCR with 32-byte beats and ID 0, so the subordinate returns
read data and write responses in issue order. No burst crosses a 4 KiB
boundary: a row whose bytes cross one is split into two bursts. The read
manager keeps at most eight bursts outstanding and never lowers
``axi_rd_rready`` while a burst is outstanding, so read data is never held
back by the write side. The write manager keeps ``axi_wr_bready`` high and
sets no limit on the bursts outstanding, so every burst of a level (48 rows
a core, one or two bursts a row) can await its response. Write
data of a burst may be offered before, with or after its address, and bursts
follow one another in address order of issue.

A response with RRESP or BRESP other than OKAY sets the sticky STATUS.AXI_ERR
bit. The run goes on, and the beat's data is used as it was received.

3.3 Detector stream
-------------------

Each core is 288 beats: 48 rows of six beats, left to right and top to bottom.
``det_data``, ``det_last``, ``det_level`` and ``det_tile`` are stable while
``det_valid`` is high and ``det_ready`` is low. Once raised, ``det_valid``
stays high until the beat is taken. Cores leave in the order in
which their passes end, which is raster order within a level and level order
across the run.

4 Registers
===========

4.1 Map
-------

Registers are 32 bits wide at word addresses. Bits not listed read as 0 and
are ignored on a write. The map is given below.

======== ================ ====== ===================================================
Address  Name             Access Fields
======== ================ ====== ===================================================
0x00     CTRL             W      [0] START: a 1 starts a run, reads as 0
0x01     STATUS           R/W1C  [0] BUSY (read only), [1] DONE, [2] AXI_ERR,
                                 [3] REJECT, [4] CONFLICT
0x02     IRQ_EN           R/W    [1] DONE, [2] AXI_ERR, [3] REJECT
0x03     GEOMETRY         R/W    [5:0] TILES_X (1 to 40), [12:8] TILES_Y (1 to 25)
0x04     LEVELS           R/W    [4:0] number of levels (1 to 16)
0x05     STRIDE           R/W    [23:0] row stride in bytes, a multiple of 32
0x06     PLANE_A_LO       R/W    [31:0] bits 31:0 of plane A's base, a multiple of 32
0x07     PLANE_A_HI       R/W    [7:0] bits 39:32 of plane A's base
0x08     PLANE_B_LO       R/W    [31:0] bits 31:0 of plane B's base, a multiple of 32
0x09     PLANE_B_HI       R/W    [7:0] bits 39:32 of plane B's base
0x0A     PASS_CYCLES      R      [15:0] core_clk cycles of the last finished pass
0x0B     SUBSTEP_CYCLES   R      [15:0] core_clk cycles of the last finished substep
0x0C     CONFIG           R      [3:0] UPDATE_LANES
0x10+l   INV_K2[l]        R/W    [15:0] inverse squared contrast of level l (l = 0 to 15)
0x20+l   SUBSTEPS[l]      R/W    [2:0] substeps of level l (1 to 5)
0x40+8l+s STEP[l][s]      R/W    [15:0] step of level l, substep s (s = 0 to 4), Q3.13
======== ================ ====== ===================================================

Every other address reads as 0, and a write to it has no effect. The reset
value of every register is 0, so a run needs GEOMETRY, LEVELS, STRIDE, the
plane bases and the tables of the levels it uses.

4.2 Rules
---------

A write is rejected, changes nothing and sets STATUS.REJECT in the following
cases:

- a CTRL write with START at 1 while BUSY is 1 (a CTRL write with START at 0
  has no effect);
- a write to any R/W register other than STATUS and IRQ_EN while BUSY is 1;
- a value out of its stated range: TILES_X or TILES_Y of 0 or above its
  maximum, LEVELS of 0 or above 16, SUBSTEPS of 0 or above 5, a STRIDE or plane
  base whose bits 4:0 are not 0, or a STEP write with s above 4 (addresses
  0x40+8l+5 to 0x40+8l+7).

A STATUS write clears each sticky bit written with a 1 (write-one-to-clear);
BUSY ignores the write. START with BUSY at 0 clears nothing by itself. DONE is
set when a run ends. CONFLICT is set if two units ever present a request to
one SRAM bank in one cycle, which the schedule excludes. CONFLICT has no
interrupt enable and does not drive reg_irq.

Accesses that meet on one resource have the following outcomes:

- A START and a table write never act together, because the table is locked
  while BUSY is 1.
- A STATUS write that clears DONE or AXI_ERR in the cycle in which that bit
  is set leaves it set, because the set wins.
- Register reads while a run is busy return the current values, and never
  disturb the run.

5 Runs
======

A run starts with a write of START while BUSY is 0. The block then computes
LEVELS levels over a plane of 48 x TILES_X by 48 x TILES_Y pixels. Level l
reads the plane at PLANE_A when l is even and at PLANE_B when l is odd, and
writes its result to the other plane. Tiles are taken in raster order, ty
outer and tx inner, and every tile of level l is written before any tile of
level l+1 is read. BUSY falls and DONE is set in the same ``core_clk``
cycle, within eight ``core_clk`` cycles after the last core has left on
both the AXI write manager and the detector stream and the last write
response has arrived.

The pixel at plane column x and row y lies at byte address
``base + y * STRIDE + 2 * x``, in 16 bits little-endian. STRIDE must be at
least 96 x TILES_X and PLANE_A and PLANE_B must not overlap; neither is
checked.

The read manager reads only rows 0 to 48 x TILES_Y - 1 of the plane, and
bytes 0 to 96 x TILES_X - 1 of each.

6 Resets
========

Each reset is asserted low, sampled by its own clock, and held low for at
least its minimum length, given below, while both clocks run.

=============== ============================= ======================================
Reset           Minimum length                What it clears
=============== ============================= ======================================
core_rst_n      40 ns and 16 core_clk cycles  every core-clock register, including
                                              the run, the tables and the STATUS bits
reg_rst_n       4 reg_clk cycles              the register port's handshake state
=============== ============================= ======================================

The synchronized reset is asserted on the second rising edge of its clock
after the pin falls, so every register of the domain is cleared on the third
edge. Release follows the same count after the pin rises. While a domain
is in reset its ports are quiet: the AXI valids and readies, ``det_valid`` and
``reg_ack`` are 0, and no transfer is accepted.

A core reset alone stops any run at once. Bursts in flight and a core partly
sent on the detector stream are abandoned. The NoC stop's AXI port and the
detector's input share ``core_rst_n`` with this block, so both ends of every
link are cleared together and the next transfer on each link starts a new
burst or a new core.

A register access in flight over a core reset completes normally for the
host, with one of two outcomes:

- If the core had raised its acknowledge before the reset, the acknowledge is
  kept until the port drops its request, and the access completes with the
  value that was read, because the core's read-data holding register is not
  reset. A write has taken effect and is then cleared by the reset.
- Otherwise the port holds the request, and the core performs the access
  after its reset ends. A read then returns the value after reset, and a
  write takes effect after reset.

Which one applies follows from the access timing of section 3.1. The core
raises no new acknowledge while it is in reset.

A register port reset alone drops any access in flight without completing it.
The core completes or ignores its side of that access: a write that had
already reached the core has taken effect. The run goes on undisturbed. The
port holds its request address and data registers through a reset, so the
core never sees a request with a mix of old and cleared fields. After a
register port reset the host must start each access afresh.

Both resets together clear the whole block.
