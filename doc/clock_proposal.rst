clk_core tree proposal
======================

This is the revised proposal for the plan's section "Clocking". It answers
the findings C1 to C12 of the design review, section "Clock architecture
review", and replaces the first draft, which was not built. The slice part
was tried once at the clock-tree stage on the eighth pass's placement before
the budget was fixed, to measure its stages (trial 0 in the run record "Slice
clock tree without balancing"), and again as build 1 after the review of this
proposal. No part of it is routed yet.

All figures are for the SS corner. Where a figure carries the 1.05 late
derate of ``make clock_skew`` it says so.

The tree
--------

``clk_core`` enters at the south-west corner. The trunk climbs the west strip
on M7 and runs east along the central channel on M6 to the die centre, on the
channel's southern lane. There it splits as an H-tree. Every branch point has
one buffer per branch, so no buffer drives two branches:

- ``clk_trunk_centre_west`` and ``clk_trunk_centre_east`` each drive one
  183 um branch on the channel's northern lane, several um away from the run
  that feeds them, to a pair of buffers.
- ``clk_trunk_west_0``, ``clk_trunk_west_1``, ``clk_trunk_east_2`` and
  ``clk_trunk_east_3`` each drive one 92 um branch to a column.
- At each column, ``clk_trunk_column<n>_south`` and ``clk_trunk_column<n>_north``
  each drive one slice pin, and ``clk_core_local_<n>`` feeds the top's own
  registers near that column.

The last repeater of the run sits directly below the centre pair, so the
centre's input segment is a short vertical one and no branch runs back along
the run. From the pin to every slice pin the path is about 890 um: 219 um of
climb, 380 um east, 183 um and 92 um of branches and a stub of about 15 um.

Inside a slice the tree is built by ``flow/slice_clock_tree.tcl`` and not by
the tree builder:

- ``clk_trunk_root`` (BUFx16f_SL) at the middle of the four quadrant buffers,
  about 50 um from the pin, on the trunk layers M5 and M6.
- Four ``clk_quadrant_<q>`` (BUFx16f_SL), each at the centroid of its
  branches. The leaves are halved by count along x and each half along y.
- ``clk_branch_<q>_<k>`` (BUFx16f_SL), each at the centroid of its leaves,
  with at most 40 fF of estimated load.
- Leaves of at most 12 fF of estimated load: for gated registers a copy of
  their RTL clock gate (``clk_leaf_gate_<n>``, ICGx4_SL, on the gate's enable
  and test enable), for free registers a buffer (``clk_leaf_<n>``, BUFx8_SL).
  The RTL gate is removed once its registers have moved.
- The SRAMs hang on ``clk_sram_root`` (BUFx16f_SL) beside the root, through a
  feeder at the middle of each SRAM column (``clk_sram_feed_west`` and
  ``_east``) and a tap beside each clock pin (``clk_sram_<n>``, BUFx12f_SL).

Every register path then has the same four stages below the pin (root,
quadrant, branch, leaf) and the tree has no balancing chain. A free cluster
gets a buffer in place of a gate with its enable tied high, because the
flow's timer passes no edge through such a gate and would leave its
registers untimed. BUFx8_SL at 12 fF (33.3 ps at 40 ps input slew) is within
a picosecond of ICGx4_SL (33.6 ps).

The top's registers sit in the central channel and the edge strips. They are
grouped by position around each column as today, and every group root is fed
from its column's ``clk_core_local_<n>``, never from a slice pin's branch.
The feature input and result output port registers get group roots of their
own. The registers of the distribution bus that feed several columns hang on
a tap of their own, balanced to within 15 ps of the mean arrival of the slice
input registers. A chain of delay buffers
ahead of each group root brings the group's mean to the mean of the slice
flops, and the balance stops before any register of the group leaves the
slice flops' window, at either end.

Stages and levels
-----------------

The slice holds 4,543 registers, 4,095 of them behind 65 RTL clock gates
(eleven gates of 230 to 314 registers, 49 of 21) and 448 free, and eight
SRAMs. The leaf rule gives 430 leaves (392 gate copies, 38 buffers), the
branch rule 35 branches, 8 or 9 a quadrant. That is three buffer levels
above the leaves with fanouts of 4, 8 or 9, and up to 14. Two levels would
need a fanout of about 21 per buffer, over 80 fF on a BUFx16f_SL. Build 1 gave
these loads with the flow's estimated wires at the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - Net
     - Count
     - Load min / mean / max (fF)
   * - root
     - 1
     - 35.5
   * - quadrant
     - 4
     - 34.7 / 45.6 / 52.4
   * - branch
     - 35
     - 20.9 / 34.7 / 39.5
   * - leaf
     - 430
     - 3.8 / 10.4 / 14.4
   * - SRAM root, SRAM feeders
     - 1, 2
     - 33.0, 41.8
   * - SRAM tap (pin 25 fF)
     - 8
     - 26.1 / 26.2 / 26.4

A gate copy's enable is buffered by repair like any other net. Trial 0 had
up to 15 copies on one enable net after repair, and its worst setup slack at
any copy's enable was +112.4 ps after the tree-stage repair, because a copy
sees the edge later than the RTL gate did. The tree's cells take 142.9 um² in
a slice (482 cells) against 191.3 um² (846 cells, 65 of them gates) in
Release 1.0. The 327 gates more add two sites of padding each, about
9.5 um², and the enable buffers are counted in the placement's cell area.

Budget
------

The top's stages come from the routed trial that kept the trunk's spacing
rule (run record "Trunk spacing: coupling on the top's clock trunk"), read by
``make clock_stages``, and where the new topology changes a segment's loads,
from the repeater model below at that trial's extracted r and c. The slice's
stages come from build 1 at the clock-tree stage, from the slice pin. All
figures carry the 1.05 late derate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Load at the segment's end
     - Budget (ps)
     - Based on
   * - pin to the centre pair, 602 um, five repeaters
     - 2 x 2.34 fF
     - 206
     - trial: 204.7 ps at the centre's input, one load more
   * - centre pair to the west and east pairs, 183 um of M6
     - 2 x 2.34 fF
     - 72
     - model 66.4 ps, derated 69.7; trial's centre stage 71.7 ps with both branches on one buffer
   * - west and east pairs to the columns, 92 um of M6
     - 3 x 2.34 fF
     - 42
     - model 39.3 ps, derated 41.3; trial 48.7 ps with two branches
   * - column buffer to the slice pin, about 15 um of M7
     - 16.6 fF (52 um of M5, root and SRAM root)
     - 30
     - model 27.5 ps, derated 28.9; trial 42.8 ps with two pins and the group roots
   * - spread of the slice pins
     -
     - 5
     - trial: 7.4 ps between the pins
   * - **top, to the latest slice pin**
     -
     - **355**
     -
   * - pin to root output
     - 35.5 fF
     - 38
     - build 1, 35.8 ps
   * - root wire and quadrant
     - 35 to 52 fF
     - 49
     - build 1, 44.6 ps mean, 45.8 latest
   * - quadrant wire and branch
     - 21 to 40 fF
     - 48
     - build 1, 40.3 ps mean, 45.1 latest
   * - branch wire, leaf and flop pin
     - 4 to 14 fF
     - 45
     - build 1, 37.8 ps mean, 42.9 latest
   * - **slice, pin to the latest flop**
     -
     - **180**
     - build 1: 143.4 / 158.6 / 169.6 ps, 178.1 with derate
   * - **latest sink**
     -
     - **535**
     - the specification's limit is 600 ps

The routed slice of Release 1.0 read its insertion 10% below the flow's
estimate on the clock layers, which is not counted here.

Skew over every sink
--------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Based on
   * - slice pins
     - 10
     - trial: 7.4 ps
   * - a slice, from its earliest SRAM to its latest flop
     - 40
     - build 1: SRAMs 138.6 to 152.6 ps, flops 150.6 to 178.1 ps with derate
   * - top registers
     - 0
     - every top register inside the slice flops' window
   * - margin
     - 40
     -
   * - **every clk_core sink**
     - **90**
     - the specification's limit is 100 ps

In each slice the SRAMs lie between 40 ps before and 10 ps after the slice's
earliest flop, and within 15 ps of each other (build 1: 12.0 ps before to
2.0 ps after it, 13.3 ps apart). The SRAM input hold that this small lead
leaves is repaired by the flow's hold repair on the launching side, and ``make
flat_timing`` at FF func shows it. The SRAM's 50 ps hold comes from a model
with a typical view only, so the SRAM figures are estimates. The read path
loses most of the lead it had in Release 1.0 (26 to 129 ps), and the slice's
setup at SS shows what that costs.

The leaf stage spreads by about 12 ps at SS: 24.3 ps for the lightest leaf
(4.1 fF) against 36.1 ps for the heaviest (14.2 fF, the flow's estimate of a
leaf cut at 12 fF by the script's own estimate). That spread is inside the
slice's 40 ps.

The trunk layers
----------------

Extracted trunk nets of the routed trial, with the trunk's double spacing
(``make clock_stages``):

.. list-table::
   :header-rows: 1

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - Best repeater
     - Spacing (um)
     - Delay (ps/um)
   * - M6
     - 15.3
     - 0.143
     - BUFx12f_ASAP7_75t_SL
     - 150
     - 0.329
   * - M7
     - 16.3
     - 0.132
     - BUFx12f_ASAP7_75t_SL
     - 152
     - 0.323

A segment of length l costs d0 + R (c l + Cin) + 0.69 r l Cin + 0.38 r c l²,
with BUFx12f_SL at Cin = 2.34 fF, R = 381 ohm and d0 = 17.8 ps from the SLVT
SS Liberty, and Cin counted once for each load at the segment's end. The
trial's segments came within 10% of it except where a buffer drove two
branches or six loads (up to 37% over). The 183 um branches stay
unrepeated, since two 92 um segments cost more (69.1 against 66.4 ps).
``make clock_stages`` prints each built segment against this model, and a
segment more than 10% over it is explained before routing.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Id
     - Answer
     - Shown by
   * - C1
     - One skew table over every sink, SRAMs inside it, adds up to 90 ps.
       ``scripts/flat_timing.tcl`` keeps its verdict on the all-sink figure.
       The SRAMs lie between 40 ps before and 10 ps after the earliest flop
       of their slice.
     - ``make clock_skew``
   * - C2
     - Every top register lies inside the slice flops' window. The balance
       step stops on a group's earliest and latest register as well as its
       mean. The insertion budget is for the latest sink of either level.
     - ``make clock_skew``, flat hold in shift mode at FF
   * - C3
     - Levels and fanouts come from the leaf count: 430 leaves, 36 branches,
       4 quadrants, with the loads of build 1.
     - ``make clock_stages``, branch rows
   * - C4
     - Each trunk segment is budgeted with the loads at its end: two buffers
       after the 183 um branch, three after the 92 um branch.
     - ``make clock_stages``, trunk rows against the model
   * - C5
     - The SRAM lead is stated against the earliest flop of the same slice,
       and the remaining input hold is repaired at the launching side. The
       SRAM figures are estimates from a typical-only model.
     - ``make flat_timing``, hold at FF func
   * - C6
     - The window is per slice: SRAMs from 40 ps before to 10 ps after the
       slice's earliest flop, within 15 ps of each other. The lead is small,
       so the ``wd_in`` setup loses little of it.
     - slice setup at SS on ``wd_in`` and ``addr_in``
   * - C7
     - Leaves are cut by estimated capacitance (pins plus a Steiner estimate
       of the wire) at 12 fF. The leaf stage's spread is in the slice's 45 ps.
       ICGx4_SL at 14.2 fF gives 41 ps of slew, under the 60 ps limit.
     - signoff's ``clocks`` check, leaf rows of ``make clock_stages``
   * - C8
     - The copies per enable net and the worst enable setup at a copy
       (+112.4 ps in trial 0) are reported, and the area is counted above.
     - slice setup report at the tree stage
   * - C9
     - The port registers get group roots of their own, each register within
       15 ps of its group's mean at SS and at FF.
     - signoff's ``clocks`` and ``slack`` checks on the top
   * - C10
     - Bus registers that feed several columns hang on a tap of their own,
       balanced to within 15 ps of the mean arrival of the slice input
       registers that they feed. Every other register hangs on its column's
       tap. The port budgets of the slice count that 15 ps.
     - ``make flat_timing``, setup at SS and hold at FF on the slice inputs
   * - C11
     - The root, the quadrant buffers and the SRAM root are placed by script
       before anything else, and the script stops when the pin's net carries
       other loads or the quadrant count is not four.
     - the tree stage's log
   * - C12
     - The path is about 890 um, from the stage table.
     - ``make clock_stages``, trunk lengths
