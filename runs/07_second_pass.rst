Second pass: random starts, top clock groups, top routing and ECO
===================================================================

Gate-level simulation from random starts
----------------------------------------

signoff's gate-level runs failed at both levels from every random and
all-ones start. With the first-reset bit in place the cause showed in two
parts:

- An internal reset register that started low by chance armed the checks for
  a cycle or two while the logic around it was still random, and the top's
  ``$countones(slice_sum_valid) <= 1`` fired at 2 ns.
- The bench took a result from the random ``res_valid`` in the second cycle,
  before the pin reset had passed the synchronizer, and called it an extra
  result.

Each module's assertions now wait for its reset to have been low for eight
cycles, half the pin's minimum of 16, which only the real reset gives. The
slice's and the top's look-back checks also wait their depth after every
reset. Only the assertions read these registers, and neither synthesized
netlist holds them. The bench ignores the result port until the fourth edge of
the first core reset, which the interface note allows.

.. code-block:: text

   FAIL  gatesim      20 of 21 items passed, 295 s      (cvo_slice; the one failure was the stale pending row)
   OPEN  gatesim      10 of 11 items passed, 112 s      (cvo_top; no final netlist yet)

Top clock tree
--------------

One local tree from the trunk's centre spread the top's registers over
349 ps. The worst branches showed why: the builder joined leaf buffers
hundreds of um apart along the central channel by unbuffered wires, and one
branch net of 113 fF took 350 ps.

.. code-block:: text

     16  112.7   38.3   32.2  466.2 ^ clkbuf_3_3_0_clk_core_local_net8026_regs/Y (BUFx12f_ASAP7_75t_SL)
     10    7.0   66.1  381.4  847.6 ^ clkbuf_leaf_16_clk_core_local_net8026_regs/Y (BUFx8_ASAP7_75t_SL)

The registers are now split by position into two groups beside each of the
trunk's four column buffers. Each group has a root buffer at its centre, fed
from the column buffer's net, and a delay chain ahead of it sets the group's
mean to the slice leaves. A variant with separate roots for the clock gates
in each group was tried and dropped.

.. list-table::
   :header-rows: 1

   * - Top tree (previous placement)
     - Register arrival (SS)
     - Setup WNS / TNS
     - Hold WNS (FF)
     - Hold buffers
   * - one local tree from the trunk's centre
     - 508 to 857 ps
     - -149.5 / -37,268 ps
     - -270.5 ps
     - 4,531
   * - two groups beside each column buffer
     - 562 to 717 ps
     - -80.3 / -817 ps
     - -47.9 ps
     - 4,183
   * - the same, clock gates on roots of their own
     - 611 to 737 ps
     - -82.4 / -12,306 ps
     - -65.1 ps
     - 3,870

On the new placement, with each slice's scan ports on the nearer die edge,
the groups gave 541 to 696 ps, setup -10.8 ps (one endpoint, ``res_ready``)
and hold -39.3 ps after the tree.

Top global route
----------------

The router holds every clock net that drives no register to the clock layers,
and it takes the clock nets from the timer once an SDC is read. At the top
that put the local trees' inner nets and the nets to the slice clock pins on
M6 and M7 beside the trunk, and M6 overflowed in the channels. Only the trunk
keeps the clock type now, and the SDC is read after the route. The router
also dropped the trunk's double-spacing rule on crowded edges, and the
incremental route of the repair then stopped with an edge usage of 65535
(GRT-0229), so the top keeps no non-default rule.

.. list-table::
   :header-rows: 1

   * - Top global route
     - Overflow
   * - every clock net on M6 and M7 (last run)
     - 652 to 1,175, mostly M6
   * - trunk only, with its rule (previous placement)
     - 7
   * - trunk only, no rule (new placement)
     - 22

Slice routing
-------------

A third of the router's markers on the slice of the last run involved a
supply net, most of them M3 spacing to the M3 landing pads of the M2 to M5 via
stacks. The slice's M5 straps stand at a quarter of the kit's pitch, which
gives 54,808 such stacks. The flow's drop analysis on the placed slice, with
the grid rebuilt at three M5 pitches, shows what fewer stacks would cost:

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - Stacks on VDD
     - Drop at cells, VDD / VSS (SS power)
   * - 1.35 um (used)
     - 27,404
     - 0.24% / 0.26%
   * - 2.7 um
     - 13,538
     - 0.48% / 0.54%
   * - 5.4 um (kit)
     - 6,954
     - 0.96% / 1.16%

The drop grows with the pitch, because the M1 and M2 rails between stacks
carry most of it. Halving the stacks would leave no margin to the slice's
0.5% share, so the grid stays as it is for now.

Detailed route, ECO and results
-------------------------------

The slice now stops after four detailed-route passes (14,352, 3,788, 2,986
and 202 violations) and the top after two (33,292 and 19,997). The ECO stage
swaps threshold voltages only, so no cell moves and no wire changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS) before / after ECO
     - Hold (FF) before / after ECO
     - Slew misses before / after
   * - ``cvo_slice``
     - -59.7 / +20.4 ps
     - +6.6 / +6.6 ps
     - 107 / 86
   * - ``cvo_top``
     - -116.5 / -29.1 ps
     - -23.0 / -15.0 ps
     - 280 / 168

.. code-block:: text

   SIGNOFF FAIL cvo_slice (not signed off): 20 passed; failed: grid, ir, slack; open: routing, drc, lvs, electrical
   SIGNOFF FAIL cvo_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions; open: structure, crossings, routing, ir, lvs, slack, clocks, electrical, levels, record

The slice's grid, ir and slack now pass, and they and the top's thirteen
failed checks failed only on pending rows that no longer fail; those rows are
removed. The slice's IR drop reads 0.149% in sign-off.

Project checks on the routed netlists:

- ``make flat_timing``: setup -232.7 ps (SS, func, 612 endpoints), hold
  -19.9 ps (FF, func) and -15.3 ps (FF, shift), not met. The top was built
  against slice views from the slice's clock tree.
- ``make clock_skew``: insertion 768.5 ps against 600 ps, skew 242.3 ps over
  all sinks and 179.8 ps over the flops against 100 ps, not met.
- ``make latency``: 17 cycles on 40 results (limit 18); 24 edge results 19 to
  23 cycles from their last actual read, a listed miss.
- ``make scan_shift`` and ``make four_state`` pass at both levels; SLVT share
  2.2% (slice) and 7.1% (top); compliance 0, 0, 0 on the slice, but 26 trunk
  segments off M6 and M7 on the top, not met.

Not run or unchecked
--------------------

- The top's ``drc`` check ran alone and had not ended at this stop.
- ``make signoff`` was not run from a clean checkout: the top of this run was
  built against slice views from the slice's clock tree, whereas
  ``make signoff`` writes them from the routed slice.
- At the top, mutant 100 (``second_valid`` inverted in the slice's
  ``sum_stripe`` logic) survives. By reasoning and a probe simulation it
  changes no output of the top, because the stripe register loads at most once
  in 97 cycles, but the prover stopped at its limit. The slice bench catches
  it.
- An ECO that added buffers and rerouted the touched nets left the router with
  712,860 markers early in its first pass, so hold and slew misses that VT
  swaps cannot mend stay open.
