Slice clock tree without balancing
==================================

In Release 1.0 a slice's flops saw the edge 197 to 265 ps after its clock pin,
through six or seven stages, and the tree builder's balancing chains between
the 65 RTL clock gates' subtrees and the free registers took about 70 ps at
the mean. The slice's tree is now built by ``flow/slice_clock_tree.tcl``, as
the plan's section "Clocking" describes: a root, four quadrant buffers, branch
buffers of at most 40 fF and leaves of at most 12 fF, where a gated cluster's
leaf is a copy of its RTL gate (ICGx4_SL) and a free cluster's a BUFx8_SL. The
SRAMs hang on a root of their own beside the main root, with a feeder at each
SRAM column and a tap beside each clock pin.

Trial 0 and build 1
-------------------

Trial 0 ran the clock-tree stage and global route on the eighth pass's
placement with the leaves halved by count, to measure the stages for the
budget. Build 1 cuts the quadrants at even estimated load, after the review of
the revised proposal (design review, section "Review of the revised clock
proposal"), and was taken to GDS at 8 threads from the same placement. The
placement, floorplan and power grid are those of Release 1.0.

.. list-table::
   :header-rows: 1

   * - Slice, SS
     - Release 1.0
     - Trial 0
     - Build 1
   * - tree-stage flops from the port (SDC driver)
     - 245.8 to 314.9 ps
     - 184.4 to 217.5 ps
     - 189.5 to 215.7 ps
   * - tree-stage flop skew
     - 69.1 ps
     - 33.1 ps
     - 26.2 ps
   * - tree-stage SRAMs
     - 153.4 to 240.6 ps
     - 177.8 to 190.7 ps
     - 178.1 to 191.4 ps
   * - setup after the tree stage's repair
     - +14.1 ps
     - +4.6 ps
     - +9.2 ps
   * - setup, hold after global route (estimated)
     - 
     - +40.6, +0.3 ps
     - +46.2, +5.0 ps
   * - routed flops from the pin (``clock_window.txt``)
     - 197.4 / 234.3 / 264.7 ps
     -
     - 140.7 / 154.4 / 173.6 ps
   * - routed SRAMs from the pin
     - 105.0 to 208.6 ps
     -
     - 134.6 to 170.0 ps
   * - final setup, hold (extracted)
     - +105.6, 0.0 ps
     -
     - +94.3, +4.6 ps
   * - cells without fill and taps
     - 39,101
     -
     - 38,022
   * - hold buffers
     - 3,845
     -
     - 3,139
   * - clock gates
     - 65
     -
     - 392

The routed flops see the edge 57 to 91 ps earlier than in Release 1.0, and the
latest 173.6 ps after the pin, where the budget allows 170 ps from the pin (the
window's figure counts the trunk buffer that drives the pin, which the budget
puts at the top). Detailed routing took 35 minutes at 8 threads and ended with
no violation, against two hours for Release 1.0's slice.

.. image:: images/slice_tree_build1_clock.png
   :width: 600
   :alt: the routed slice's clock nets, root, quadrant buffers and leaves

Sign-off
--------

``signoff run signoff/cvo_slice.toml`` on build 1 passed every check but
``record``: equivalence with the copied clock gates, the bench on the
netlists, LVS, DRC, slack at both corners in both modes (setup +94.3 ps,
hold +4.2 ps), clocks, power (41.924 mW) and the mutants. ``record`` failed
because three figures moved more than 2% from runs/signoff.csv, as a new
tree should move them:

.. code-block:: text

   fail cell_area_um2: 5075.7, recorded as 5180.9 (within 104)
   fail timed_endpoints: 23270, recorded as 22616 (within 452)
   fail wire_length_um: 4.5e+05, recorded as 4.5988e+05 (within 9.2e+03)

The run was repeated with ``--record``, which renewed the slice's row of
runs/signoff.csv, and gave SIGNOFF PASS for ``cvo_slice`` (28 checks passed).
The top was not signed off on this slice.

Stages
------

``make clock_stages CLOCK_STAGES_VIEWS=slice`` on the routed slice, arrival
from the port with the constraints' driver, SS with the derate:

.. code-block:: text

   stage                     count  arrival in min/mean/max  arrival out              cell delay
   slice trunk root              1     32.7    32.7    32.7     64.3    64.3    64.3     31.6    31.6    31.6
   slice quadrant                4     70.9    72.4    73.7    100.9   103.3   105.3     30.0    30.9    31.9
   slice branch buffer          35    104.7   111.5   117.3    134.9   142.9   151.0     27.7    31.4    34.1
   slice leaf gate CLK         392    137.5   147.0   160.1
   slice leaf gate GCLK        392                             164.2   176.3   193.4     23.5    29.3    33.6
   slice leaf buffer            38    140.6   147.9   158.1    169.0   179.0   191.9     28.0    31.1    33.8
   slice flop CLK             4543    164.8   178.5   197.8
   SRAM clk pin                  8    158.4   173.1   193.9

   leaf loads                    count  net fF min/mean/max      cell delay min/mean/max  over 12 fF
   slice leaf gate                 392      3.3     8.1    11.6     23.5    29.3    33.6       0
   slice leaf buffer                38      4.2     8.7    12.2     28.0    31.1    33.8       1

   SRAM offset  flops  earliest     mean  lead max/min  SRAM arrivals by name
   cvo_slice    4543     164.8    178.5    6.4 -29.0  170.2 160.5 158.4 164.4 193.9 181.9 174.0 181.7

The extracted arrivals are 18 to 25 ps below the tree stage's estimate. The
flops spread by 32.9 ps, and every sink of the slice by 39.3 ps, inside the
budget's 40 ps. The SRAMs spread by 35.4 ps, over the 15 ps that the plan
allows: the east column's four (``g_store[4]`` to ``[7]``) arrive about 20 ps
after the west column's, and the southern SRAM of each column is the latest.
Their taps see up to 48.7 ps of wire delay on the feeder's net, which runs
141 um along the column, and the east feeder's global route carried 126 um
more than its column's length. The latest SRAM is 29.0 ps after the slice's
earliest flop, against the 10 ps that the plan allows.

Trunk layers
------------

``make compliance`` on the routed slice counts five trunk pieces below M5
and M6, where Release 1.0's slice had none:

.. code-block:: text

   trunk: clk_trunk_root_net on M4 from (82.653 176.208) to (86.673 176.232)
   trunk: clk_trunk_root_net on M2 from (77.511 176.184) to (79.326 176.202)
   trunk: clk_trunk_root_net on M4 from (79.305 176.112) to (82.677 176.136)
   trunk: clk_trunk_root_net on M4 from (86.649 176.112) to (108.849 176.136)
   trunk: clk_core on M4 from (86.400 203.040) to (89.784 203.064)

The two northern quadrant buffers sit at about the same height (176 um), and
the router joined them to the root's net by a horizontal run on M4 instead
of M6. The pin's net leaves the M4 pin by a 3.4 um jog. The top's trunk-stub
stage (``flow/trunk_fix.tcl``) was tried on the slice: its four rounds each
blocked the pieces and routed the two nets again, the router moved the run
by a track or two each time and kept it on M4, and the last round left eight
router markers, so the slice's ECO reads the route fix's database again. The
stage now retries on a pin without an access point as the route fix does,
since its first round stopped with DRT-1231 on a scan-enable pin.

A tap between the two clock pins of each pair of SRAMs was also tried at the
tree stage, to shorten the feeders' nets. Its 47 um of leaf wire to the two
pins took 48 to 54 ps in the estimate, so it was not built.

Not checked
-----------

- The trunk pieces above fail the compliance count. A placement of the
  northern quadrant buffers off one row, or a fixed M6 track for the root's
  run, was not tried.
- The SRAM window of the plan is missed as described above.
- The top has not been routed on this slice, so no flat figure exists.
