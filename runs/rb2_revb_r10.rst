.. ============================================================================
.. rb2_revb_r10.rst
.. Revision B ECO on the routed revision A database of run r10
.. ============================================================================

================================================
rb2 Revision B ECO on the r10 layout
================================================

The revision B stages of ``flow/revb.mk`` (commit 77fe004) ran on the final
database of run r10, the routed revision A of that run: ``revb-eco``
(``flow/eco.tcl`` with ``constraints/adonara_fed_revb.sdc``, 10 ps of hold
uncertainty, a 100 ps max transition, margins of 25 ps setup, 10 ps hold and
20% slew, a hold-buffer cap of 3%, 7 threads, 79 min), ``revb-final`` and
``revb-gds``, then the own checks and ``signoff run
signoff/adonara_fed_revb.toml --only frozen,slack,electrical,clocks,goals``
(2 jobs, 54 min). Revision A's stages were held as built (``make -o final``),
so the ECO started from r10's signed database and not from a newer flow.

ECO
===

The stage's report (OpenRCX before the repair and after the reroute, Steiner
estimates for the changed nets in between):

.. code-block:: text

                                         setup ps  endpoints    hold ps  endpoints  slew pins slew slack
    routed, extracted                         0.9          0       -1.3          1       7733      -50.2
    repaired, extracted + Steiner             9.2          0       10.0          0         12      -24.9
    routed again, extracted                 -12.2        100        3.2          0         17      -23.7

7,733 pins were over 100 ps on r10, against 1 over 150 ps. ``repair_design``
inserted 6,875 buffers on 3,266 nets and hold repair 983 buffers. Setup
repair stopped at +9.2 ps against its 25 ps target, and the full reroute then
moved it by -21 ps.

Changes against revision A
==========================

``flow/report_changes.py`` (``make revb-changes``):

============================== ==========
Figure                         Count
============================== ==========
Instances of revision A        172,214
Instances added                10,684
Instances removed              0
Instances resized              1,541
Instances moved                708 (all resized ones)
Move limit                     3,322
Hold buffers, both revisions   14,090 (3,795 new)
============================== ==========

``flow/check_frozen.py`` passed the 14 SRAMs, the 72,610 VDD and 72,048 VSS
shapes and the 16 chains of 19,134 scan flops; sign-off's ``frozen`` passed
6 of 6 items. The scan shift check passed on the revision B netlist. The area
report gave 60.36% utilization, 4.32% of the cell area in hold buffers (limit
10%) and 19.53% SLVT cells (limit 25%).

Sign-off, partial
=================

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 17 pins over; worst clkbuf_leaf_10_update/lane[5].lane_clk/A 0.1158 ns (at most 0.1)
   FAIL  slack        53 of 54 items passed
           fail setup/func/SS: -0.015091 ns (at least 0), axi_wr_wready to writer/axi_wr_wdata[245]$_DFFE_PP_/D; 142 of 39301 endpoints miss
   FAIL  clocks       20 of 24 items passed
           fail port_skew/func/SS/core_clk: 0.046259 ns (at most 0.04545); 2 of 800 port registers over
           fail slew/func/TT: 78.391 ps (at most 60); 66 of 19134 pins over
   ERROR goals        1 of 4 items passed

Hold passes in every mode and corner at 10 ps uncertainty (worst +3.2 ps).
Every slew miss is on a clock net of r10's tree, which revision B freezes:
its leaf buffer inputs reach 116 ps at SS and 124 ps at FF, and its
register clock pins 78 ps at TT, as they did in revision A. The setup miss
is the full reroute's shift. ``goals`` measured ``cells_moved`` (passed) but
errs on figures that only a whole run measures.

Cause and next step
===================

The r10 tree cannot meet revision B's 100 ps on clock nets, and revision B
may not change it, so revision B waits for a revision A with a better tree:
the r11 tree reads 70.0 ps at SS and 56.4 ps at FF on its final database.
The setup shift of the reroute (-21 ps against a repair that reached only
+9.2 ps) is the second cause; routing only the changed nets would keep the
rest of the wires, and was not tried again here.

Repair on r11
=============

The same ECO, stopped ahead of detailed routing (``ECO_STEP=repair``, 4
threads, with the flow of commit 3c0545f, whose slew margin is 30%), was run
by hand on a copy of run r11's final database:

.. code-block:: text

                                         setup ps  endpoints    hold ps  endpoints  slew pins slew slack
    routed, extracted                         3.1          0       -4.0          1       3245      -35.5
    repaired, extracted + Steiner            25.0          0       10.0          0          0       23.8

On r11's tree 3,245 pins were over 100 ps before the repair (7,733 on
r10), and the repair reached its full 25 ps of setup margin, with 9,818
buffers on 4,396 nets, 2,381 resized cells and 1,337 hold buffers. It was not
routed, so the move count and the routed slack of revision B on r11 are not
known.
