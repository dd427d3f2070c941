Top clock builds on the new slice tree
======================================

The top's trunk and the clock of its own registers were rebuilt as the plan's
section "Clocking" describes, and three builds were judged at placement and
the clock-tree stage on the routed slice of build 1 (run record "Slice clock
tree without balancing"), whose views say that its flops see the edge 140.7
to 173.6 ps after its pin (the trunk buffer that drives the pin included).
Every figure here is the flow's estimate at SS with the derate. The flow
estimates every clock wire at M6's minimum-spacing 0.265 fF/um, while the
routed trunk with its spacing rule reads 0.143 fF/um, so the trunk's figures
run 20 to 30% over the repeater model, by about 100 ps at the slice pins.
Slice pins and top registers share the trunk up to the columns, so the
window test below is not biased by it, but the insertion is.

Builds
------

- Build 1: one buffer per branch on separate lanes of the channel (the run
  4 um south of its centre line, the branches 3 and 7 um north of it), a
  column buffer 3 um from each slice pin, a local tap per column for the
  top's registers, port and bus registers on roots of their own, a root for
  every clock gate, and a balance step that stops on a group's mean or on the
  slice flops' window. A repeater of its own sat below the centre pair.
- Build 2: build 1 without that repeater, so that the last run repeater
  drives the centre pair over a full step.
- Build 3: build 2 with each of the top's 37 RTL clock gates copied to the
  clusters of its registers, as in the slices (294 copies), the copies on
  the gate's root and the tree builder's levels above them.

.. list-table::
   :header-rows: 1

   * - Tree stage, after repair
     - Release 1.0
     - Build 1
     - Build 2
     - Build 3
   * - slice pins at placement
     - 490.0 to 491.3 ps
     - 472.3 to 473.4 ps
     - 461.6 to 462.7 ps
     - as build 2
   * - slice flop window
     - 
     - 614.0 to 650.1 ps
     - 602.4 to 638.5 ps
     - 602.4 to 638.5 ps
   * - top registers
     - 732.0 to 893.2 ps
     - 615.4 to 748.4 ps
     - 603.9 to 736.7 ps
     - 589.2 to 693.2 ps
   * - top registers outside the window
     -
     - not counted
     - 1,991 of 3,586
     - 2,151 of 3,586
   * - skew over the top's registers
     - 161.2 ps
     - 132.9 ps
     - 132.9 ps
     - 104.0 ps
   * - port registers, farthest from their group's mean, SS and FF
     -
     - 23.4 and 18.3 ps
     - 21.2 and 15.9 ps
     - 13.7 and 13.1 ps
   * - setup, hold after the tree stage's repair
     - -398.7, -102.8 ps
     - -387.9, -83.7 ps
     - -392.2, -83.3 ps
     - -369.0, -92.6 ps

.. image:: images/top_build2_place.png
   :width: 700
   :alt: the top placed in build 2, the feature buffers along the west strip

Stages of build 3
-----------------

``make clock_stages CLOCK_STAGE=5_cts CLOCK_STAGES_VIEWS=top`` on build 3's
clock-tree database, with the flow's estimated wires:

.. code-block:: text

   stage                     count  arrival in min/mean/max  arrival out              cell delay               wire delay in
   trunk repeater                5      7.6   112.2   220.4     32.3   142.0   251.7     24.7    29.8    31.4      7.6    20.5    23.9
   trunk centre                  2    281.1   281.1   281.1    316.1   316.1   316.1     35.0    35.0    35.0     29.3    29.3    29.3
   trunk west/east               4    372.4   372.5   372.5    407.4   407.4   407.5     35.0    35.0    35.0     56.3    56.4    56.4
   trunk column                  8    430.9   431.7   433.3    458.4   459.2   461.1     27.5    27.6    27.9     23.4    24.2    25.9
   slice clock pin               8    461.7   462.8   464.9        -       -       -        -       -       -      3.3     3.6     3.8
   top local buffer              5    430.9   431.6   433.0    460.8   465.6   468.9     28.3    34.0    36.1     23.4    24.2    25.6
   top balance delay            80    468.4   491.7   566.1    489.8   514.9   591.1     17.0    23.2    29.0      0.1     3.5    34.4
   top group root               50    495.3   524.2   592.0    514.5   547.2   611.8     19.2    23.0    33.2      0.4    15.0    67.1
   top tree buffer             125    514.9   556.5   599.6    535.9   578.0   632.3     17.0    21.5    32.7      0.4     1.4     4.9
   top clock gate CLK          294    559.8   601.2   652.6                                                        0.4     7.0    25.7
   top clock gate GCLK         294                             588.8   633.8   691.6     23.5    32.6    40.0
   top flop CLK               3586    589.2   639.9   693.2        -       -       -        -       -       -      0.0     1.5    11.7

The 183 um branches take 56.4 ps of wire in the estimate, where the model's
wire terms at the routed trunk's r and c give 36.8 ps, and the group roots up
to 67.1 ps of wire from their taps.

Cause
-----

With the slice's tree shorter by 57 to 91 ps, the top's own registers became
the latest sinks. In build 2 every group behind a large RTL gate arrived
after the window without a single delay buffer: the four port gates of 265
registers each in the west strip at up to 736.7 ps, the bus gate of 263
registers at 661.2 ps, and the west gate of 263 registers at 688.9 ps. The
bus gate's latest register shows the chain: the bus tap at 432.5 ps, its root
at 465.4 ps, the RTL gate (ICGx1_R) 40.6 ps, and three levels of the tree
builder below it. The west strip's groups also hang on a tap net that drives
14 roots up to 110 um west of column 0, with 53.4 ps of wire, and the feature
buffers (``u_distributor.u_buffer0`` and ``1``, 2,824 cells) spread along
the west strip up to 200 um from that tap.

Build 3 took 43.5 ps off the latest top register and brought the bus gate's
registers inside the window (612.7 to 633.9 ps). The groups on column 0's tap
stay late: the root of the west gate of 263 registers sees 62.5 ps of wire
from the tap, whose net now reaches 14 roots up to 110 um west of the column,
and the four port gates arrive at 661.3 to 693.2 ps, 23 to 55 ps after the
window, without delay buffers. Groups of columns 1 and 3 came 4 to
13 ps early, where the balance step stopped on their mean after one delay
buffer. The count outside the window rose because the early groups now
count as well. The next step is a feed for the west strip's roots that does
not hang on column 0's tap net, such as a repeater of the tap toward the
strip.

Build 3's global route ended without overflow (530,718 um of wire, GRT-0229
did not recur). Its setup repair left two endpoints at -340.7 ps, both on
``u_output_queue.res_valid``, whose cause was not traced, and its hold
repair, 2,477 endpoints at -111.0 ps, printed no step in 100 minutes and was
stopped, so build 3 has no global-route database.

Not checked
-----------

- Build 2's global route stopped in the repair's incremental route with
  GRT-0229 (a vertical edge usage of 65535 in the gcell at about (687, 204)
  um, beside column 3's southern slice pin), where a column buffer now drives
  a 3 um stub into the slice pin with the trunk's rule. The trial of Release
  1.0's topology with the rule had passed. Not repaired.
- No build was routed, so no flat ``make clock_skew`` on extracted
  parasitics exists for the new trees.
- ``scripts/clock_groups.tcl`` does not know the new group names (``_port``,
  ``_bus`` and ``_gated_<n>``), so that probe misses those groups.
