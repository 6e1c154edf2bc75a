.. ============================================================================
.. r03_placement_replicated.rst
.. Placement after per-lane register copies
.. ============================================================================

==========================================
r03 Placement with per-lane register copies
==========================================

The RTL of commit ec18dc5, with every broadcast value copied into each lane
and carry-save multipliers, was synthesized and placed with the same flow as
r02. Synthesis gave 148,216 cells and 18,739 um2 of standard cells, so the
outline shrank to a 468.72 x 117.18 um core at 52.02% utilization. Setup at
SS improved by 96 ps, and the broadcast paths left the list:

.. code-block:: text

   worst setup slack core_clk at SS       -256.8 ps
   Design area 30924 um^2 56% utilization.
   tns max -14717.1
   violating endpoints 225

The violating endpoints, grouped by start and end register, are given below
(worst slack in ps and the number of endpoints).

======== ===== ==================================================================
Slack    Ends  Path
======== ===== ==================================================================
-256.8   31    conductance/horizontal_history -> conductance/smoothed_history
-143.0   5     det_ready -> writer/det_tile
-140.5   2     conductance lane y -> index
-116.1   11    conductance lane weight_table -> reciprocal
-115.7   128   det_ready -> writer/det_data
-100.4   5     update lane east_flux -> flux_sum
-94.4    1     det_ready -> writer/head_halves_sent
-64.8    31    axi_wr_awready -> writer addressing, outstanding, row_address
-51.5    1     control/drain_buf -> crossbar/conflict
-27.9    5     axi_wr_awready -> writer/address_row
-21.6    2     update lane step_rows -> new_level
-3.7     2     conductance lane dx_top -> gx
======== ===== ==================================================================

Three causes remain. The conductance engine forms the vertical binomial sum
and its rounding in one stage, and the reciprocal's normalization and
interpolation share stages, so these get one more pipeline stage each. The
writer lets det_ready and axi_wr_awready choose the next beat and the next
address combinationally, so a ready pin fans out to 128 data registers and
the address adders. These ports get output stages whose load enable is only
their own valid and ready. The conflict flag compares unregistered requests,
and is set one cycle later from registered ones. The next placement is r04.

The early sign-off run on this database passed lock, placement, exceptions,
constrained and sdc, and the floorplan check passed.
