Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan found three more cases on resets and the frame size. Every
finding below held for the plan it was raised against, and the plan now carries
the fix. The last column names the bench run, assertion or flow run that covers
it. Bench runs are those of the testbench's test plan, section "Runs".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With best 40,000, second 39,000 and RATIO 230, the first ratio test
       (second x RATIO >= best x 256) gave 8,970,000 >= 10,240,000, false, so a
       near tie was never flagged. An exact tie at RATIO 255 was missed too, and
       a negative best inverted the test.
     - serious
     - Flag when best <= 0 or second x 256 >= best x RATIO, with 30-bit signed
       products.
     - Bench run ``arith`` (near and exact ties, RATIO 0 and 255, negative and
       extreme scores) against the model.
   * - R2
     - Output queue admission ignored results in flight. About 11 results are in
       flight 65 cycles after ``slot_go``, so with ``res_ready`` low and one free
       entry up to ten results were lost.
     - serious
     - A queue credit is taken at ``slot_go`` and returned at the ``res_``
       handshake. The queue holds 16 (plan, "Slot timer, output queue and
       merge").
     - Bench run ``backpressure`` (``res_ready`` low for over 500 cycles with
       every slice busy). The workload run shows no throttling with
       ``res_ready`` high.
   * - R3
     - Stripe s going to slice s mod 8 caps a 17-stripe frame at 132 Mpixel/s,
       because slice 0 gets three stripes and the others two.
     - serious
     - Consecutive stripes, counted on across frames, go to consecutive slices.
       Results carry ``res_slice``, and the throughput figure is taken over
       whole frames. Narrower stripes were not taken, because the 58-column
       stripe is a requirement.
     - Bench run ``workload`` over whole frames whose stripe count is not a
       multiple of eight.
   * - R4
     - Two stripes of one slice interleaved on frame 1 deadlock: the second
       stripe's beat has no credit and stops the stream, and the first stripe
       never gets its rows.
     - serious
     - On each slice and stream, a stripe starts only after the slice's previous
       stripe on that stream has ended. The rotation runs on across the change
       of stripe.
     - Bench run ``feeder`` (a slice's next stripe as early as the order
       allows).
   * - R5
     - Frame 1 running far ahead deadlocks: frame-1 row 8 needs row 0's store,
       which frees only after frame-0 row 3, and that waits behind another
       slice's beat.
     - serious
     - Frame 1 leads by at most five rows on a slice, counted on across its
       stripes. No accepted beat waits on another slice's credit.
     - Bench run ``feeder`` (both limits of the order, random stalls).
   * - R6
     - With back-to-back pixels the next pixel writes bank entries 0 to 2 while
       the second-best search still reads them.
     - minor
     - The second-best unit takes what it needs from the bank in the cycle after
       the last candidate, before the next pixel's first write.
     - Bench run ``arith`` (back-to-back pixels with the second-best at index 0
       or 1).
   * - R7
     - A size committed in mid-frame hangs the block: with HEIGHT changed from
       540 to 544 at row 300, the window waits for a row 540 that never comes.
     - serious
     - WIDTH and HEIGHT take effect only at a frame boundary. RATIO and MARGIN
       change together at a result boundary.
     - Bench run ``config`` (commit in mid-frame, idle, frame of the new size).
   * - R8
     - A fabric reset during a commit cleared the held data while the core was
       taking it, giving a mixed size. A commit written during a core reset was
       lost without notice.
     - serious
     - The held set is never cleared, and each side's handshake recovers from a
       reset of the other. A commit open during a core reset is carried out
       after it.
     - Bench run ``resets`` (minimum-length resets in each cycle of a commit and
       of a snapshot, alone and together).
   * - R9
     - The asserting edge of a reset could still accept a beat that the reset
       then dropped.
     - minor
     - Ready outputs fall before the logic enters reset, and credits start at
       zero until each slice returns them. The second review's case S2 changed
       how ready falls.
     - Bench run ``resets`` (reset in mid-traffic with valid and ready high).
       The four-state reset simulation is not written yet.
   * - R10
     - A missing ``last`` flag hangs the block, because the slice writes past the
       row and waits for a row that has passed.
     - minor
     - A row closes on its expected beat count, and a misplaced flag sets a
       sticky error bit. Recovery is a core reset.
     - Bench run ``errors`` (missing and misplaced flags, reset, clean frame).
   * - R11
     - Clock insertion does not close with 250 ps in each part: the 830 um
       trunk alone takes 345 to 385 ps with derates.
     - serious
     - Budget 400 ps to the slice pin and 200 ps inside, a wide M6 trunk, and a
       trial trunk at the first top placement.
     - Trial trunk report of the first top placement in runs/.
   * - R12
     - M7 power straps of 0.2 um are not a legal width, and legal wide straps
       spoil both reserved tracks beside them while the count of shapes on
       reserved tracks reads zero.
     - serious
     - M7 carries only minimum-width supply lines on free tracks and via
       landings. The compliance script also counts shapes within the LEF
       spacing of a reserved track.
     - Compliance script, seen to fail on a supply line beside a reserved
       track.
   * - R13
     - The top's share of IR drop fails with one source point per bump (3.7%
       against 2.0%).
     - serious
     - Split the 3% as 0.5% in the slice and 2.5% at the top, and model each
       bump as points on the M9 straps under a 16 um pad.
     - IR on the trial grid of the first top floorplan.
   * - R14
     - The slice overruns 26,000 cells at 32 channels (about 29,500 placed).
     - serious
     - Count both channel settings at the first synthesis with hold and tree
       buffers, and choose by the sizing rule. Fixing 32 channels for
       throughput was not taken, because the sizing rule decides and 16
       channels still meet 62 Mpixel/s.
     - First synthesis record in runs/ and the plan's section "Sizing".
   * - S1
     - With several slaves on the bus, an address phase to this block in the
       cycles just after ``rst_fabric_n`` rises is accepted by the bus, because
       another slave drives HREADY, but the block's address-phase registers
       are still in reset. The write is lost and answered OKAY.
     - serious
     - The address phase is captured by registers that the reset does not
       hold, and its data phase waits with ``ahb_hreadyout`` low until the
       register logic is out of reset.
     - Bench run ``ahb`` (HREADY driven by a second slave).
   * - S2
     - A ready output that falls with the asynchronous assertion of a reset can
       fall inside the setup window of the neighbour's registers, which then
       disagree about whether a beat was taken.
     - serious
     - Reset assertion is synchronized too. Each ready falls from a register on
       its own clock before the logic behind it enters reset, and the minimum
       reset lengths include these cycles.
     - Bench run ``resets``. Timing of the ready registers at sign-off.
   * - S3
     - A pause between stripes of one frame looked idle, so a new HEIGHT took
       effect in mid-frame and the remaining stripes were cut at the wrong row.
     - serious
     - The size applies only when every stripe of the current frame is complete
       on both streams, counted with the size in use, and no pixel is
       outstanding. ``COMMIT_BUSY`` stays high until then.
     - Bench run ``config`` (pause after stripe 7 of a 9-stripe frame).
