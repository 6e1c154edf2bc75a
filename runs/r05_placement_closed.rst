.. ============================================================================
.. r05_placement_closed.rst
.. Placement that meets setup at SS
.. ============================================================================

==================================
r05 Placement meeting setup at SS
==================================

Commit 41be554 split the flux product and the last datapath adds (r04), and
commit 6a3956d added setup repair to the placement stage. On the r04
database, repair_timing had taken 48 s and left 8 of 146 endpoints failing
at -112.8 ps, so it was cheap once the RTL had removed the structural
misses. This run is the CI flow of commit 6a3956d from a clean clone, on 8
threads.

Synthesis gave 149,159 cells, 19,148 of them sequential, and 19,118 um2 of
standard cells. The floorplan stage made a 471.96 x 117.99 um core at 51.99%
utilization, with the SRAM row from 85.97 to 390.29 um. The stage reports:

.. code-block:: text

   worst setup slack core_clk at SS          3.0 ps
   Design area 31446 um^2 56% utilization.

   repair_timing final: WNS 3.621 ps, 0 violating endpoints
   Inserted 15 buffers, resized 15 instances (3 up, 12 VT), removed 6 buffers

   LVT      29718  18.99 %
   RVT      89513  57.20 %
   SLVT     37255  23.81 %

The worst paths left are the conductance engine's horizontal history into
the vertical sum (3.0 ps) and the bank crossbar's return select into the
update engine's read window (11.9 ps). The target before routing, a worst
setup slack no worse than -45 ps with scan flops, clock gates, 5% OCV and
30 ps uncertainty, is met with clocks still ideal.

The floorplan check, the threshold report and the early sign-off run (lock,
placement, exceptions, constrained and sdc) passed. The stage times were 407 s
for synthesis, 116 s for the power grid and 393 s for placement with its
checks.

Not run: the clock tree, hold repair, routing and the full sign-off. The
SLVT share of 23.8% leaves little room for the repair that the tree and hold
fixing will need.
