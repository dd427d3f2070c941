MENDIP-CVO plan
===============

MENDIP-CVO is the cost-volume occlusion estimator of a video frame-interpolation
accelerator. For every pixel of a quarter-scale frame-0 feature map it correlates
the pixel's 32 INT8 features with the 7x7 neighbourhood of the same position in
frame 1, keeps the best and the second-best match, and flags occlusion where the
best is weak against the runner-up. It is built on ASAP7 as eight identical
hardened slices (``cvo_slice``) and a top (``cvo_top``), with ``clk_core`` at
1.0 GHz and the register port on ``clk_fabric`` at 500 MHz.

This plan is the specification of the function, the schedule and the physical
design. What is seen at the ports and registers is in the interface note (MENDIP-CVO interface). The
reference model in ``model/cvo_model.py`` is bit-exact with both.

Function
--------

For a frame-0 pixel at column x and row y, candidate ``(dx, dy)`` with
``dx, dy`` in -3 to 3 is the frame-1 pixel at column ``x+dx`` and row ``y+dy``.
Its score is the dot product of the two 32-channel feature vectors:

.. code-block:: text

   score(dx, dy) = sum over c of f0[y][x][c] * f1[y+dy][x+dx][c]

Each feature is a signed 8-bit integer, so a score lies in -520,192 to 524,288
and is held as 21 bits signed. A higher score is a better match.

A candidate outside the frame (column outside 0 to WIDTH-1 or row outside 0 to
HEIGHT-1) is excluded from both searches, and the result's ``EDGE`` flag is set.
The candidate ``(0, 0)`` is always inside, so every pixel has a best match.

Candidates are numbered in scan order, ``index = 7*(dy+3) + (dx+3)``, dy outer
and dx inner.

- ``best`` is the highest score among the included candidates. Of equal scores
  the lowest index wins.
- ``second`` is the highest score among the included candidates whose ``dx`` or
  ``dy`` differs from the best's by more than one, that is, outside the best's
  3x3 neighbourhood. If there is none, ``second`` is -1,048,576 (the lowest
  21-bit value), which passes both tests below for any positive ``best``.
- ``RATIO_FLAG`` is set when ``best <= 0``, or when
  ``second * 256 >= best * RATIO``, with ``RATIO`` unsigned 8 bits. The products
  need 30 bits signed.
- ``MARGIN_FLAG`` is set when ``best - second < MARGIN``, with ``MARGIN``
  unsigned 20 bits and the difference 22 bits signed.
- ``OCCLUDED`` is set when either flag is.

The result word is given in the interface note, section "Results".

Throughput and the size parameter
---------------------------------

A slice reads one candidate a cycle. With ``DOT_CHANNELS = 32`` it scores one
candidate a cycle and finishes a pixel every 49 cycles. With
``DOT_CHANNELS = 16`` each candidate takes two cycles from one read, and a pixel
98 cycles. Eight slices then give:

.. list-table::
   :header-rows: 1

   * - DOT_CHANNELS
     - Slot period (cycles)
     - Pixels per second
   * - 32
     - 49
     - 8 / 49 ns = 163 M
   * - 16
     - 98
     - 8 / 98 ns = 82 M

4K output at 120 Hz with every other frame interpolated needs
3840 x 2160 / 16 x 60 x 2 = 62 M pixels a second for the forward and backward
volumes, so both settings are enough. ``DOT_CHANNELS`` moves the slice size most.
It is set to the value whose placed slice, hold and tree buffers included, lies
nearest 26,000 cells. The counts and the choice are in the section "Sizing".

Stripes and the feeder
----------------------

The feeder cuts each frame into stripes of 58 output columns, ``NS =
ceil(WIDTH/58)`` of them. At 960 x 540 there are 17, the last one 32 columns wide.
A frame-1 stripe row carries three extra columns on each side where the frame has
them (64 beats inside the frame). The feeder delays frame 0 by three rows, so the
7x7 window of each frame-0 row is in the slice when its beats arrive, and hands
consecutive stripes, counted on across frames, to consecutive slices. The order
that the block relies on is listed in the interface note, section "Feature streams".

Why the feeder's rules are as they are:

- Frame 1 may lead frame 0 by at most five rows on a slice. The slice has eight
  row stores, and frame-1 row r+5 needs the store of row r-3, which frees only
  when frame-0 row r is done. A longer lead would let frame 1 block the stream
  while frame 0 of another slice waits behind it.
- A slice's next stripe starts only after its previous one on the same stream,
  because a slice holds one stripe's row counts at a time per stream.
- Consecutive stripes go to consecutive slices across frames, so that a frame of
  17 stripes does not give slice 0 three stripes and the others two.

Slice
-----

Ingress and credits
~~~~~~~~~~~~~~~~~~~

The top sends beats on one broadcast bus with a valid bit for each slice. A slice
has a frame-0 queue of four beats and a frame-1 write buffer of two beats. The top
holds a credit counter for each queue and sends a beat only when its slice has a
credit. The slice returns one credit (a one-cycle pulse on ``credit_frame0`` or
``credit_frame1``) when a beat leaves its queue: a frame-0 beat when its pixel
starts, a frame-1 beat when it is written to its row store. After a core reset the
counters start at zero, and every slice returns its full count, one pulse a cycle,
once it has left reset.

Each slice counts the beats of the stripe row in progress on each stream. A row
ends on its expected count, computed from the beat's stripe index and the
committed WIDTH. A ``last`` flag anywhere else, or missing on the expected last
beat, sets the slice's sticky error bit. Rows are counted with HEIGHT to find the
end of a stripe.

Line buffer and row rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice holds eight frame-1 rows in eight 64x256 SRAMs, one row per macro. The
slice counts frame-1 rows globally, on across its stripes and frames, and global
row g goes into macro ``g mod 8``. A frame-1 beat of column c of stripe s is
written at address ``c - 58s + 3``, so the stripe's leftmost frame column sits at
address 3 and the SRAM address of candidate ``(dx, dy)`` of frame-0 column x is
``x - 58s + 3 + dx``.

Frame-0 rows are counted on the same global scale. Global frame-1 row g may be
written only when every frame-0 row up to global row g-5 is done, that is, every
pixel of it has read all its candidates. The old content of the macro, row g-8, is
then needed by no remaining window: within its own stripe its last user is row
g-5, and a window never reaches across a stripe boundary. The filling macro is
therefore never read. The rotation runs on across a change of stripe with no gap.

A frame-0 row r of a stripe with global base b is ready when frame-1 rows up to
global ``b + min(r+3, HEIGHT-1)`` have been written in full. The rows above it
are still present by the rule above.

Pixel schedule
~~~~~~~~~~~~~~

A slice starts a pixel only on its ``slot_go`` pulse. It raises ``slot_ready``
when its frame-0 queue has a beat and the beat's row is ready. The signal only
falls on a pulse, so the top may act on a copy that is a few cycles old. The
slot schedule, not the slice, keeps the pixels of one slice a full period apart.
The top gives slice k its pulse only at phase ``6k`` of the 49-cycle slot
period (``12k`` of 98 at 16 channels), and only when it has taken a credit of the
output queue for the result. Slices therefore start on distinct phases, and their
results never meet at the merge.

A pixel reads its 49 candidates in 49 consecutive cycles (98 at 16 channels, one
read every other cycle), dy outer and dx inner. The 256-bit frame-0 pixel is held
in the pixel register for the whole pixel.

.. list-table:: Latency of one pixel. Each stage's register is loaded at the end of its cycle, and cycle 0 ends at the edge on which the SRAM takes the last candidate's address.
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - SRAM read
   * - 1
     - 8:1 read select into the candidate register
   * - 2 to 5
     - dot product: 32 signed 8x8 products and the adder tree
   * - 6
     - tracker compare-and-select of best score and index, score bank write
   * - 7 to 9
     - second-best search outside the best's 3x3 neighbourhood. Cycle 7 takes
       the masked scores and the best before the next pixel overwrites the bank.
   * - 10
     - summary register at the slice edge (``sum_``)
   * - 11
     - result bus register in the central channel
   * - 12
     - merge register in the east strip
   * - 13 to 14
     - ratio and margin tests, packing
   * - 15
     - output queue
   * - 16
     - output register driving ``res_data``

With ``res_ready`` high and the output queue empty, the output register takes a
result at the end of cycle 16, so it reaches ``res_data`` 16 cycles after the
edge of its last candidate's read, against the 18 allowed. At 16 channels
the dot product takes one more cycle to add the two halves, giving 17. The spare
cycles are for repeater flops that placement may call for. Results of every slice
have the same latency.

Slice ports
~~~~~~~~~~~

Every input of ``cvo_slice`` goes straight to a register, and every output comes
straight from one, so the slice's port budgets are simple halves of the wire
between the slice edge and the channel registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock.
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous low-active reset from the top's reset pipeline. Minimum
       length 8 cycles.
   * - ``bus_valid``
     - in
     - 1
     - Beat for this slice on the bus.
   * - ``bus_frame``
     - in
     - 1
     - 0 for frame 0, 1 for frame 1.
   * - ``bus_last``
     - in
     - 1
     - Last beat of a stripe row.
   * - ``bus_stripe``
     - in
     - 5
     - Stripe index.
   * - ``bus_data``
     - in
     - 256
     - Features.
   * - ``credit_frame0``
     - out
     - 1
     - One frame-0 credit returned.
   * - ``credit_frame1``
     - out
     - 1
     - One frame-1 credit returned.
   * - ``slot_ready``
     - out
     - 1
     - A pixel can start.
   * - ``slot_go``
     - in
     - 1
     - Start the next pixel.
   * - ``sum_valid``
     - out
     - 1
     - Summary of one pixel, for one cycle.
   * - ``sum_best``
     - out
     - 21
     - Best score.
   * - ``sum_second``
     - out
     - 21
     - Second-best score outside the best's neighbourhood.
   * - ``sum_dx``, ``sum_dy``
     - out
     - 3 each
     - Best displacement plus 3.
   * - ``sum_edge``
     - out
     - 1
     - Some candidate excluded.
   * - ``sum_stripe``
     - out
     - 5
     - Stripe of the pixel.
   * - ``sum_error``
     - out
     - 1
     - Sticky feeder error.
   * - ``cfg_width``, ``cfg_height``
     - in
     - 11 each
     - Frame size in use. Changes only at a frame boundary.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains, stitched by the flow. Outputs are tied low in the RTL.
   * - ``scan_en``
     - in
     - 1
     - Scan shift. Also the test enable of the slice's clock gates.
   * - ``test_mode``
     - in
     - 1
     - Test mode. With ``scan_en`` it keeps the SRAMs disabled during shift.

The summary fields (``sum_best``, ``sum_second``, ``sum_dx``, ``sum_dy``,
``sum_edge`` and ``sum_stripe``) change only in the cycle in which ``sum_valid``
is asserted, and hold their values in every other cycle until the next summary.
After a reset they are not defined until the slice's first summary.

Top
---

Feature distributor
~~~~~~~~~~~~~~~~~~~

Each stream enters through a two-beat input buffer whose ready is a register. An
arbiter in the west strip issues at most one beat a cycle onto the bus, taken
from a stream whose head beat's slice holds a credit for that stream. When both
can go, the stream that did not go last time goes. A blocked frame-1 beat
therefore never blocks frame 0. The bus carries 263 bits (data, frame, stripe,
last) and a valid bit for each slice, and is registered in the west strip and
again in the middle of the central channel. At 32 channels the slices need
about 0.34 beats a cycle together, a third of the bus, and at the built 16
channels about half that.

Slot timer, output queue and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A free-running counter of the slot period gives each slice its phase. A slot
pulse takes one credit of the 16-entry output queue, and the credit returns when
the result leaves at ``res_``. From ``slot_go`` to the queue a result takes
49 + 16 cycles at 32 channels, so about 65 / 6 = 11 results are in flight when
every slice is busy. Sixteen entries hold them with room to spare, so
``res_ready`` held high never throttles the block, and ``res_ready`` held low
stops new pixels before any result would be lost.

The summaries of the eight slices arrive on distinct cycles. They are registered
in the channel, merged into one register in the east strip, tested, packed and
queued.

Occlusion decision
~~~~~~~~~~~~~~~~~~

The decision computes both products and the difference of the Function section
over two cycles, with ``RATIO`` and ``MARGIN`` taken from one register set in one
cycle, so a result never mixes two commits.

Configuration and status crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit crosses to ``clk_core`` as held data with a four-phase request and
acknowledge, each through a two-stage synchronizer. The fabric side loads the held
set only while its handshake is idle and the synchronized acknowledge is low, so
the set is stable whenever the core can sample it, and a fabric reset clears the
request but not the held set. The core side takes the set on the rising edge of
the synchronized request, applies ``RATIO`` and ``MARGIN`` at once, and keeps a
changed size pending until the frame boundary defined in the interface note,
section "Commit". It raises the acknowledge when every field has taken effect,
and drops it when the request falls.

Snapshots cross the other way on the same scheme, with the held set in the core
domain. The core copies counters, status and size into the held set on the edge
that raises its acknowledge, and never while its reset is asserted.

A core reset clears the core's acknowledge and applied state while the fabric
side may already hold the acknowledge in its synchronizer. The fabric side
therefore watches ``rst_core_n`` through a ``clk_fabric`` synchronizer of its own.
When that synchronizer shows the core in reset before a handshake has closed, the
fabric side raises the request again, or keeps it high, and counts the core's
acknowledge only after it has seen it low and the core out of reset. The core
takes a request that is high after its reset, so a commit is carried out again
from the held set, and a snapshot is copied again with the counters at their
reset values. After the acknowledge has fallen, the fabric side waits one more
cycle before it closes, because the acknowledge's synchronizer can show the
reset a cycle ahead of the reset's own synchronizer. A core reset that reaches the
fabric side only after the close finds the transfer complete, which the
interface note gives as the last three ``clk_fabric`` cycles of the busy bit.

The busy times follow from the synchronizers. Each crossing takes at most three
cycles of the receiving clock, and the fabric side needs one cycle to drop the
request and two to close. A commit takes the set one core cycle after the
synchronized request, and the acknowledge rises when the settle count of four
cycles has run out and no result decided with the old pair is left, at the
earliest six core cycles after the take. A size change applies at the boundary
and then waits for the stripe count, at most 32 cycles for 32 stripes, and the
settle count. This gives at most 9 ``clk_fabric`` and 44 ``clk_core`` cycles for
a commit and 9 and 8 for a snapshot, rounded up by one of each in the interface
note.

The frame boundary is found by the frame tracker from the beats
on the bus and the results taken. It counts, for each slice and stream, the
beats of the open stripe row and the completed rows of the stripe in progress,
and it counts the frame-0 beats issued but not yet answered at ``res_``. Two
counts tell frames apart when the feeder has begun later frames on other slices:

- For each slice, the frame-1 stripes completed minus the frame-0 stripes. The
  feeder order keeps it at 0 or 1.
- For each pair of neighbouring slices k and k+1 (slice 7 and slice 0 included),
  the frame-0 stripes done on slice k that have a successor in their frame, minus
  those done on slice k+1 that have a predecessor. Stripe s+1 of a frame always
  lies on the slice after that of stripe s, and each slice takes its stripes in
  order, so the count is the number of frames with a stripe done on one slice
  of the pair and not yet on the other, with its sign telling which.

The block is at a frame boundary when no stripe row is open, no stripe is in
progress, both counts are zero everywhere and no pixel is outstanding. The pair
count has 16 bits, so a feeder would have to let one slice run more than 2^15
frames ahead of its neighbour before the count wraps. After a reset nothing has
been accepted, so the boundary holds from the first cycle.

Resets
------

Each reset pin passes through a two-stage synchronizer on its own clock, which
times both edges. In ``test_mode`` the synchronizer is bypassed so that the tester
controls the reset.

On the core side the synchronized reset first clears the registers that drive
``feat0_ready``, ``feat1_ready`` and ``res_valid``. One cycle later the internal
reset reaches the top's logic and, through three pipeline registers, the slices.
No port accepts or offers a transfer while the logic behind it is in reset, and no
ready output moves asynchronously into the feeder or the warp engine.

Minimum length of ``rst_core_n``: two synchronizer cycles, one cycle for the
ready registers, one for the internal reset, three for the pipeline to the
slices, and one for the slices' own reset, eight cycles, doubled to 16 so that a
reset pulse whose edges fall next to clock edges still reaches every register
for at least one cycle with margin. The fabric side's synchronizer of the pin
must see it too, which two ``clk_fabric`` cycles ensure, doubled to 4. The
handshakes then need nothing more, because the core's acknowledge stays low from
the reset until the core has taken the request again.

Minimum length of ``rst_fabric_n``: two synchronizer cycles, one for
``ahb_hreadyout`` and one for the register logic, four cycles, doubled to 8.

A core reset alone drops all pixel traffic, as in the interface note, section
"Resets in detail", and leaves the fabric side running. The commit and snapshot
handshakes recover from a reset of either side. After a fabric reset each side
waits for the other's signal to fall before it starts again, and after a core
reset the fabric side resends an open request, as described under
"Configuration and status crossings".

Errors
------

A feeder error (a misplaced or missing ``last`` flag) sets a sticky bit in the
slice, seen in ``SNAP_STATUS``. The slice goes on with the expected beat count, so
it never hangs. A row with the expected number of beats leaves only that
stripe's results undefined. A row of any other length leaves the slice's later
results and the frame boundary undefined. Recovery is a core reset.

Clocking
--------

``clk_core`` and ``clk_fabric`` both enter at the south-west corner.
``clk_fabric`` clocks only the AHB slave and the fabric side of the
crossings, in the west strip, on a local tree.

The trunk of ``clk_core`` climbs the west strip on M7 and runs east along the
central channel on M6 to the die centre, on the channel's southern lane (4 um
below its centre line), with repeaters at equal steps of at most 130 um
(``TRUNK_REPEATER_UM``). It splits there as an H-tree in which every buffer
drives one branch:

- ``clk_trunk_centre_west`` and ``clk_trunk_centre_east`` each drive one 183 um
  branch on a northern lane to the pair of its half.
- ``clk_trunk_west_0``, ``clk_trunk_west_1``, ``clk_trunk_east_2`` and
  ``clk_trunk_east_3`` each drive one 92 um branch to a column. The two that
  turn back toward the centre run on a lane of their own, so no branch runs
  beside the run that feeds it or beside another branch.
- At each column, ``clk_trunk_column<n>_south`` and
  ``clk_trunk_column<n>_north`` each drive one slice pin over a stub of about
  3 um, and ``clk_core_local_<n>`` on the column's input net feeds the top's
  registers near that column.

From the pin to every slice pin the path is about 890 um. The trunk nets keep
a rule of twice the minimum spacing through routing, so that no other wire
takes the track next to them; the column stubs into the slice pins keep
none, since the router could not fit the rule among the slice edge's pins,
dropped it and then stopped in its incremental route (GRT-0228), and the
nets that the trunk-stub stage routes again lose it (below).

A slice's tree is built by ``flow/slice_clock_tree.tcl``, not by the tree
builder:

- ``clk_trunk_root`` (BUFx16f_SL) at the middle of the four quadrant buffers,
  about 55 um from the pin, on the trunk layers M5 and M6. The root and the
  quadrant buffers stand on rows in the middle of a gap between two M6
  strap pairs, and the slice's clock pin on the M5 track in the middle of a
  gap between two M5 strap pairs, so that the trunk reaches every pin on
  M5 and M6 with its spacing (run record "Slice build 2: trunk clear of the
  straps").
- Four ``clk_quadrant_<q>`` (BUFx16f_SL). The leaves are halved along x and
  each half along y at the cut that evens out their estimated load, and each
  quadrant buffer sits at the centroid of its branches.
- ``clk_branch_<q>_<k>`` (BUFx16f_SL) at the centroid of its leaves, with at
  most 40 fF of estimated load.
- Leaves of at most 12 fF of estimated load (pins plus a Steiner estimate of
  the wire). A gated cluster's leaf is a copy of its RTL clock gate
  (``clk_leaf_gate_<n>``, ICGx4_SL, on the gate's enable and test enable),
  and the RTL gate is removed once its registers have moved. A free cluster's
  leaf is a buffer (``clk_leaf_<n>``, BUFx8_SL), because the flow's timer
  passes no edge through a gate whose enable is tied high. At 12 fF BUFx8_SL
  is within a picosecond of ICGx4_SL in the SS Liberty.
- The SRAMs hang on ``clk_sram_root`` (BUFx16f_SL) beside the root, through a
  feeder at the middle of each SRAM column (``clk_sram_feed_west`` and
  ``_east``) and a tap beside each clock pin (``clk_sram_<n>``, BUFx12f_SL).

Every register of a slice then sees four stages below its pin (root,
quadrant, branch, leaf) and the slice's tree has no balancing chain. A slice
holds 4,543 registers, 4,095 of them behind 65 RTL gates, and eight SRAMs,
which gives 430 leaves (392 gate copies, 38 buffers) and 35 branches, 8 or 9
to a quadrant. The script stops when the pin's net reaches anything but the
two roots or the root drives anything but the four quadrant buffers.

The top's registers sit in the central channel and the edge strips. They are
grouped by position around each column, with a root for each group and one
for each clock gate of more than 20 registers; the smaller gates (the frame
tracker's 24) share one root for each position. The roots are fed from the
column's ``clk_core_local_<n>``. The groups beyond the outer columns, the
west strip's feature buffers among them, are fed instead from
``clk_core_local_west`` and ``clk_core_local_east``, taps on the input nets
of ``clk_trunk_west_0`` and ``clk_trunk_east_3`` beside those buffers, each
through a repeater (``clk_core_local_<side>_repeat``) half way to its
groups' roots on the inward lane and a second one
(``clk_core_local_<side>_spread``) at the roots' mean position, which drives
the roots. Both sides get a feed, so that the two 183 um branches keep equal
loads. Each of the top's clock gates on ``clk_core`` is copied to the
clusters of its registers as in the slices (352 copies), and the copies hang
on the gate's root, with the tree builder's levels above them. The
registers on the feature input and result output paths have roots of their
own, and so do the registers of the distribution bus that feed slices in more
than one column, on a tap of their own. Where the tree builder splits a
root into copies, each copy counts as a group of its own. A chain of delay
buffers ahead of each root brings its registers' mean to the mean of the
slice flops, and the balance stops before any register leaves the slice
flops' window. The port groups then get delay buffers until each lies
within 15 ps of the port registers' mean, since sign-off holds those
registers within 50 ps of their mean and nearly all of them sit below the
west strip's port gates, which come after the window. After routing, the
ECO holds every top register inside that window, which the slice writes as
``clock_window.txt``: tree buffers above early registers go to a slower
variant, and buffers and clock gates above late ones to a faster one, so
that no wire changes.

Budget
~~~~~~

The top's stages come from the routed top of the run record "Trunk spacing:
coupling on the top's clock trunk", which kept the trunk's spacing rule, and
where the split per branch changes a segment's loads, from the repeater model
below. The slice's come from its build 1 at the clock-tree stage (run record
"Slice clock tree without balancing"). Every figure is SS with the 1.05 late
derate of the constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Load at the segment's end
     - Budget (ps)
     - Based on
   * - pin to the centre pair, 602 um, repeaters at most 130 um apart
     - 2 x 2.34 fF
     - 206
     - 204.7 ps at the centre's input, one load more
   * - centre pair to the west and east pairs, 183 um of M6
     - 2 x 2.34 fF
     - 72
     - model 66.4 ps, 69.7 ps derated
   * - west and east pairs to the columns, 92 um of M6
     - 3 x 2.34 fF
     - 42
     - model 39.3 ps, 41.3 ps derated
   * - column buffer to the slice pin
     - 16.6 fF
     - 30
     - model 27.5 ps, 28.9 ps derated
   * - spread of the slice pins
     -
     - 5
     - 7.4 ps measured
   * - **top, to the latest slice pin**
     -
     - **355**
     -
   * - pin to root output
     - 35.5 fF
     - 36
     - 35.8 ps
   * - root wire and quadrant
     - 35 to 52 fF
     - 46
     - 44.6 ps mean, 45.8 ps latest
   * - quadrant wire and branch
     - 21 to 40 fF
     - 46
     - 40.3 ps mean, 45.1 ps latest
   * - branch wire, leaf and flop pin
     - 4 to 14 fF
     - 42
     - 37.8 ps mean, 42.9 ps latest
   * - **slice, pin to the latest flop**
     -
     - **170**
     - 143.4 / 158.6 / 169.6 ps
   * - **latest sink**
     -
     - **525**
     - against 600 ps

Skew over every ``clk_core`` sink is budgeted at 90 ps against 100 ps: 10 ps
between the slice pins, 40 ps in a slice from its earliest SRAM to its latest
flop, none for the top's registers, which must lie inside the slice flops'
window, and 40 ps of margin. In each slice the SRAMs lie between 40 ps before
and 10 ps after the slice's earliest flop, within 15 ps of each other, so
that the read path and the SRAMs' 50 ps of input hold gain a little from
them while the ``wd_in`` setup loses little. The rest of the SRAM input hold
is repaired on the launching side. The SRAM's timing comes from a typical
view only, so the SRAM figures are estimates.

Trunk layers
~~~~~~~~~~~~

The routed top with the trunk's spacing rule gives, by ``make clock_stages``:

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
with BUFx12f_SL at Cin = 2.34 fF, R = 381 ohm and d0 = 17.8 ps, and Cin
counted once for each load at the segment's end. The 183 um branches stay
unrepeated, since two 92 um segments cost more (69.1 against 66.4 ps). The
flow estimates every clock wire at M6's minimum-spacing 0.265 fF/um, so its
trunk figures before extraction run 20 to 30% over the model.

A trunk buffer's pins lie on M1 to M3 inside the cell, so every trunk net
leaves the trunk layers at each buffer pin: a stack of vias, and where the
trunk wire's track does not lie straight above the pin's access point, a
short jog on a layer between. The compliance count of trunk segments off
their layers (requirements, "Manufacturability rules") counts wire pieces
only, never vias, and lets a piece below the trunk layers stand up to 1.0 um
long, a few tracks of jog. A longer piece counts as a segment off its layers.
The script does not check that such a piece ends at a buffer pin. The
allowance is ``rules(trunk_stub_um)`` in ``flow/rules.tcl``. After the route
fix, the top's trunk-stub stage (``flow/trunk_fix.tcl``) takes the trunk rule
off each net with a longer piece, blocks the piece's span (less half the
allowance at each end) on every free track within 0.5 um of it on each layer
below the trunk layers that runs its way, and routes the net again, in up to
three rounds, each in a session of its own, since the router reads blockages
only when it first starts in a session. The pieces that it finds on the
current top are the climb from the clock pin, whose global-route column on M7
lies between the VDD and VSS straps and reserved tracks with no track that
leaves room for the rule's double spacing (so the router took M5 for about
100 um), and the column stubs into the slice pins, which global routing
leaves on the pins' layer.

Sizing
------

Both settings of ``DOT_CHANNELS`` were synthesized at the first synthesis
(run record "First synthesis and the size parameter"):

.. list-table::
   :header-rows: 1

   * - Setting
     - Synthesized cells
     - Placed estimate with tree and hold buffers
   * - 32 channels
     - 37,455
     - about 39,000
   * - 16 channels
     - 29,774
     - about 31,500

The setting nearest 26,000 placed cells is 16 channels, so ``DOT_CHANNELS`` is
16 in ``rtl/cvo_pkg.sv``. The slot period is then 98 cycles and the result
latency 17 cycles.

The first estimate of about 220,000 placed cells for the block counted each
slice near 26,000 and the top near 12,000. The routed levels hold far more,
because placement adds cells that synthesis does not count. We now plan the
block on the routed counts below, from ``make cell_classes`` on the final
databases of the slice's build 2 (run record "Slice build 2: trunk clear of
the straps") and of the top of the repaired RTL (run record "Top layout of
the repaired RTL"), fill and decap cells left out. The logic row holds every placement, repair and scan buffer besides
the synthesized cells.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``cvo_slice``
     - ``cvo_top``
   * - Synthesized (scan netlist)
     - 30,319
     - 14,536
   * - Logic after placement and repair
     - 33,980
     - 25,578
   * - Hold buffers
     - 3,497
     - 7,108
   * - Clock tree buffers and clock gates
     - 427
     - 744
   * - Port buffers
     - 351
     - 629
   * - Tap cells
     - 2,651
     - 17,553
   * - Placed in all
     - 40,906
     - 51,612

The block then holds 8 x 40,906 + 51,612, about 379,000 placed cells. A third
of the top's cells are taps, which fill the rows of its wide channels, and
about a seventh are hold buffers. Sign-off's size check reads the synthesized netlist and allows 1.5 times the specification's
planned cells, 39,000 for a slice and 18,000 for the top.

RTL freeze
----------

The RTL is frozen at commit ``cc96bb5`` (the slice summary fields hold between
summaries). A later change under ``rtl/`` needs a reason from a report, a review
or a failing test, given in its commit message. The sizes below are those of
the frozen RTL.

Changes since the freeze:

- ``e1ad945``: the assertions wait for a first reset of at least eight cycles,
  and the slice's and the top's look-back checks for their depth after each
  reset. Reason: signoff's gate-level simulation failed from its random and
  all-ones starts, because an internal reset register that started low by
  chance armed the checks while the logic around it was still random. Only
  assertions read the new registers; neither synthesized netlist holds them.
- ``0c2d194``: every candidate slot reads its SRAM, and a candidate outside the
  frame reads the nearest position inside it, with its cost masked as before.
  Reason: the result latency is counted from the last candidate's SRAM read,
  and bottom- and right-edge pixels, whose out-of-frame reads were skipped,
  waited 19 to about 65 cycles after their last actual read against the limit
  of 18. A clamped read never meets the row being filled, because every row
  of the frame that the pixel's window covers is written before the slot
  starts.
- ``62e48b6``, ``cf75ac7`` and ``0453d1d``: the fabric side of the commit and snapshot
  handshakes resends a request that a core reset has cut short, the frame
  tracker tells frames apart by slice, and ``frame_boundary`` holds from reset.
  Reason: three failing cases of the top's bench (runs ``resets`` and
  ``boundary``), in which a core reset lost an open commit or gave an open
  snapshot its values from before the reset, rows of later frames on other
  slices read as a frame boundary, and a snapshot in the first cycle after a
  core reset read the block as not idle (run record "RTL repairs"). The
  slice's RTL is unchanged.

Floorplan
---------

The slice outline follows from 52% utilization, counted as standard cells, taps
and SRAMs over the slice core, and from the 1.8 to 1 die:

- cells of the scan netlist at the frozen RTL, 4,176 um2, grown by 1.2 for tree,
  hold and repair buffers, give 5,011 um2
- eight SRAMs of 33.25 x 46.8 um give 12,449 um2
- (5,011 + 12,449) / 0.52 = 33,577 um2 of core
- the top adds a 36.48 um west strip, a 30 um east strip and three 10.56 um
  channels across, and edges of 5.40 um (south) and 5.13 um (north) and a
  20.25 um central channel up the die, so a slice core of 168.48 x 199.53 um
  gives the die its 1.8 to 1

The slice is then 172.80 x 203.85 um with its 2.16 um margin. Four SRAMs a
column, a row height (0.27 um) apart, stand on the south edge of the core,
188.01 um high, which leaves a logic band of 11.52 um along the pin edge above
them and a logic channel 95.98 um wide between the columns. ``flow/floorplan.tcl`` makes this derivation from the
netlist at every run.

The SRAM columns face each other: the west column is mirrored (MY) and the east
one is R0, so every SRAM pin faces the logic. The top places the bottom row of
slices R0 and the top row MX, so every slice's bus, summary and clock pins face
the central channel.

The die is 789.36 x 438.48 um (346,118 um2), 1.80 to 1, with four slice columns
at a 183.36 um pitch and two rows.

The top's feature and AHB pins lie on the west edge and its result pins on the
east edge, 0.8 um apart on M4 and M6, so that the west edge's 616 feature and
AHB pins spread over most of its height instead of crowding the central
channel's mouth. The
scan ports of each slice sit at that mouth on the side nearer to the slice, and
the clocks, resets and test controls at the south-west corner.

Power grid
----------

The 3% static drop is shared as 0.5% in the slice and 2.5% at the top, because
the drops of the two levels add. Each SRAM counts 1.2 mW.

At the top, M9 straps 1.6 um wide repeat every 20 um and carry the bumps, on a
100 um grid for each rail. M8 carries no signals at the top, so its straps of
the same width repeat every 5 um, which took the top's share of the drop from
about 4% to 1.9%.
