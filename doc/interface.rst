MENDIP-CVO interface
====================

MENDIP-CVO takes two streams of feature beats, frame 0 and frame 1, and returns one
32-bit result for every frame-0 pixel. Software sets the frame size and the two
occlusion thresholds over AHB-Lite and reads status back the same way. This note
gives everything that is visible at the block's ports. The function itself, the
arithmetic and the pixel schedule are in the plan (MENDIP-CVO plan, sections
"Function" and "Pixel schedule").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - 1.0 GHz nominal. Feature streams, results and all pixel logic.
   * - ``clk_fabric``
     - in
     - 500 MHz nominal, asynchronous to ``clk_core``. AHB-Lite only. Either
       clock may run at any frequency up to its nominal one, in any ratio and
       phase to the other.
   * - ``rst_core_n``
     - in
     - Low-active reset of the ``clk_core`` domain. It is sampled by
       ``clk_core``, and by ``clk_fabric`` for the register port's handshakes,
       so both clocks must run while it is low. Minimum length 16 ``clk_core``
       cycles and 4 ``clk_fabric`` cycles.
   * - ``rst_fabric_n``
     - in
     - Low-active reset of the ``clk_fabric`` domain, sampled by
       ``clk_fabric``. Minimum length 8 ``clk_fabric`` cycles.

Both resets are synchronized inside the block on both edges. A ready output
therefore falls on an edge of its own clock, at the latest three edges after the
reset pin falls and one edge before the logic behind it enters reset, and rises
only after that logic has left reset. The release passes the synchronizer too,
so ``feat0_ready``, ``feat1_ready``, ``res_valid`` and ``ahb_hreadyout`` stay low
for at least the first three edges of their clock after the reset pin rises. A reset shorter
than its minimum length has no defined effect. After power-up, ``rst_core_n``
first rises at least 8 ``clk_fabric`` cycles after ``rst_fabric_n`` first falls.
Otherwise the two resets may be asserted in any order and overlap in any way.

Feature streams
---------------

Two identical valid/ready streams, ``feat0_`` for frame 0 and ``feat1_`` for
frame 1, on ``clk_core``. A beat is transferred in a cycle where valid and ready
are both high. Once valid is high it stays high, with the beat unchanged, until
the beat is transferred.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``featN_valid``
     - in
     - 1
     - Beat offered.
   * - ``featN_ready``
     - out
     - 1
     - Beat accepted in this cycle if valid is high. Driven by a register.
   * - ``featN_data``
     - in
     - 256
     - 32 signed INT8 channels, channel c in bits ``[8c+7:8c]``.
   * - ``featN_slice``
     - in
     - 3
     - Slice that owns the beat's stripe.
   * - ``featN_stripe``
     - in
     - 5
     - Stripe index within the frame, 0 to NS-1.
   * - ``featN_last``
     - in
     - 1
     - Last beat of a stripe row.

A stripe row of frame 0 holds the frame columns ``58s`` to
``min(58s+57, WIDTH-1)`` of stripe ``s``. A stripe row of frame 1 holds columns
``max(58s-3, 0)`` to ``min(58s+60, WIDTH-1)``. Beats come left to right. The
number of stripes is ``NS = ceil(WIDTH/58)``.

The feeder keeps the following order. The block is free of deadlock for every
order that keeps it, and makes no promise for one that doesn't.

- Within a stripe, each stream sends rows in order, top to bottom.
- The first beat of frame-0 row r of a stripe is offered only after the last beat
  of frame-1 row ``min(r+3, HEIGHT-1)`` of that stripe has been accepted.
- Rows of a slice are counted on across its stripes and frames. The first beat of
  frame-1 row r+5 is offered only after the last beat of frame-0 row r has been
  accepted.
- On each slice and stream, a stripe's first beat is offered only after the last
  beat of that slice's previous stripe on the same stream has been accepted.
- Stripe s of a frame goes to slice ``(s0 + s) mod 8``, where ``s0`` continues
  from the previous frame, so consecutive stripes, counted on across frames, go
  to consecutive slices. The ``s0`` of the first frame after a core reset is
  free.
- Stripes of different slices may interleave in any order. Full throughput needs
  the active stripes interleaved beat by beat.
- A commit that changes WIDTH or HEIGHT is written only when every frame ahead
  of a begun frame has begun. From the write of a commit that changes WIDTH or
  HEIGHT until ``STATUS.COMMIT_BUSY`` reads 0, no beat of a new frame is offered. Frames begun
  before the write finish at the old size. A frame has begun once a beat of it
  has been accepted on either stream.

Both streams may offer a beat for the same slice in the same cycle. Each stream
has its own two-beat input buffer, so both can be accepted, and the block passes
them on to the slice one at a time, in an order that is free. A beat leaves its
input buffer only when its slice has room for it, so a beat held back for one
slice never delays a beat of the other stream.

Results
-------

One result for every frame-0 pixel, on ``clk_core``, with the same valid/ready
rules as the feature streams.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``res_valid``
     - out
     - 1
     - Result offered. Driven by a register.
   * - ``res_ready``
     - in
     - 1
     - Result taken in this cycle if valid is high.
   * - ``res_data``
     - out
     - 32
     - Result word, below.
   * - ``res_slice``
     - out
     - 3
     - Slice that computed the result.
   * - ``res_stripe``
     - out
     - 5
     - Stripe of the pixel.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31
     - ``OCCLUDED``
     - ``RATIO_FLAG`` or ``MARGIN_FLAG``.
   * - 30
     - ``RATIO_FLAG``
     - ``best <= 0``, or ``second * 256 >= best * RATIO``.
   * - 29
     - ``MARGIN_FLAG``
     - ``best - second < MARGIN``.
   * - 28
     - ``EDGE``
     - At least one of the 49 candidates lay outside the frame.
   * - 27:25
     - ``DY``
     - Vertical displacement of the best match plus 3 (0 to 6).
   * - 24:22
     - ``DX``
     - Horizontal displacement of the best match plus 3 (0 to 6).
   * - 21
     - reserved
     - 0.
   * - 20:0
     - ``BEST``
     - Best score, signed.

Results of one slice leave in the order of its frame-0 beats. Results of
different slices interleave in an order that depends on the slot schedule, and
``res_slice`` and ``res_stripe`` tell them apart. Within a stripe, the n-th result
of a slice for that stripe is pixel n in row-major order.

With ``res_ready`` high, a result appears at ``res_data`` at most 18 ``clk_core``
cycles after the slice has read the pixel's last candidate from its SRAM. The
exact figure is in the plan's latency table. While ``res_ready`` is low, the block
stops starting pixels once its 16-entry output queue would be full, and no result
is lost or reordered.

AHB-Lite register port
----------------------

An AHB-Lite slave on ``clk_fabric`` with 32-bit data.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 8
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE and BUSY are answered with OKAY and no effect.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Only 32-bit (``3'b010``) transfers are accepted.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready, which may be driven by another slave.
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave's ready. Driven by a register.
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR when high.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data.

Reads and most writes complete without wait states. A write to ``CTRL`` or
``FRAME_SIZE`` of the right size takes one wait state, because its response
depends on the write data. An access with the wrong size or address, or a write
to a read-only register, is refused in its address phase and gets the usual
two-cycle ERROR response, with no wait state before it. The reset case below adds wait states too. An access gets an ERROR
response, and has no effect, when it is not 32 bits wide, when its address is not
a multiple of four or lies at ``0x28`` or above, when it writes a read-only
register, when it writes ``FRAME_SIZE`` with a size outside the legal range, or
when it writes ``CTRL`` while a requested action is still busy (``COMMIT`` with
``STATUS.COMMIT_BUSY`` high, or ``SNAPSHOT`` with ``STATUS.SNAPSHOT_BUSY`` high).

A read returns the value left by every earlier write, including one in the
immediately preceding transfer. Back-to-back writes to one register take effect in
order, and the last one stays.

The address phase is captured by registers that the fabric reset does not clear.
An address phase that the bus presents while this block is still in reset,
including the two cycles after ``rst_fabric_n`` rises, is therefore kept. Its data
phase is held with ``ahb_hreadyout`` low until the register logic has left reset,
and is then carried out. A data phase in progress when ``rst_fabric_n`` falls is
held in the same way and carried out after the reset, with the write data present
in the cycle that completes it. A data phase that completes before
``ahb_hreadyout`` has fallen is carried out as usual. Reserved register bits read
as 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x4356_0110``
     - [31:16] ``0x4356``, [15:8] version 1, [7:0] dot-product channels per cycle.
   * - 0x04
     - ``CTRL``
     - WO
     - 0
     - [0] ``COMMIT``, [1] ``SNAPSHOT``. Writing 1 starts the action. Reads 0.
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - [0] ``COMMIT_BUSY``, [1] ``SNAPSHOT_BUSY``.
   * - 0x0C
     - ``RATIO``
     - RW
     - 230
     - [7:0] ratio threshold, in 1/256.
   * - 0x10
     - ``MARGIN``
     - RW
     - 1024
     - [19:0] margin threshold.
   * - 0x14
     - ``FRAME_SIZE``
     - RW
     - 960, 540
     - [10:0] ``WIDTH``, 8 to 1856. [26:16] ``HEIGHT``, 8 to 2047.
   * - 0x18
     - ``SNAP_RESULTS``
     - RO
     - 0
     - Results delivered since the core reset, modulo 2^32.
   * - 0x1C
     - ``SNAP_OCCLUDED``
     - RO
     - 0
     - Results with ``OCCLUDED`` set, modulo 2^32.
   * - 0x20
     - ``SNAP_STATUS``
     - RO
     - 0
     - [7:0] feeder error, one sticky bit per slice. [8] idle at a frame
       boundary, as defined under "Commit".
   * - 0x24
     - ``SNAP_SIZE``
     - RO
     - 0
     - [10:0] ``WIDTH`` and [26:16] ``HEIGHT`` in use by the core.

``RATIO``, ``MARGIN`` and ``FRAME_SIZE`` are shadow registers. They act only
after a commit. The ``ID`` field for channels reads 32 or 16, as built.

Commit
~~~~~~

Writing ``CTRL.COMMIT`` copies ``RATIO``, ``MARGIN`` and ``FRAME_SIZE``, as they
stand after the write, into a held set and sends it to the core.
``STATUS.COMMIT_BUSY`` is high from the cycle after that write until every field
of the set has taken effect in the core and the handshake has closed. Writes to
the shadow registers while a commit is busy are accepted and wait for the next
commit.

- ``RATIO`` and ``MARGIN`` take effect together at a result boundary: every
  result uses either the old pair or the new pair, never one of each. Results
  delivered after ``COMMIT_BUSY`` has fallen use the new pair. Results in flight
  while the commit is busy may use either.
- ``WIDTH`` and ``HEIGHT`` take effect only at a frame boundary: no stripe row of
  either stream has been started and left incomplete, every frame of which a
  beat has been accepted is complete on both streams, counted with the size in
  use, and every accepted frame-0 pixel has delivered its result. A commit that
  changes the size therefore stays busy until the feeder has finished the frames
  begun and the results have been taken. A commit that leaves the size as it is
  does not wait for a frame boundary.

Without a reset, ``COMMIT_BUSY`` falls at most 10 ``clk_fabric`` cycles and 45
``clk_core`` cycles after the last of three events: the write, the delivery of
the last result decided with the old pair, and, for a changed size, the frame
boundary.

A commit that is open when ``rst_core_n`` is asserted is carried out after the
core reset has ended, and ``COMMIT_BUSY`` stays high until then. A core reset
that begins in the last three ``clk_fabric`` cycles of ``COMMIT_BUSY`` can find
the commit already complete. A core reset sets the core's thresholds and size
back to the reset values in the table above, so software commits again after a
core reset.

A fabric reset during a commit leaves the held set as it is. The core either has
taken the whole set or takes none of it, and the fabric side waits for the core's
side of the handshake to close before it accepts a new commit, so
``COMMIT_BUSY`` can read high for a few cycles after the fabric reset. A fabric
reset while the core holds a changed size for the frame boundary is the
exception: ``COMMIT_BUSY`` then reads 0, the core still applies that size at the
boundary, and a commit written meanwhile is taken after it.

Snapshot
~~~~~~~~

Writing ``CTRL.SNAPSHOT`` asks the core to copy its counters and status into a
held set. ``STATUS.SNAPSHOT_BUSY`` is high until the fabric side has copied the
set into ``SNAP_RESULTS``, ``SNAP_OCCLUDED``, ``SNAP_STATUS`` and ``SNAP_SIZE``
and the handshake has closed, a few cycles after the copy. Without a reset it
falls at most 10 ``clk_fabric`` cycles and 9 ``clk_core`` cycles after the write.
All four come from one ``clk_core`` cycle. A snapshot open during a core reset
completes after the reset with the counters at their reset values, and
``SNAPSHOT_BUSY`` stays high until then. A core reset that begins in the last
three ``clk_fabric`` cycles of ``SNAPSHOT_BUSY`` can find the snapshot already
complete. A fabric reset clears the ``SNAP_`` registers. It abandons an open
snapshot, so the ``SNAP_`` registers read 0 until the next one, and
``SNAPSHOT_BUSY`` can read high for a few cycles after the reset.

Errors
------

A slice closes a stripe row when it has taken the expected number of beats for
that row. A ``last`` flag on any other beat, or a missing ``last`` on the expected
last beat, sets the slice's sticky bit in ``SNAP_STATUS``. The block goes on with
the expected count. When each row had its expected number of beats, only that
stripe's results are undefined, and the other results, the counters and the
frame boundary stay correct. After a row of any other length, that slice's later
results and the frame boundary are undefined until a core reset. Only a core
reset clears the bit.

Test
----

Every register of the block is on one of 18 scan chains, which shift at
100 MHz on both clocks. All four test ports are held low in normal operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_in``
     - in
     - 18
     - Chain inputs. Chains 0 to 15 run through the slices, two a slice in
       slice order, of 2,272 and 2,271 flops. Chain 16 holds the top's 3,873
       ``clk_core`` flops and chain 17 its 233 ``clk_fabric`` flops.
   * - ``scan_out``
     - out
     - 18
     - Chain outputs, in the same order. The scan flops have an inverting
       output, so a chain may return its data inverted.
   * - ``scan_en``
     - in
     - 1
     - Shift. It selects the scan input of every flop and opens every clock
       gate.
   * - ``test_mode``
     - in
     - 1
     - Test. It passes both reset pins straight to the logic past their
       synchronizers, and with ``scan_en`` it holds the SRAMs' write and read
       enables off.

Resets in detail
----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_core_n`` alone
     - ``feat0_ready``, ``feat1_ready`` and ``res_valid`` fall within three
       ``clk_core`` edges. Beats accepted before, pixels in flight and queued
       results are dropped. Thresholds, size, counters and error bits return to
       reset values. After the reset the block takes beats again once each
       slice has reported room for them, a few cycles later, and the next beat
       on each stream is the first beat of a new frame. A beat offered while
       ``rst_core_n`` is low may be withdrawn. The fabric side and its registers
       are unaffected, except that a commit or snapshot open at the reset is
       carried out after it.
   * - ``rst_fabric_n`` alone
     - Register logic returns to reset values, ``ahb_hreadyout`` falls within three
       ``clk_fabric`` edges. Feature and result traffic goes on, with the
       thresholds and size last committed.
   * - Both
     - Both of the above, in either order.

A beat, result or AHB transfer offered in the first cycle after a reset's
internal release is handled as in normal operation.
