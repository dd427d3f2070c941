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
     - Bench run ``resets`` (reset in mid-traffic with valid and ready high),
       and ``make four_state`` at both levels (run record "Eighth pass").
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
     - Budget 400 ps to the slice pin and 200 ps inside, a trunk on M6 and M7
       with double spacing at the minimum width (twice the width is not a
       legal width there), and a trial trunk at the first top placement.
     - Trial trunk report of the first top placement in runs/. Not closed
       in Release 1.0: 478 ps to the slice pins on the routed block (run
       record "clk_core insertion and skew by stage"). The top's global
       route cleared the trunk's double spacing until the commit after
       Release 1.0; kept, it took the routed insertion before the ECO from
       750.3 to 673.1 ps (run record "Trunk spacing: coupling on the top's
       clock trunk"). Closed on the top of the repaired RTL, with the
       scripted slice tree and the current top tree: 564.9 ps of insertion
       and 80.0 ps of skew over all sinks at SS (run record "Top layout of
       the repaired RTL").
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

Clock architecture review
-------------------------

The routed block misses the clock limits (insertion 779.8 ps against 600 ps,
skew 221.9 ps over every ``clk_core`` sink against 100 ps), so a new
``clk_core`` tree was proposed: leaf clock gates in place of the balancing
chains, one buffer per H-tree branch, and the SRAM taps kept early. It was read before any build by a reader new to the design, who had
the requirements, the plan, the proposal and the run record "clk_core
insertion and skew by stage", and worked the cases below through it with the
kit's Liberty and the proposal's own repeater model. Nothing was run for the
review.

Adding up the proposal's stages gives about 613 ps of insertion, and skew over
every sink of 105 to 135 ps, so the verdict was not to build it as written.
The proposal was then revised to take the fix of each finding below, except
where the "Covered by" column says otherwise, and the revision, now the plan's
section "Clocking", had a review of its own (next section). The "Covered by"
column names the check or run that shows each fix.

The cases quote the fifth pass, which the reader had. On the eighth pass the
block reads 750.6 ps of insertion and 204.7 ps of skew over 39,994 sinks
(132.2 ps over the flops), a slice holds 4,543 flops, flat setup at SS passes
(+3.3 ps) and the top's hold at FF passes at sign-off (+5.5 ps), so the
figures of C9 and C10 for today's tree no longer hold, while their findings
on the proposal do. Release 1.0 reads 731.4 ps of insertion, 185.6 ps of
skew over all sinks and 93.9 ps over the flops, with flat setup at SS of
+8.8 ps and the top's hold at FF of +5.0 ps at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Skew over every clk_core sink does not fit 100 ps. The slice flops span the 30 ps of the slice pins plus 40 ps in a slice, 70 ps in all. The SRAMs sit 40 to 70 ps ahead of the slice flops' mean, so with the mean in the middle of that window the earliest SRAM is 105 ps ahead of the latest slice flop, and 135 ps ahead of a top register 30 ps past it. The draft avoids the verdict by judging skew over flops only and printing the all-sink figure without one, which relaxes the specification's limit.
     - serious
     - Give one skew table over every sink that adds up to at most 100 ps, with the SRAM offset inside it (for example every flop of both levels within 60 ps and every SRAM at most 40 ps before the earliest flop). ``scripts/flat_timing.tcl`` keeps its verdict on the all-sink figure. The SRAM input hold that the smaller offset leaves is repaired with delay cells at the launching flops (see C5).
     - To be covered by the first build of the new tree: ``make clock_skew`` over all 40,042 sinks.
   * - C2
     - A top register may arrive 30 ps outside the slice flop window "at either end". One at each end gives 70 + 60 = 130 ps over the flops alone. A register 30 ps past the latest slice flop arrives at 580 + 30 = 610 ps, over the 600 ps limit, and the latest sink today is already such a register (40.2 ps past). The top's scan chain 16 runs through groups that may then be 130 ps apart at SS, about 77 ps at FF, which the shift-mode hold has to absorb.
     - serious
     - Every top register lies inside the slice flop window. The balance step stops on the group's earliest and latest register as well as its mean, and the insertion budget is stated for the latest sink of either level.
     - In part. Top build 3 at the clock-tree stage (run record "Top clock builds on the new slice tree"): the balance step stops on a group's mean or on the window, and 2,151 of 3,586 top registers still lie outside the window (589.2 to 693.2 ps against 602.4 to 638.5 ps), the latest behind the west column's tap. ``make clock_skew`` and flat hold in shift mode wait for a routed top.
   * - C3
     - Two branch levels at 26.6 ps can't reach about 545 leaf gates. The 26.6 ps stage mean comes from today's tree, where a branch buffer drives two to seven loads at 10 to 16 fF. From three quadrant buffers two levels need a fanout of about 13 per buffer, so a BUFx16f_SL drives about 46 fF of pins and wire and takes 35.7 ps in the SS Liberty (40 ps input slew) before wire delay and derate. At a fanout near six the tree needs three levels. Either way the branch levels take about 80 ps against 55 ps, and the slice about 51.5 + 80 + 50 = 181.5 ps against 160 ps.
     - serious
     - Derive the levels and the fanout from the leaf count and the quadrant count, and budget the slice from that. Together with C4 the total is about 613 ps, so the draft must find about 35 ps (for example a shorter trunk stage or one branch level less with larger leaf clusters, see C7) before it is built.
     - Slice build 1 (run record "Slice clock tree without balancing"): 430 leaves, 35 branches of 21 to 40 fF, 4 quadrants, the routed flops 140.7 to 173.6 ps from the pin.
   * - C4
     - The top stage budgets take one 2.34 fF load at the end of each segment, but the draft puts more there. The 183 um branch from a centre buffer ends on two buffers (``clk_trunk_west_0`` and ``_1``), which gives 81.4 ps by the draft's model and 95.7 ps with the derate and 12% (budget 90). The column input net carries both column buffers and ``clk_core_local_<n>``, which gives 43.3 ps and 50.9 ps (budget 45). The top insertion is then about 431.6 ps against 420 ps.
     - minor
     - Budget each segment with the loads that the draft places on it, or move ``clk_core_local_<n>`` behind a column buffer's input on a separate short net.
     - In part. Top builds 1 to 3 at placement: every segment's estimate beside the model in ``place_trunk.txt``, 18 to 28% over it because the flow estimates clock wires at 0.265 fF/um. The routed comparison in ``make clock_stages`` waits for a routed top.
   * - C5
     - SRAM input hold fails at FF. The draft counts the 40 ps minimum offset against the slice flops' mean, not against the flop that launches into the SRAM, which may sit 20 ps early in its slice. The tree delays scale by about 0.59 from SS to FF (ICGx4_SL and BUFx8_SL in the kit's Liberty), and the SRAM's 50 ps hold comes from a typical-only model with no FF figure. For a launching SDFHx1 at the mean the FF slack is 24 (offset) + 31 (clock to QN, early derate) + 3 (wire) - 50 - 10 (uncertainty) - 5 (derate on the tap and leaf branches below the quadrant buffer), about -7 ps. For a flop 20 ps early it is about -19 ps. At SS the same paths pass by about 35 ps.
     - serious
     - State the offset against the launching flops of the same slice, and size it from flat hold at FF, or keep the offset that C1 allows and repair the remaining hold with delay cells at the launching flops (about 320 nets in a slice, since ``wd_in`` is shared by the eight macros). Mark the SRAM figures as estimates because the model is typical-only.
     - To be covered by the first build of the new tree: ``make flat_timing``, hold at FF func on the SRAM inputs.
   * - C6
     - The early tap takes from the SRAM input setup what it gives the read path, and the draft counts only the gain. Today the slice's worst setup paths all end on ``wd_in`` (8.6 ps at SS from ``u_ingress.commit_entry``, whose clock is 80 ps after the SRAM's). Under the draft an SRAM may be 70 ps ahead of the mean and its launching flop 20 ps late, 90 ps in all, which leaves about -1.4 ps on that path. It is also unclear whether "the slice flops' mean" is the chip mean or that of each slice, which differ by up to 30 ps.
     - serious
     - Give the offset window per slice against the launching flops, with its upper end set by the ``wd_in`` setup at SS, and keep the SRAM spread within 30 ps in each slice.
     - Slice build 1: the slice's own setup at SS passes at sign-off (+94.3 ps in the flow's extracted timing, paths into ``wd_in`` included). The SRAM window is missed there (the latest SRAM 29.0 ps after the earliest flop, against 10 ps).
   * - C7
     - A 30 by 30 um bin has no load limit. A slice holds 4,549 flops over about 21,100 um2 of logic, about 190 flops to a bin, so one gate's registers in a dense bin of the dot-product array can put far more than the 11.5 fF of the budget on one leaf gate. ICGx4_SL takes 26.4 ps at 5.76 fF, 45.8 ps at 23.04 fF and 70.7 ps at 46.08 fF (SS, 40 ps slew), and at 46 fF its slew at typical is 80.7 ps against the 60 ps clock-pin limit. Leaves of 5.8 and 23 fF already differ by 19 ps, half the 40 ps slice skew budget. The count of 545 is today's leaf buffer count (16 um of wire a leaf), not a result of the bin rule. Because ``ICG*`` is a don't-use cell, repair can't resize an overloaded gate.
     - serious
     - Split each bin by capacitance (pins and estimated wire within a stated limit, for example 12 fF) and balance the leaf loads. Derive the leaf count from that rule and put the leaf stage's delay spread into the slice skew budget.
     - Slice build 1: signoff's ``clocks`` check passes on the slice, and the routed leaves carry 3.3 to 11.6 fF (gate copies) and 4.2 to 12.2 fF (buffers).
   * - C8
     - Cloning a gate multiplies its enable's fanout, and the draft gives no timing for it. A gate with 600 registers at 8 to 12 flops a leaf has 50 to 75 copies spread over the slice. Repair then builds a buffer tree on the enable, about two levels or an estimated 40 to 80 ps at SS. The copy's clock arrives about 50 ps (gate and leaf wire) before the flops, against about 90 ps for today's gate, so the claimed gain in enable setup is at most about 40 ps before that buffering. Area is not given either. The swap adds about 54 um2 a slice (545 ICGx4_SL at 0.306 um2 for 425 BUFx8_SL and 120 BUFx16f_SL), 70 um2 with the padding, and 24 um2 of removed gates and balance buffers gives back part of it. Enable buffers, tie cells and the removed branch level are not counted.
     - minor
     - Give the number of copies per gate and the worst enable setup at an ICG copy, with its buffer tree, from the first placement. For a gate whose enable can't be timed, keep one gate above its leaves. Count the area in the sizing derivation.
     - Trial 0 and slice build 1: worst enable setup at a copy +112.4 ps after the tree-stage repair; the tree's cells take 142.9 um² against 191.3 um².
   * - C9
     - The feature-port registers are not bound to the mean. The constraints count the 450 ps input delay (minimum 0) from the register nearest the mean clock arrival, and signoff's ``clocks`` check wants registers on port paths within 5% of the period or 30 ps of the mean at every corner. The draft only balances a group's mean and lets its registers reach 30 ps past the latest slice flop, about 65 ps after the mean. Today such registers 58 ps after the reference give -34.5 ps of hold at FF at 890 endpoints.
     - serious
     - Put the ``feat*`` and ``res_*`` port registers on group roots of their own, balanced so that every one of them lies within 15 ps of the mean at SS and at FF. The balance step checks each of these registers, not only the group mean.
     - In part. Top build 3 at the clock-tree stage: every port register within 13.7 ps of its group's mean at SS and 13.1 ps at FF. Signoff's ``clocks`` and ``slack`` checks wait for a routed top.
   * - C10
     - A top register that talks to several columns (the bus register in the middle of the central channel, which feeds slice 0 and slice 7) hangs on one column's local tap, and the draft sets no limit between it and the slices' port registers. Under the window rule its clock may be up to 100 ps from a slice's port registers at SS (about 59 ps at FF). Setup then loses that margin on the longest bus wires into the far slices (flat setup is -148.7 ps there today), and hold loses it on the short wires into slices 3 and 4.
     - serious
     - Name the tap of every channel register. A register serving one column hangs on that column's tap. The broadcast registers hang on a tap balanced to the mean of the eight slice pins. Set a skew limit between top registers and slice port registers that the port budgets are derived from.
     - In part. Top build 3 at the clock-tree stage: the 285 bus registers lie 4.6 ps before to 16.7 ps after the slice flops' mean, against the 15 ps of the revision. ``make flat_timing`` waits for a routed top.
   * - C11
     - The slice root is still chosen after ``clock_tree_synthesis``, as "the buffer that drives the quadrant buffers", while the quadrant buffers are themselves named from the root. Today the tool put two buffers on the pin net and built three quadrant buffers. The trunk layer rule (``*clk_trunk*``) and the SRAM taps both depend on these names, and the draft gives no quadrant count.
     - minor
     - Insert the root and the quadrant buffers by script at fixed places before the tree is built, build the tree from the quadrant outputs, and stop ``flow/cts.tcl`` with an error when the pin net has more than one buffer or the quadrant count is not the stated one.
     - Slice build 1: the tree stage's own checks passed (one root, four quadrant buffers, two loads on the pin's net). The compliance count fails on the routed slice: the root's run to the two northern quadrant buffers went on M4, and the pin's net leaves its M4 pin by a 3.4 um jog (five pieces, run record "Slice clock tree without balancing"). Open.
   * - C12
     - The draft keeps the plan's "about 830 um" from the pin to every slice, but its own stages add to about 930 um (597 + 183 + 90 + 60).
     - minor
     - Give the length from the stage table.
     - No run needed. The routed trunk length in ``make clock_stages`` confirms it.

Review of the revised clock proposal
------------------------------------

The revised proposal was read before its first build by a second reader new
to the design, who had the requirements, the revised proposal and the
findings above, and recomputed its budget with the kit's Liberty and the
proposal's repeater model. Nothing was run for the review. With the model's
M6 capacitance of 0.225 fF/um, taken from the extraction of the top routed at
minimum spacing, the trunk alone came to about 420 ps and the latest sink to
about 601 ps (about 620 ps with input slew), so the verdict was not to build.
The routed trial that kept the trunk's spacing rule reads 0.143 fF/um on M6
and its slice pins at 364.3 to 371.7 ps, so the budget was derived again from
that trial's segments, with the model only where the new topology changes a
segment's loads (R1 to R5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The run from the pin to the centre is budgeted from per-um rates that only an ideally repeated wire reaches. Segment by segment, with the last repeater's short segment into two loads, it comes to 244.0 ps, 256.2 ps with derate, against 232 ps.
     - serious
     - The run's budget is the routed trial's arrival at the centre's input (204.7 ps with derate), one load more: 206 ps.
     - ``make clock_stages``, trunk rows, on the first routed build.
   * - R2
     - The column-to-pin stage leaves out the wire's resistance: 30.4 ps, 31.9 ps with derate, against 26 ps.
     - serious
     - The stage is budgeted with the stub's wire terms and the slice pin's 16.6 fF: 30 ps.
     - ``make clock_stages``, column rows.
   * - R3
     - The model ignores slew. The unrepeated 183 um branch gives about 148 ps of slew at the west and east pairs with the model's capacitance, and about 19 ps more delay over the trunk.
     - serious
     - The trial's measured stages carry their slews. At the measured 0.143 fF/um the branch's slew is lower, and two 92 um segments cost more (69.1 against 66.4 ps), so the branch stays unrepeated. The clock slew at every register and SRAM pin is judged by signoff.
     - signoff's ``clocks`` check; ``make clock_stages``.
   * - R4
     - The slice line was 175 ps while trial 0's latest flop was 181.4 ps, and sizing cannot speed the heaviest quadrant.
     - serious
     - The quadrants are cut at the even estimated load instead of by count (build 1: 34.7 to 52.4 fF against 38.2 to 59.1 fF), and the slice is budgeted at build 1's 169.6 ps: 170 ps. Trial 0's 181.4 ps counted the derate twice, since the constraints already carry it.
     - Build 1 at the clock-tree stage.
   * - R5
     - The insertion adds up to about 601 ps (620 ps with slew) against the 570 ps target.
     - serious
     - Derived again from the trial's segments: 355 ps at the top and 170 ps in the slice, 525 ps.
     - ``make clock_skew`` on each build.
   * - R6
     - A lead of up to 40 ps before the earliest flop and trial 0's flop spread make a slice's line about 75 ps, which leaves 0.3 ps of the skew margin. Trial 0 also had an SRAM 6.6 ps after the earliest flop, outside the stated window.
     - minor
     - The window is stated as 40 ps before to 10 ps after the earliest flop of the slice, and the slice line is budgeted from build 1's earliest SRAM to its latest flop (40 ps).
     - ``make clock_skew``, SRAM rows per slice.
   * - R7
     - A bus register on a tap balanced to the slice pins would see the edge about 175 ps before the slice flops, and no limit ties it to the slice input registers that it feeds.
     - serious
     - The bus registers' tap is balanced to within 15 ps of the mean arrival of the slice input registers, and the slice's port budgets count that 15 ps.
     - ``make flat_timing``, setup at SS and hold at FF on the slice inputs.
   * - R8
     - Leaves cut at 12 fF by the script's estimate reach 14.2 fF in the flow's estimate, and the lightest is 4.1 fF: about 12 ps of leaf spread at SS.
     - minor
     - The limit is stated in the script's estimate and the flow's figures are reported beside it. The leaf spread is counted in the slice's 40 ps.
     - ``make clock_stages``, leaf rows.
   * - R9
     - The area leaves out the padding of the added gates and their enable buffers, and the copies per gate are not given.
     - minor
     - The padding (about 9.5 um²) is counted, the enable buffers are in the placement's cell area, and the copies per enable net are reported.
     - Placement and tree-stage reports of build 1.

