.. ============================================================================
.. r04_placement_pipelined.rst
.. Placement after the port and datapath stage splits
.. ============================================================================

=============================================
r04 Placement with split stages and port slices
=============================================

Commit b6f1ae6 split the stages named in r03: the conductance engine's
vertical sum, the reciprocal's normalization and interpolation, the lane's
flux sum and the last stage of the step product, and it gave each port's
ready only its own output stage. Synthesis gave 148,549 cells and 18,748 um2,
on the same 468.72 x 117.18 um core at 52.03%. The stage report:

.. code-block:: text

   worst setup slack core_clk at SS       -168.6 ps
   Design area 30978 um^2 56% utilization.
   tns max -5525.3
   violating endpoints 146

The groups that still fail are given below.

======== ===== ==================================================================
Slack    Ends  Path
======== ===== ==================================================================
-168.6   3     update lane east_weight -> east_flux
-83.2    7     update lane south_weight -> south_flux
-82.9    1     update lane east_difference -> east_flux
-72.0    3     conductance/vertical_rows -> conductance/smoothed_history
-63.6    17    update lane step_rows -> new_level
-49.9    100   det_ready -> writer/det_data
-45.6    3     update lane level_column -> east_difference
-38.7    4     conductance lane window -> dy_outer
-26.5    5     conductance lane square_rows -> magnitude
-14.1    2     conductance lane window -> dx_outer
-10.2    1     update/head_level -> lane south_difference
======== ===== ==================================================================

The writer's AXI paths, the conflict flag and the reciprocal left the list.
What fails now is the single-stage 9x17 flux product, the final add and clamp
of the step product, and the 17-bit differences, which synthesis builds as
ripple chains of majority gates. det_ready still reaches the 128 detector
data registers 50 ps late, through an input budget of 320 ps and the buffer
tree of the load enable.

The floorplan check and the early sign-off run passed on this database.
