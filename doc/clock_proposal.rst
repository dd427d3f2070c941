clk_core tree proposal
======================

This is a proposed replacement for the plan's section "Clocking". It was
reviewed before any build, and the findings of the design review, section
"Clock architecture review", stand against it, so it has not been built.


``clk_core`` and ``clk_fabric`` both enter at the south-west corner. The clock
trunk of ``clk_core`` climbs the west strip on M7, runs east along the central
channel on M6 to the die centre, and splits as an H-tree to the four slice
columns, with a short M7 stub to each slice's clock pin. Every branch from the
pin to a slice has the same length, about 830 um. Every branch point of the
H-tree drives exactly one branch per buffer, so no trunk buffer sees the wire
of two branches.

Inside a slice the trunk runs on M5 and M6 from the pin through one root
buffer, ``clk_trunk_root``, to the quadrant buffers ``clk_quadrant_*``. Below
them a plain buffer tree, built without level balancing, ends on leaf clock
gates. Every register is driven by a leaf clock gate. A register behind an RTL
clock gate hangs on a copy of that gate placed at its cluster, and a free
register hangs on the same cell with its enable tied high. Every register path
then has the same stages, so the tree needs no balancing chains.

The top's own registers get the same leaf gates. They hang on group roots fed
by ``clk_core_local_*``, one tap per column, and not on the trunk nets to the
slice pins. ``clk_fabric`` clocks only the AHB slave and the fabric side of
the crossings, in the west strip, on a local tree.

Budget
------

All figures are SS with the 1.05 late derate, as the clock skew check measures
them. Today's values come from the run record "clk_core insertion and skew by
stage".

.. list-table::
   :header-rows: 1

   * - Stage
     - Today (ps)
     - Budget (ps)
     - Based on
   * - pin to the input of the centre pair
     - 237.0
     - 240
     - five BUFx12f_SL repeaters over 597 um, unchanged, 0.40 ps/um
   * - centre pair to the input of the west and east pairs, 183 um of M6
     - 112 to 126
     - 90
     - repeater model 76.6 ps, derate, 12% model error
   * - west and east pairs to the column inputs, about 90 um of M6
     - 43 to 62
     - 45
     - repeater model 38.1 ps, derate, 12%
   * - column pairs to the slice pins, M7 stub, 12.0 fF pin
     - about 44 to 54
     - 45
     - repeater model 35.6 ps at 60 um, derate, 12%
   * - **top insertion**, pin to slice pin
     - 478.0
     - **420**
     -
   * - slice root and quadrant
     - 51.5
     - 55
     - measured cell and wire means, unchanged
   * - two branch levels
     - three to five levels
     - 55
     - 2 x 26.6 ps, measured BUFx16f_SL stage mean
   * - leaf clock gate and its cluster
     - 37.0 gate plus 28.0 leaf
     - 50
     - ICGx4_SL at 11.5 fF, 30.5 to 33.1 ps in the SS Liberty, derate, 16 um leaf wire
   * - **slice insertion**, pin to flop
     - 266.5
     - **160**
     - about 140 ps at the mean
   * - **total insertion**
     - 779.8
     - **580**
     - the specification's limit is 600 ps

Skew is split as 60 ps at the top and 40 ps in a slice, as before, but the
top's share now has two parts. The slice pins may spread by 30 ps (28.4 ps
today, the same geometry). The top's own registers must fall inside the
window of the slice flops, with at most 30 ps outside it at either end. The
total over all flops is then at most 100 ps.

The trunk layers
----------------

The extracted trunk nets give, with the trunk's double spacing:

.. list-table::
   :header-rows: 1

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - Best repeater
     - Spacing (um)
     - Delay (ps/um)
   * - M6
     - 13.35
     - 0.225
     - BUFx12f_ASAP7_75t_SL
     - 128
     - 0.400
   * - M7
     - 15.17
     - 0.131
     - BUFx12f_ASAP7_75t_SL
     - 157
     - 0.312

A segment of length l costs d0 + R (c l + Cin) + 0.69 r l Cin + 0.38 r c l²,
with BUFx12f_SL at Cin = 2.34 fF, R = 381 ohm and d0 = 17.8 ps from the SLVT
SS Liberty. BUFx16f_SL comes within 3% and the smaller cells are 9% or more
slower. The present spacing of 130 um (``TRUNK_REPEATER_UM``) lies between the
two optima, and the built repeaters match the model within 7% except the last
before the centre (12%). We keep both. The 183 um branches from the centre
stay unrepeated because two 92 um segments cost the same by that model
(76.2 against 76.6 ps). What was lost on the H-tree came from its branch points, where one
buffer drove two branches (``clk_trunk_centre``, 91.5 fF of wire) or a column
net also carried the top's group roots and balance chains.

Clock gates
-----------

Today's gates sit high in the tree, and each drives a subtree of its own depth.
The tree builder evens the levels with 22 balancing buffers in each slice,
adding 31 ps on average to a gated flop and 75 ps to every free flop. The top
balance step adds 111 BUFx2_SL for up to 216 ps. Placing the gates at the root
would not remove these chains, because a gate with 7 registers and one with
600 would still get subtrees of different depth. Copies of each gate at its
leaf clusters do remove them: the tree above the leaves is a plain buffer tree
with equal levels, and the leaf stage is the same cell for every register.

- One leaf gate (``ICGx4_ASAP7_75t_SL``) for each cluster of at most 30 by 30
  um, as the top's leaf clusters already are, which gives about 545 in a slice
  (today's leaf buffer count) and about 260 at the top.
- A copy takes the RTL gate's enable and scan enable nets. An enable net
  then fans out to the gate's copies and is buffered by repair. Its setup at a
  copy gains time, because the copy sees the clock later than the old gate.
- A free cluster's gate has its enable tied high and its scan enable tied low.
- The RTL gate instance is removed once it has no loads. ``ICG*`` stays in
  ``DONT_USE_CELLS``, so synthesis and repair still add no gates.

Area changes little: 545 gates of 0.31 um² replace 545 leaf buffers (BUFx8_SL
0.17 um², BUFx16f_SL) and remove 65 gates, 22 balancing buffers and a level
of branch buffers in each slice.

The top's own registers
-----------------------

Each group root is fed from ``clk_core_local_<n>`` (BUFx12f_SL) next to its
column pair, so the slice pins' branches carry no group loads. With leaf
gates, a group's registers arrive at about 530 ps against a slice flop mean of
about 550 ps, so the balance step needs zero to two BUFx2_SL (19.4 ps each),
against four to eleven today. The balance step adds a buffer only while the
group's mean is more than half a buffer below the slice flops' mean and the
group's latest register stays at or below the latest slice flop. The latest
sink of today's chip is a top register, 40.2 ps past the latest slice flop.

SRAM clock pins
---------------

The SRAMs keep an intentional early tap. Each SRAM clock pin has a BUFx8_SL
of its own, placed beside the nearest quadrant buffer and driving the wire to
the pin. The SRAM's edge arrives 55 ps ± 15 ps ahead of the slice flops' mean.
The offset of at least 40 ps and the launching flop's clock-to-output delay
together cover the SRAM's 50 ps input hold at SS on its roughly 1,400 input
pins without hold buffers, and the read path gains the same time. The FF figure
must be confirmed by flat hold timing before the size is frozen. Today the tap
buffer (BUFx4_SL) sits at the SRAM and the quadrant drives the long wire to it,
which spreads the SRAMs from 51 to 133 ps ahead.

Skew is reported for the balanced sinks (every flop of both levels) against
the budget above, and for the SRAM group apart: its offset from the slice
flops' mean (40 to 70 ps) and its own spread (at most 30 ps).

Changes to the flow
-------------------

.. list-table::
   :header-rows: 1

   * - File and step
     - Change
   * - ``flow/place.tcl``, TRIAL CLOCK TRUNK, H-tree
     - ``trunk_buffer`` is called once per branch: ``clk_trunk_centre_west``
       and ``clk_trunk_centre_east`` at the centre, ``clk_trunk_west_0``,
       ``clk_trunk_west_1``, ``clk_trunk_east_2``, ``clk_trunk_east_3``, and
       ``clk_trunk_column<n>_south`` and ``_north`` for each slice pin, each
       with the loads of its branch only. ``clk_core_local_<n>`` is inserted
       at each column on the column's input net.
   * - ``flow/top_clock_nets.tcl``
     - The group roots take their feed from ``clk_core_local_<n>`` instead of
       the column buffer's output net.
   * - ``flow/cts.tcl``, new step LEAF CLOCK GATES before CLOCK TREE
     - Cluster each gate's registers and the free registers in 30 by 30 um
       bins, and put a leaf gate at each bin's centre. The tree is then built
       on ``clk_core`` alone, without ``-balance_levels``, and the leaf gates'
       output nets are left out of ``-clk_nets``.
   * - ``flow/cts.tcl``, SLICE TRUNK
     - ``clk_trunk_root`` is the buffer that drives the quadrant buffers.
       Today the first buffer on the pin net gets the name, and in the routed
       slice that is a balancing buffer driving one quadrant of three.
   * - ``flow/cts.tcl``, SRAMs onto the tree
     - The tap buffer is placed beside its quadrant buffer.
   * - ``flow/top_clock_leaves.tcl``
     - The ``clk_leaf_*`` clusters become leaf gates, as in the slice.
   * - ``flow/top_clock_balance.tcl``
     - The loop stops on the mean as now, and also before a buffer would put
       the group's latest register past the latest slice flop.
   * - ``flow/physical.mk``, CLOCK TREE
     - ``SRAM_CLOCK_BUFFER`` becomes ``BUFx8_ASAP7_75t_SL``, and a new
       ``CLOCK_LEAF_GATE`` is ``ICGx4_ASAP7_75t_SL``.
   * - ``scripts/flat_timing.tcl``, CLK_CORE INSERTION AND SKEW
     - Skew is judged over the flops, and the SRAM group by its offset and its
       spread. The all-sink figure is shown without a verdict.

A full rebuild of the slice and the top follows, and ``make clock_stages``
gives the new table by stage.
