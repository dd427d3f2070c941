RTL repairs: handshakes across a core reset, the frame boundary, the idle flag
==============================================================================

Three faults of the top's RTL of Release 1.0 were mended together, so that
the block is laid out once with all three. The slice's RTL did not change.

Faults and causes
-----------------

- A core reset while the commit or snapshot handshake closed lost the commit,
  or ended the snapshot with the counters from before the reset. The core
  reset clears the core's acknowledge and its applied size and thresholds,
  while the fabric side closed the handshake on an acknowledge that was
  already in its synchronizer, so it counted as done a transfer that the
  reset had wiped. The core also took the snapshot during its reset.
- Rows of frames begun later on other slices faked a frame boundary. The
  frame tracker counted the completed stripe rows of each stream in one
  counter for all frames, so rows of later frames that reached a multiple of
  ``NS * HEIGHT`` read as a whole frame, and a size commit then landed inside
  frames already begun.
- A snapshot taken in the first cycle after a core reset read the block as
  not idle, because ``frame_boundary`` reset to 0 and was first set one cycle
  after the release.

Mend
----

- ``cvo_fabric_handshake`` is the fabric side of both handshakes. It watches
  ``rst_core_n`` through a ``clk_fabric`` synchronizer of its own, raises the
  request again after a core reset that met an open handshake, counts the
  acknowledge only after it has been seen low and the core out of reset, and
  waits one cycle after the acknowledge falls before it closes. The core
  holds off its snapshot take during reset. ``rst_core_n`` now lasts at least
  16 ``clk_core`` and 4 ``clk_fabric`` cycles (interface, "Clocks and
  resets").
- The frame tracker counts rows per slice and stream, and tells frames apart
  by the frame-1 stripes completed minus the frame-0 stripes on each slice
  and by the frame-0 stripes of one frame done on one slice of each
  neighbouring pair and not on the other (plan, "Configuration and status
  crossings").
- ``frame_boundary`` resets to 1.

The top gains 351 ``clk_core`` flops (3,586 to 3,937, mostly the tracker's
per-slice counts) and 8 ``clk_fabric`` flops (225 to 233).

Tests
-----

The bench gains a run ``boundary`` (cases a and b of the frame boundary on
slices 0 to 2 at 21 x 8) and, in run ``resets``, the commit and snapshot
cases with ``rst_core_n`` falling between clock edges, snapshots written
into a 32-cycle core reset, and sweeps that judge each case by the first
``STATUS`` read after the pin fell (test plan, runs ``resets`` and
``boundary``). On the RTL of Release 1.0 they fail:

.. code-block:: text

   resets (24 errors)
   core reset 6.5 ns after a commit: COMMIT_BUSY fell while rst_core_n was low
   core reset 6.5 ns after a commit: SNAP_SIZE 021c03c0 after the reset, expected 00090010, so RATIO and MARGIN went unchecked
   core reset 4 ns after a snapshot: snapshot results 11 occluded 11 status 00000000 size 00090010, not the reset values
   snapshot written 4.5 ns into a core reset: SNAP_STATUS 00000000, expected 00000100
   reset kind 1 in cycle 6 of a commit: SNAP_SIZE 021c03c0 after the reset, expected 00090010, ...
   reset kind 1 in cycle 3 of a snapshot: SNAPSHOT_BUSY fell while rst_core_n was low
   boundary (264 errors)
   frames B and C begun on frame 1: SNAP_STATUS 00000100, expected 00000000
   ... COMMIT_BUSY fell 20 cycles after a size commit, with frames B and C incomplete
   frames B and C begun on both streams: SNAP_STATUS 00000100, expected 00000000

On the mended RTL all 11 runs pass, 23.3 s together (18.2 s before), and
lint is clean. A probe outside the bench, not kept, moved the core reset in
steps of 0.5 ns from 0 to 30 ns after a commit's and a snapshot's write, with
no traffic. Of the cases whose first ``STATUS`` read after the pin fell showed
busy, the old RTL lost the commit in 12 and gave the snapshot the size from
before the reset in 8; the mended RTL did neither in any case.

Not checked
-----------

- Every bench run uses the nominal clocks. The interface now allows any
  frequency up to the nominal ones in any ratio; the handshakes' behaviour
  at other ratios follows from the plan's reasoning and was not simulated.
- The window in which a core reset can meet a closing handshake unseen (the
  last three ``clk_fabric`` cycles of the busy bit, interface "Commit") was
  not swept; the bench's sweeps end nine cycles after the address phase.
- The pair count of the frame tracker has 24 bits. A feeder that lets one
  slice run 2^23 frames ahead of its neighbour is beyond it; that was not
  simulated.
