First placement of both levels
==============================

The slice was placed from the 16-channel netlist on its designed floorplan, and
the top on its floorplan with the slice's abstract and timing views written
from the placed slice. Both used the real clock, scan flops (every flop swapped
to SDFHx1 by ``flow/scan_swap.tcl``), the RTL's clock gates, 5% derates and
30 ps of setup uncertainty. Timing is at the SS corner with placement
parasitics.

.. image:: images/cvo_slice_place.png
   :width: 300
   :alt: placed cvo_slice

Slice
-----

The floorplan script sizes the slice from the scan netlist: 4,173 um2 of cells,
grown by 1.2 for tree, hold and repair buffers, plus 12,449 um2 of SRAM, at
52% gives 33,571 um2 of core. The SRAM columns set the height, so the die is
180.48 x 195.75 um with a logic channel 103.65 um wide between the columns.

.. code-block:: text

   cvo_slice after placement
     worst setup slack (slow)     89.8 ps
     total negative slack          0.0 ps
     cell area                  4476.2 um2
     macro area                12448.8 um2
     core area                 33720.0 um2
     utilization                  50.2 %
     VDD drop at cells            1.77 mV (0.25 %)

The worst path runs from the half-select register of the window sequencer
through its fan-out tree into the first adder level of the dot-product array.
The logic sits against the pin edge, as the picture shows, and the lower part
of the channel is nearly empty, so there is room for the tree and hold buffers.

Top
---

.. code-block:: text

   top sizing
     slice                 179.52 x 195.75 um
     die                   816.24 x 422.28 um (1.93 to 1)
   cvo_top after placement
     worst setup slack (slow)      0.1 ps
     total negative slack          0.0 ps
     VDD drop at macro nodes     17.31 mV (2.47 %)
     VSS drop at macro nodes     17.68 mV (2.53 %)

The worst path is a commit crossing (``commit_ratio`` to the decision's
``ratio``), bounded by its 1.0 ns maximum delay. The die came out wider than
the plan's 744 um, because the measured slice is 180 um wide against 162, and
its ratio is 1.93 to 1 against about 1.8.

The trial ``clk_core`` trunk, BUFx12f repeaters every 130 um from the
south-west corner, reached the slice pins at 865 to 891 ps:

.. code-block:: text

   insertion 890.8 ps against 400 ps, skew 26.0 ps against 60 ps

Open after this run
-------------------

- Trunk insertion is more than twice its 400 ps budget. The trunk was built
  with placement wire estimates and no non-default rule, so the first fix is a
  wide M6 and M7 trunk with fewer, larger repeaters and a route of its own.
- Top IR drop reads 2.53% on VSS at the slice supply nodes against 2.5%. The
  slices' power at this stage comes from placement estimates.
- No hold analysis, no clock tree and no routing yet.
