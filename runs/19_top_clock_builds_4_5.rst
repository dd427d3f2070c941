Top clock builds 4 and 5
========================

Builds 4 and 5 of the top's clock tree under the plan's section "Clocking",
on the routed slice of build 1 (run record "Slice clock tree without
balancing"), judged at the clock-tree stage and at global route. Figures
are at SS with the 1.05 late derate and the flow's estimated wires unless a
line says otherwise; the flow estimates every clock wire at M6's
minimum-spacing capacitance, 0.265 fF/um, where the routed trunk with its
spacing rule reads 0.143 fF/um (run record "Top clock builds on the new
slice tree").

Builds
------

- Build 4: build 3 with the groups west of column 0 (the west strip and the
  west end of the channel, 10 roots, 346 sinks) fed from a tap of their own,
  ``clk_core_local_west``, on the input net of ``clk_trunk_west_0`` beside
  that buffer, through a repeater ``clk_core_local_west_repeat`` half way to
  the mean of the groups' roots, on the inward lane. In build 3 these roots
  hung on column 0's tap, whose net reached 14 roots up to 110 um west of
  the column, with up to 67 ps of wire. The top's hold repair at global
  route now prints its progress (``-verbose``), since build 3's printed
  nothing for 100 minutes.
- Build 5: build 4 with the same feed on the east side
  (``clk_core_local_east``, on the input net of ``clk_trunk_east_3``, for the
  3 roots east of column 3), so that the two 183 um branches carry equal
  loads.

Clock-tree stage
----------------

.. list-table::
   :header-rows: 1

   * - Tree stage, after repair
     - Build 3
     - Build 4
     - Build 5
   * - slice pins
     - 461.7 to 464.9 ps
     - 461.7 to 471.5 ps
     - 468.8 to 471.5 ps
   * - slice flop window
     - 602.4 to 638.5 ps
     - 602.4 to 645.1 ps
     - 609.5 to 645.1 ps
   * - top registers
     - 589.2 to 693.2 ps
     - 589.3 to 679.6 ps
     - 593.3 to 676.4 ps
   * - top registers outside the window
     - 2,151 of 3,586
     - 1,484
     - 1,212
   * - port registers, farthest from their group's mean, SS and FF
     - 13.7 and 13.1 ps
     - 13.7 and 13.1 ps
     - 13.7 and 13.1 ps (group 0_port_gated_1)
   * - setup, hold after the stage's repair
     - -369.0, -92.6 ps
     - -354.0, -100.4 ps
     - -369.9, -92.8 ps
   * - ``make clock_skew``, top at the tree stage, slice routed: insertion,
       skew over all 39,994 sinks
     - not run
     - 679.6 ps (FAIL), 90.4 ps
     - 676.4 ps (FAIL), 83.1 ps

The flat figures come from ``make clock_skew CLOCK_STAGE_SLICE=6_final
CLOCK_STAGE_TOP=5_cts``: the top's netlist and SPEF as the flow estimates
them at the tree stage, the slices' routed netlist and SPEF. In both builds
the latest sink is a register of the west strip's port gates and the
earliest a register of column 3 (build 4) or of column 3's early group
(build 5).

In build 4 the west tap's pin at the far end of the west 183 um branch made
columns 0 and 1 later than columns 2 and 3 by about 7 ps, which is the
repeater model's figure for one more pin at the end of that branch
(2.3 fF against the branch's 2.8 kOhm of wire and the driver). Build 5's
east tap evens this out, so that every slice pin is about 7 ps later than in
build 3. ``make clock_stages CLOCK_STAGE=5_cts`` on build 5 (top view):

.. code-block:: text

   stage                     count  arrival in min/mean/max  arrival out              cell delay               wire delay in
   trunk repeater                5      7.6   112.2   220.4     32.3   142.0   251.7     24.7    29.8    31.4      7.6    20.5    23.9
   trunk centre                  2    281.1   281.1   281.1    316.1   316.2   316.2     35.1    35.1    35.1     29.3    29.3    29.3
   trunk west/east               4    378.5   379.0   379.4    414.0   414.4   414.9     35.4    35.4    35.5     62.4    62.8    63.2
   trunk column                  8    437.7   438.7   439.9    465.1   466.3   467.8     27.5    27.6    27.9     23.4    24.2    25.9
   slice clock pin               8    468.8   469.8   471.5        -       -       -        -       -       -      3.3     3.6     3.8
   top local buffer              9    378.8   422.2   439.6    412.0   452.8   474.5     23.3    30.7    36.2      7.1    30.0    63.3
   top balance delay            98    448.9   495.0   573.5    470.3   517.5   598.5     16.4    22.4    35.3      0.1     4.4    59.4
   top group root               50    494.7   529.5   599.4    519.8   551.7   619.2     19.1    22.2    32.7      0.4    10.4    62.5
   top tree buffer             125    520.2   560.7   589.0    539.5   582.1   615.2     16.9    21.4    32.7      0.4     1.4     4.9
   top clock gate CLK          294    562.2   600.2   635.5                                                        0.4     7.0    25.7
   top clock gate GCLK         294                             592.6   632.9   674.7     23.5    32.6    40.0
   top leaf buffer              43    574.8   587.1   607.9    597.1   613.7   626.7     16.8    26.7    43.2      0.7     3.4     8.2
   top flop CLK               3586    593.3   634.9   676.4        -       -       -        -       -       -      0.0     1.5    11.7

The west feed took 16 ps off the west strip's port gates, where the plan's
repeater figures had promised about 45: the repeater still drives one net
to all ten roots, over 113 um to the farthest, and its wire takes 62.5 ps to
the roots of the port gates. The chain of the latest register in build 5,
from ``reports/cts_top_window.txt``:

.. code-block:: text

   clk_core_group_0_port_gated_1: latest register u_distributor.u_buffer1.gen_entry[1].data[246]$_DFF_P_/CLK at 675.6 ps, 30.5 ps past the window, without delay buffers
     clk_core_local_west_repeat               BUFx12f_ASAP7_75t_SL   in   429.3 ps, wire   0.0 ps, cell  27.9 ps
     clk_core_group_0_port_gated_1            BUFx16f_ASAP7_75t_SL   in   519.6 ps, wire  62.5 ps, cell  32.7 ps
     clkbuf_0_clk_core_group_0_port_gated_1_net BUFx16f_ASAP7_75t_SL   in   552.7 ps, wire   0.4 ps, cell  25.1 ps
     clkbuf_1_1_0_clk_core_group_0_port_gated_1_net BUFx12f_ASAP7_75t_SL   in   582.6 ps, wire   4.8 ps, cell  27.0 ps
     clk_leaf_gate_59                         ICGx4_ASAP7_75t_SL     in   635.1 ps, wire  25.6 ps, cell  39.1 ps
     u_distributor.u_buffer1.gen_entry[1].data[246]$_DFF_P_/CLK                        in   675.6 ps, wire   1.4 ps

The four port gates' registers span about 200 um of the west strip from
north to south, so that their trees have two levels of the tree builder
above 22 gate copies, and a copy's leaf net takes up to 25.6 ps.

.. image:: images/top_build5_cts_west.png
   :width: 700
   :alt: build 5 at the tree stage, clock nets west of the west branch

Groups of column 3 that the balance step had set inside the window came 15
to 21 ps earlier after the stage's repair (build 4: the root of
``clk_core_group_6_gated_1`` 615.4 ps at the balance, 594.7 ps after
repair). The cause was not traced.

Global route
------------

Build 4's global route ended without overflow (530,594 um of wire, 7.5
minutes). Before repair, with the mode constants lifted, setup read -49.9 ps
and hold -110.4 ps. The setup repair left two endpoints on
``u_output_queue.res_valid`` at -335.8 ps, where Release 1.0 showed the same
endpoint at -406.6 ps in the same step and its summary after the mode
constants were restored read -5.8 ps; it was not traced further here. The
hold repair, now printing its progress, showed where build 3's had gone:

.. code-block:: text

   [INFO RSZ-0046] Found 2528 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -125.458 | -96025.898 | u_distributor.u_buffer1.gen_entry[1].data[190]$_DFF_P_/D
         390 |       0 |    1285 |            0 |    +0.0% | -95.879 | -69285.344 | u_distributor.u_buffer1.gen_entry[0].data[0]$_DFF_P_/D
         590 |       0 |    2102 |            0 |    +0.0% | -91.564 | -52842.281 | u_distributor.u_buffer1.gen_entry[1].data[200]$_DFF_P_/D
         990 |       0 |    1041 |            0 |    +0.1% | -91.564 | -22589.797 | u_distributor.u_buffer1.gen_entry[1].data[200]$_DFF_P_/D
        1390 |       0 |     737 |            0 |    +0.1% | -91.564 | -16033.212 | u_distributor.u_buffer1.gen_entry[1].data[200]$_DFF_P_/D
        1830 |       0 |    1350 |            0 |    +0.1% | -91.564 | -16033.212 | u_distributor.u_buffer1.gen_entry[1].data[200]$_DFF_P_/D

About 25 iterations a minute. The worst endpoint stayed at -91.6 ps from
iteration 470 on, and from iteration 1,390 the total stayed at -16,033 ps
while the buffer column still counted up, so the repair had stopped
converging; it was stopped after 1,830 iterations (110 minutes). Build 5's
global route was stopped with it at iteration 850 (-80.5 ps, -28,052 ps, the
same endpoint). Why the repair makes no step on that endpoint was not found:
its path runs from the port ``feat1_data[200]`` through the input buffer to
the register's D pin with 408 ps of setup slack at SS, and Release 1.0's
netlist carries a chain of hold buffers on the same path.

The violations lie where the west strip's port registers see the edge late
against the port budgets' reference. The feature inputs are timed against
the clock arrival at one top register near the mean (``input external
delay`` from that pin, with the minimum delay 0), and on global-route wires
at FF that register sees the edge 126 ps before the registers of the port
gates. ``report_checks`` on build 4's clock-tree database after a global
route without repair, FF, for the endpoint above:

.. code-block:: text

   reference:  clk_trunk_east_3/Y 261.8, clk_core_local_3/Y 298.0, ... clk_leaf_gate_195/GCLK 367.7,
               u_output_queue.entry_word[248]$_DFF_P_/CLK 368.9
   data:       feat1_data[200] 370.1, input21836/Y (BUFx2_L) 389.0, D 400.9
   capture:    clk_trunk_centre_west/Y 218.3
               clk_core_local_west/Y      82.2 (tap, with the 183 um branch to it)   300.5
               clk_core_local_west_repeat/Y  30.8                                      331.2
               clk_core_group_0_port_gated_1/Y  83.1 (the repeater's net to 10 roots)  414.4
               clkbuf_0_..._port_gated_1_net/Y  15.1                                   429.5
               clkbuf_1_1_0_..._port_gated_1_net/Y  17.3 (13 gate copies, 49.8 fF)     446.8
               clk_leaf_gate_61/GCLK  47.6                                             494.4
               CLK 495.4, hold 3.5, uncertainty 10.0, slack -107.9 ps

At SS on the tree stage's estimate the same registers were 30 to 50 ps late;
on global-route wires at FF, where the long clock wires keep more of their
delay than the cells, they are 126 ps late. Half of the top's 3,586
registers (1,800) sit west of column 0, their roots 330 to 390 um of clock
wire from the trunk's centre, and the feature inputs drive 1,060 of them,
those of the four port gates.

Cause and next build
--------------------

- The strip's feed is one repeater driving ten roots over up to 113 um (62.5
  ps at SS on the tree stage's estimate, 83 ps at FF on global-route wires),
  and the port gates' trees put two levels of the tree builder above gate
  copies spread over 200 um of the strip, with leaf nets of up to 25.6 ps.
  A feed of point-to-point segments ending in a buffer beside each group of
  roots, and a tree for the strip built like a slice's (branches within a
  load, no level of the tree builder above the copies), would take both
  long nets out.
- The edge taps hang at the far end of the 183 um branches and delay every
  slice pin by about 7 ps; a tap at the driver's end of the branch costs
  about 1 ps by the same model.
- A build must be judged on global-route wires at FF as well as at the tree
  stage at SS, since the strip's lateness against the port reference grows
  from 30 to 50 ps to 126 ps between the two.
- No build is routed: neither build 4's nor build 5's global route has a
  database, so no flat figure on extracted parasitics exists for the new
  top trees.

Hold repair at global route, continued
--------------------------------------

The same repair was run on build 4's clock-tree database after a global
route of its own, outside the flow: no setup step, the mode constants in
place, at 4 threads. At the flow's 20% buffer limit it stopped the same way
(-74.3 ps on ``gen_entry[1].data[199]``, the total fixed at -11,387 ps while
the buffer column counted on, at iteration 2,510, when it was stopped). At
40% it met its 20 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 2518 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -110.358 | -82993.953 | u_distributor.u_buffer1.gen_entry[1].data[199]$_DFF_P_/D
        2950 |       0 |    2907 |            0 |    +0.2% |    4.072 |     0.000 | ...
       final |       0 |    2951 |            0 |    +0.2% |  20.001 |   0.000 | u_distributor.u_buffer0.gen_entry[0].data[6]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2951 hold buffers.

The flow's repair at global route was therefore tried at 40% (commit
``b380f64``), with the functional paths repaired first with the mode
constants in place and the shift paths after them with the constants lifted
(commit ``57d6c35``), since 2,518 of the 2,528 violating endpoints had been
functional. Build 5's global route was run again with both, at 12 threads:

.. code-block:: text

   [INFO RSZ-0046] Found 2521 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -115.356 | -85629.547 | u_distributor.u_buffer1.gen_...
         480 |       0 |    1589 |            0 |    +0.0% | -84.835 | -54118.227 | ...
         730 |       0 |    2588 |            0 |    +0.0% | -80.540 | -35719.082 | ...
        1230 |       0 |    1153 |            0 |    +0.1% | -80.540 | -13777.815 | ...
        1350 |       0 |    1369 |            0 |    +0.1% | -80.540 | -13777.815 | u_distributor.u_buffer1.gen_entry[1].data[200]$_DFF_P_/D

It stopped converging in the same way, at -80.5 ps and -13,778 ps from
iteration 1,230, and was stopped at iteration 1,350 after about 80 minutes
(the functional step; the shift step never ran). So the limit alone does
not explain the stall in the flow's session. What differs from the run
outside the flow, which converged, is the flow's setup repair and
incremental route before the hold repair and the cells' padding, which the
flow applies and the run outside did not.

Two more runs outside the flow, on the same database, narrowed it down:

.. list-table::
   :header-rows: 1

   * - Hold repair after a fresh global route, build 4's tree
     - Threads
     - Limit
     - Result
   * - no padding
     - 4
     - 20%
     - stalled at -74.3 ps, -11,387.4 ps (stopped at iteration 2,510)
   * - no padding
     - 4
     - 40%
     - met the margin, 2,951 buffers, about 3,000 iterations
   * - padding as in the flow
     - 4
     - 40%
     - met the margin, 2,951 buffers
   * - padding as in the flow
     - 12
     - 40%
     - stalled at -74.3 ps, -11,387.4 ps from iteration 1,290 (stopped at
       1,770)

The padding makes no difference; at 12 threads, the count at which the
flow's top runs, the repair stalls at the same total as at 20%, while at 4
threads and 40% it converges. Both flow runs above were at 12 threads. Why
the thread count changes the repair's course was not found. The flow's
repair was set back to Release 1.0's form (20%, constants lifted), with its
progress printed. A global route of build 5 in the flow at 4 threads and
40% (the functional paths first) then ran its repair at about 20 iterations
a minute, as slowly as the flow's runs at 12 threads, and was stopped at
iteration 400 (-85.3 ps, -59,384 ps) at the end of the session; whether it
converges is not known.

Not checked
-----------

- No database of builds 4 or 5 after global route exists, so neither build
  was routed and ``make clock_skew`` on global-route or extracted wires was
  not run for them.
- The hold repair's stall at 12 threads was not traced to its cause, nor
  why the flow's session repairs five times more slowly than the runs
  outside it.
