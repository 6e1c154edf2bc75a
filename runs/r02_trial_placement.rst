.. ============================================================================
.. r02_trial_placement.rst
.. First placement and its broadcast paths
.. ============================================================================

==============================
r02 First placement
==============================

The first netlist (r01, commit 37faefd) was placed on the designed floorplan:
a 482.76 x 120.69 um core at 51.89% utilization, the SRAM row centred on the
south edge from 91.4 to 395.7 um, fifteen scan chains of 1,282 or 1,283
core_clk flops and one of 83 reg_clk flops. Global placement ran routability
driven at a target density of 0.60, then repair_design and detailed
placement. The report of the stage gave:

.. code-block:: text

   worst setup slack core_clk at SS       -352.7 ps
   Design area 32761 um^2 56% utilization.

All twenty worst paths stayed inside one unit. Sixteen ran from the update
engine's step register to the step-product registers of the lanes, and four
from the conductance engine's phase register to the lanes' operand
registers. The worst path spent 630 ps in a chain of buffers between the step
register and lane 4, before the 570 ps of the product's first stage:

.. code-block:: text

     0.00 ^ update/step_held[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    71.71 v update/step_held[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...      eleven buffers across the strip
   633.67 ^ update/lane[4].datapath/_08347_/Y (BUFx2_ASAP7_75t_SL)
  1203.60 ^ update/lane[4].datapath/scaled_part[0][25]$_DFF_P_/D
  -352.68   slack (VIOLATED)

The cause is in the RTL: a value broadcast from an engine to lanes spread
over 300 um of strip cannot reach a multiplier in the same cycle. The fix
(commit ec18dc5) gives every lane its own registered copy of each broadcast
value, keeps selects under about 100 loads, and reduces the multipliers in
carry-save form with one final adder. The unplaced estimate of the worst
stage fell from 957 ps to 753 ps in the update engine and from 1,315 ps to
759 ps in the conductance engine. The result of the next placement is in r03.

Setup repair (repair_timing) was not run at this stage: its first pass had
not ended after 15 minutes at 170,000 cells, and timing-driven global
placement had not ended its first timing pass after 25 minutes. Both are left
to the stages after the clock tree.
