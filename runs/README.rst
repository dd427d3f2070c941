Runs
====

One row per run that decided something. Slack is at the SS corner in the
functional mode, from estimated parasitics before extraction, so it is an
estimate until then. Hold is at the FF corner. The pictures in runs/images are
written by ``scripts/layout_picture.tcl`` with ``make pictures``.
``runs/signoff.csv`` is written by ``signoff run --record`` and holds the main
figures of the last recorded sign-off run of each level.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01_first_synthesis
     - ``cvo_slice`` 32 channels
     - synthesis
     - +269
     - 0
     - not run
     - n/a
     - n/a
     - 4,614 cells, 12,449 SRAM
   * - 01_first_synthesis
     - ``cvo_slice`` 16 channels
     - synthesis
     - +213
     - 0
     - not run
     - n/a
     - n/a
     - 3,766 cells, 12,449 SRAM
   * - 01_first_synthesis
     - ``cvo_top``
     - synthesis
     - +155
     - 0
     - not run
     - n/a
     - n/a
     - 2,056 cells
   * - 02_placement
     - ``cvo_slice`` 16 channels
     - placement
     - +89.8
     - 0
     - not run
     - not routed
     - not run
     - 4,476 cells, 33,720 core
   * - 02_placement
     - ``cvo_top``
     - placement, trial trunk
     - +33.0
     - 0
     - not run
     - not routed
     - not run
     - 2,998 cells, 340,940 core
   * - 03_function
     - both
     - RTL sign-off checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 04_clock_tree
     - ``cvo_slice``
     - clock tree, first SRAM tap
     - not read
     - not read
     - -28.4 ps, repair stopped at 7,021 buffers
     - not routed
     - not run
     - not read
   * - 04_clock_tree
     - ``cvo_slice``
     - clock tree
     - +8.7
     - 0
     - -6.7 ps (FF, 10 ps margin), 4,418 buffers
     - not routed
     - not run
     - 39,521 instances
   * - 04_clock_tree
     - ``cvo_top``
     - clock tree, last of four
     - -149.5
     - -37,268
     - -270.5 ps (FF)
     - not routed
     - not run
     - 37,809 instances
   * - 05_routing
     - ``cvo_slice``
     - global route
     - -1.2
     - n/a
     - +6.2 ps (FF)
     - 0
     - not run
     - 40,005 instances
   * - 05_routing
     - ``cvo_top``
     - global route, stopped
     - not read
     - not read
     - not read
     - 1,175 (scratch route)
     - not run
     - not read
   * - 05_routing
     - ``cvo_slice``
     - detailed route (3 passes), extraction, GDS
     - -14.9
     - -75.6
     - +6.0 ps (FF)
     - 0
     - 2,923 router violations
     - 5,001 cells, 33,617 core
   * - 07_second_pass
     - cvo_slice
     - routed, ECO, GDS
     - +20.4
     - 0.0
     - +6.6 ps (FF)
     - 0
     - 202 router violations
     - 4,942 cells, 33,617 core
   * - 07_second_pass
     - cvo_top
     - routed, ECO, GDS
     - -29.1
     - -203.2
     - -15.0 ps (FF)
     - 22
     - 19,997 router violations
     - 3,624 cells, 83.7% with slices
   * - 08_third_pass
     - cvo_slice
     - routed (6 passes), ECO, GDS
     - +12.4
     - 0.0
     - +6.5 ps (FF)
     - 0
     - 9 router violations, 7 markers in sign-off
     - 4,953 cells, 33,617 core
   * - 08_third_pass
     - cvo_top
     - routed (2 passes), ECO, GDS
     - -140.3
     - -418.1
     - -11.0 ps (FF)
     - 89
     - 24,267 router violations
     - 3,650 cells, 83.8% with slices
   * - 09_fourth_pass
     - cvo_slice
     - routed (8 passes), ECO, GDS
     - +8.6
     - 0.0
     - +5.7 ps (FF)
     - 0
     - 2 router violations, 0 markers in sign-off
     - 5,054 cells, 33,617 core
   * - 09_fourth_pass
     - cvo_top
     - routed (2 passes), ECO, GDS
     - -61.8
     - -379.0
     - -58.4 ps (FF)
     - 0
     - 5,080 router violations
     - 3,540 cells, 83.7% with slices
   * - 10_fifth_pass
     - cvo_slice, ``make signoff`` from a clean checkout
     - routed (8 passes), ECO, GDS
     - +8.6
     - 0.0
     - +5.7 ps (FF)
     - 0
     - 2 router violations, 0 markers in sign-off
     - 5,054 cells, 33,617 core
   * - 10_fifth_pass
     - cvo_top, ``make signoff`` from a clean checkout
     - routed (2 passes), ECO, GDS
     - -28.9 (sign-off)
     - -137.0 (sign-off)
     - -26.9 ps (FF, sign-off)
     - 0
     - 6,076 router violations, 6,758 markers in sign-off
     - 3,059 cells, 83.7% with slices
   * - 10_fifth_pass
     - cvo_top
     - routed (5 passes), route fix, ECO, GDS
     - +5.9
     - 0.0
     - -18.4 ps (FF)
     - 0
     - 0 router violations, 0 markers in sign-off
     - 3,605 cells, 83.7% with slices
   * - 11_sixth_pass
     - cvo_slice
     - routed (10 passes), route fix, ECO, GDS
     - +105.6 (extracted)
     - 0.0
     - 0.0 ps (FF, extracted)
     - 0
     - 2 router violations (clock spacing)
     - 5,258 cells, 33,617 core, 52.7%
   * - 11_sixth_pass
     - cvo_top
     - routed (5 passes), route fix, ECO, GDS
     - +8.5 (extracted)
     - 0.0
     - +1.8 ps (FF, extracted)
     - 0
     - 119 router violations after the route fix
     - 4,847 cells, 84.1% with slices
   * - 12_seventh_pass
     - cvo_slice
     - make signoff from a clean clone: GDS, views, sign-off
     - +105.6 (sign-off)
     - 0.0
     - +0.04 ps (FF, sign-off)
     - 0
     - 0 (drc 3 of 3)
     - the sixth pass's slice, bit for bit
   * - 12_seventh_pass
     - cvo_top
     - make signoff from a clean clone: GDS, sign-off
     - +3.9 (sign-off)
     - 0.0
     - +5.8 ps (FF, sign-off)
     - 0
     - 0 router markers; sign-off's drc judged none
     - 49,899 cells without fill, 84.1%
   * - 13_eighth_pass
     - cvo_top
     - the seventh pass's routing, trunk-stub stage, ECO and final stage
       with timing read after the parasitics; sign-off (all but levels)
     - +4.2 (sign-off)
     - 0.0
     - +5.5 ps (FF, sign-off)
     - 0
     - 0 router markers after the trunk-stub stage
     - 49,899 cells without fill, 84.1%
   * - 14_clock_trials
     - cvo_top
     - trunk with one buffer a branch at placement and the clock-tree stage
       (not routed); ECO window step on the eighth pass's routing, final
       stage and sign-off's timing group
     - +9.7 (sign-off timing group)
     - 0.0
     - +5.0 ps (FF, sign-off timing group)
     - 0
     - not run
     - 49,899 cells without fill
   * - 15_release_1_0
     - cvo_slice
     - Release 1.0: make signoff from a fresh clone, signoff run --release
     - +105.6 (sign-off)
     - 0.0
     - +0.04 ps (FF, sign-off)
     - 0
     - 0 (drc 3 of 3)
     - the eighth pass's slice, bit for bit; 52.7%
   * - 15_release_1_0
     - cvo_top
     - Release 1.0: make signoff from a fresh clone, signoff run --release
     - +9.7 (sign-off)
     - 0.0
     - +5.0 ps (FF, sign-off)
     - 0
     - 0 router markers; sign-off's drc judged none
     - 49,899 cells without fill, 84.1%
   * - 16_trunk_spacing
     - cvo_top
     - trunk rule kept through global and detailed route (no route fix,
       ECO or final stage); insertion 673.1 ps before the ECO, against
       750.3 ps
     - -11.7 (global route, estimated)
     - not printed
     - +15.3 ps (FF, estimated)
     - 0
     - 126 router violations after detailed route
     - 49,824 instances at global route
   * - 17_slice_clock_tree
     - cvo_slice
     - build 1 of the scripted tree, to GDS; flops 140.7 to 173.6 ps from
       the pin (was 197.4 to 264.7 ps); compliance 5 trunk pieces
     - +94.3 (extracted)
     - 0.0
     - +4.6 ps (FF, extracted)
     - 0
     - 0 router violations
     - 38,022 cells without fill, 52.4%
   * - 18_top_clock_builds
     - cvo_top
     - builds 1 to 3 at the clock-tree stage; build 3 puts the top's
       registers at 589.2 to 693.2 ps against a slice flop window of 602.4
       to 638.5 ps (estimated)
     - -369.0 (tree stage, estimated)
     - -189,055
     - -92.6 ps (FF, estimated)
     - not run
     - not run
     - 44,943 instances at the tree stage
   * - 19_top_clock_builds_4_5
     - cvo_top
     - builds 4 and 5 at the clock-tree stage and global route; build 5 puts
       the top's registers at 593.3 to 676.4 ps against a slice flop window
       of 609.5 to 645.1 ps (estimated); the hold repair at global route
       stopped converging and was stopped
     - -369.9 (tree stage, estimated)
     - -189,795
     - -92.8 ps (FF, estimated); -91.6 ps after 1,830 iterations of the
       repair at global route (build 4)
     - 0 (build 4)
     - not run
     - 45,018 instances at the tree stage
   * - 20_slice_build_2
     - cvo_slice
     - build 2: clock pin and trunk buffers clear of the power straps, to
       GDS; compliance 0 trunk pieces (was 5); flops 136.4 to 168.6 ps from
       the pin; SIGNOFF PASS recorded
     - +104.8 (sign-off)
     - 0.0
     - +2.0 ps (sign-off)
     - 0
     - 0 router violations
     - 40,906 cells without fill, 52.4%
   * - 21_rtl_repairs
     - cvo_slice
     - rebuilt from an empty cache with build 2's flow, RTL unchanged;
       SIGNOFF PASS recorded again with the same figures
     - +104.8 (sign-off)
     - 0.0
     - +2.0 ps (sign-off)
     - 0
     - 0 router violations
     - 40,906 cells without fill, 52.4%
   * - 21_rtl_repairs
     - cvo_top
     - repaired RTL on the flow of top builds 4 and 5: the resizer's hold
       repair at global route stopped converging (third run, -46.114 ps);
       hold chains at the endpoints' pins now take its place; with the gated
       tracker the global route stopped with GRT-0228; not routed
     - -225.4 (global route before repair, estimated)
     - not read
     - -56.8 ps before the repair (FF, estimated)
     - 0
     - not routed
     - tracker 2,671 cells in the last synthesis (top 14,544)
   * - 22_top_layout
     - cvo_slice
     - sign-off again with the current bench, RTL and layout unchanged:
       SIGNOFF PASS (28 checks), runs/signoff.csv unchanged
     - +104.8 (sign-off)
     - 0.0
     - +2.0 ps (sign-off)
     - 0
     - 0 router violations
     - 40,906 cells without fill, 52.4%
   * - 22_top_layout
     - cvo_top
     - run D of the record: tree with a second repeater on each outer feed
       and the port groups at the port registers' mean; routed with 0
       router violations after the route fix; trunk-stub stage (one round a
       session, guides lifted) left 0 stubs and 0 markers; ECO, GDS;
       SIGNOFF PASS (29 checks); insertion 564.9 ps and skew 80.0 ps over
       all sinks (met); flat setup at SS -4.4 ps on 2 endpoints; a second
       ECO pass with 75 ps on paths into slice pins: flat timing met,
       SIGNOFF PASS again, runs/signoff.csv renewed, every own check of the
       top passes
     - +56.8 (sign-off)
     - 0.0
     - +0.2 ps (sign-off)
     - 0
     - 0 router violations; drc passed on 696 windows
     - cell area 4,620.8, 51,612 cells without fill, 84.2%
