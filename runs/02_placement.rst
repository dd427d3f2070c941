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
     slice                 180.48 x 195.75 um
     die                   820.08 x 422.28 um (1.94 to 1)
   cvo_top after placement
     worst setup slack (slow)     33.0 ps
     total negative slack          0.0 ps
     VDD drop at cells            9.67 mV (1.38 %)
     VDD drop at macro nodes     17.68 mV (2.53 %)
     VSS drop at macro nodes     18.10 mV (2.59 %)

Two earlier placements of the top read +0.1 ps and then -19.4 ps. The miss was
in the distributor's input buffers, from the read pointer through the 256-bit
read multiplexer into the west-strip bus register. After the last timing
changes of the top's units (the output queue's pointer compare, the split ratio
product and the stepped stripe count) the same floorplan placed with positive
slack. We did not isolate which change mattered for that path. The worst path is now a commit crossing (``commit_ratio`` to
the decision's ``ratio``), bounded by its 1.0 ns maximum delay. The die came
out wider than the plan's 744 um, because the measured slice is 180 um wide
against 162, and its ratio is 1.94 to 1 against about 1.8.

The trial ``clk_core`` trunk, BUFx12f repeaters every 130 um from the
south-west corner, reaches the four column buffers at 359 ps and the slice pins
at 888 ps:

.. code-block:: text

   slice clock pin load 541.6 fF
   insertion 887.5 ps against 400 ps, skew 13.0 ps against 60 ps

The last stage costs about 520 ps because the slice's timing view comes from the
placed slice, before its clock tree, so its clock pin carries the load of every
flop (0.54 pF). With views from a slice that has its tree, the last stage drives
four quadrant buffers instead, and we estimate about 400 ps in all, which is at
the edge of the budget and not measured.

Top drop is worst at the slices' supply nodes, where the analysis feeds each
slice's whole current into one node. The drop at the top's own cells is 1.45%.

Open after this run
-------------------

- Trunk insertion is more than twice its 400 ps budget, mostly because the
  slice views have no clock tree yet. The next top run takes views from the
  slice after its tree.
- Top IR drop reads 2.59% on VSS at the slice supply nodes against 2.5%. The
  slices' power at this stage comes from the SS corner with default activity.
- No hold analysis, no clock tree and no routing yet.

The slice netlist placed here counts 30,343 cells against 29,774 at the first
synthesis, after the second-best unit's position decode was rewritten (see the run record
"RTL sign-off checks"). Placement adds taps and buffers, for 34,529 instances.
