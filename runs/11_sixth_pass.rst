Sixth pass: clamped reads, scaled wire estimates, port nets held, shift-mode hold in repair
===========================================================================================

This pass rebuilt both levels from synthesis with the flow of commit
``25bf720`` and the fixes below, at 8 threads (the slice's ECO stage and views
at 4). The slice reached GDS and SIGNOFF PASS, the first of either level. The
top reached GDS with 119 router violations left, and its sign-off had not
finished when this record was last written.



What changed
------------

- RTL: every candidate slot reads its SRAM, with out-of-frame positions
  clamped into the frame (plan, section "RTL freeze"). The latency check now
  covers every pixel class at two frame sizes.
- Wire estimates take the kit's layer values scaled to extraction (run record
  "Wire parasitics: flow estimates against extraction"). Clock nets stay on
  the trunk layer's wire: with the scaled clock wire the slice's clock-tree
  stage read the latest flop at 420.4 ps and a flop skew of 144.0 ps, against
  314.9 ps and 69.1 ps on the trunk layer's wire, and 266.5 ps of extracted
  insertion on the routed slice of the fourth pass.
- Port nets join only their pin and port buffer (351 of 353 slice ports; the
  other two are ``scan_en`` and ``test_mode``, held by case analysis).
- Repair lifts the scan enable, test mode and, at the top, the reset pins'
  hold exception. The top's functional SDC gives the reset pins an input
  delay, so that the synchronizers' first stages are timed.
- The top's grid lengthens 1,658 M7 line ends by 20 nm. A geometric count of
  V7 cuts with less than 11 nm of M7 at a line end gave 1,516 on the fifth
  pass's grid and 0 on this one. The top's ``drc`` has not run on it yet.
- The route fix leaves markers that involve a clock net (the clock's own
  wider spacing, which sign-off's routing check does not hold), finds nets
  whose bus-bit names the router's report writes without escapes, and retries
  when the router stops on a pin without an access point (DRT-1231, seen
  twice on the slice when two bus nets were routed again).
- The ECO found no cell of a path whose names carry escaped brackets (most
  register names), so its hold swaps reached 6 cells. It now maps timing
  instances to the database directly, and slows the launching register of a
  hold miss that has no cell to swap.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Notes
   * - placement
     - -103.6
     - not timed
     - 4,783 um2 of cells (4,493 in the fourth pass), 51.3%
   * - clock tree
     - +14.1
     - +6.3
     - flop insertion 245.8 to 314.9 ps, skew 69.1 ps; 3,248 hold buffers
   * - global route
     - +19.8
     - -5.4
     - overflow 0; 597 more hold buffers
   * - detailed route
     -
     -
     - 15,260 to 2 markers in ten passes, both the clock net's own spacing
   * - ECO, extracted
     - +105.6
     - -4.5, then 0.0
     - 41 cells to RVT, 35 of them launching registers of scan hops
   * - final
     - +105.6
     - 0.0
     - 41,744 cells without fill, 52.7%, 46.2 mW

The placement estimate is now pessimistic (-103.6 ps against +57.5 ps in the
fourth pass), so the clock-tree stage repaired setup harder, and the routed
slice keeps 105.6 ps of setup slack against 8.6 ps. The seven slew misses and
the capacitance miss of the fourth pass are gone: ``electrical`` passed with
nothing under its pending row.

Sign-off of the routed slice before the register swaps gave 26 passes, with
``slack`` open on hold alone:

.. code-block:: text

   FAIL  slack  34 of 36 items passed
     fail hold/func/FF: -0.004514 ns, u_ingress.g_queue[3].entry_data[250]$_DFF_P_/QN
       to u_ingress.g_queue[2].entry_data[250]$_DFF_P_/SI; 35 of 11251 endpoints miss
   PASS  drc  3 of 3 items passed (76 of 378 windows)
   PASS  routing, lvs, equiv, rtl, gatesim, bench, coverage, mutants, ir, clocks, goals

Every miss was a scan hop from one queue entry to the next, with no cell
between the flops to slow. After the ECO slowed their 35 launching registers,
sign-off of the slice passed, and ``--record`` wrote its row of
runs/signoff.csv:

.. code-block:: text

   PASS  slack  36 of 36 items passed
   PASS  electrical  13 of 13 items passed
   figures: bench_mpixel_per_s=78.1 synth_cells=30319 die_area_um2=35225 cell_area_um2=5180.9
     power_mw=41.886 setup_slack_ns=0.10564 hold_slack_ns=4.1e-05
   SIGNOFF PASS cvo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold margin is 0.04 ps, so any change to the slice must be signed off
again. ``drc`` read 76 of the 378 windows, as it does by default.

Hold buffers of the routed slice by the class of the loads behind them
(``make hold_buffers``), against the fourth pass:

.. list-table::
   :header-rows: 1

   * - Class
     - Fourth pass
     - Sixth pass
   * - scan input, gated clock
     - 2,792
     - 2,836
   * - scan input, free clock
     - 222
     - 200
   * - register data from a port
     - 876
     - 669
   * - register data from a register
     - 77
     - 69
   * - logic input
     - 138
     - 24
   * - several classes
     - 1,007
     - 47
   * - SRAM input
     - 0
     - 0
   * - in all
     - 5,112
     - 3,845

Three quarters of the slice's hold buffers sit on scan hops into flops behind
clock gates. The chains are stitched by position, so a hop often joins two
gated branches whose clocks differ by up to the slice's 69 ps of flop skew.
Stitching each chain within a clock branch would remove most of them, and is
not done yet. The early SRAM taps leave no hold buffer on an SRAM input.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Notes
   * - placement
     - -472.2
     - not timed
     - trunk insertion estimate 491.3 ps
   * - clock tree
     - -398.7
     - -102.8
     - flop insertion 732.0 to 893.2 ps, 4,994 hold buffers
   * - global route
     - -5.8
     - +14.0
     - overflow 0; 3,450 more hold buffers
   * - detailed route
     -
     -
     - 17,662, 4,887, 3,765, 458, 153 markers in five passes
   * - route fix
     -
     -
     - 86 nets routed again, one retry after DRT-1231; 119 markers left
       (53 shorts, 30 end-of-line keep-outs, 19 spacing)
   * - ECO, extracted
     - +8.5
     - +1.8
     - 2 cells to RVT; hold with the test constants lifted -2.0 to +1.8 ps
   * - final
     - +8.5
     - +1.8
     - 49,899 cells without fill, 84.1%, 407.6 mW

The scaled wire makes the placement estimate of the top's 800 um channel nets
far too slow (-472.2 ps, against -5.8 ps at global route on the layers'
values), so the clock-tree stage's setup repair worked on estimates that
global route did not confirm. The top's own tree reads slower too. The group
of the west strip's 1,725 gated registers, which holds the feature port
registers, came out at a mean of 822.4 ps against the slice leaves' 781.6 ps
and a latest register at 908.7 ps, with no delay buffer, so the port
registers' hold at FF read -102.8 ps at the clock-tree stage and took most of
the 8,444 hold buffers. Five detailed-route passes left 153 markers, against
9 in the fifth pass.

A finding from the global-route log: with test mode lifted for repair, the
reset pins' new input delay times their paths through the test-mode bypass
to every reset flop against the functional 1,000 ps bound (-406.6 ps at
``u_output_queue.res_valid``). Those paths exist only in the shift mode,
whose period is 10 ns. The repair spent buffers on them in vain. The lift
should drop that bound as well.

On extracted parasitics the routed top meets setup (+8.5 ps) and hold
(+1.8 ps at FF, with the scan and test constants lifted as well), against
+5.9 and -18.4 ps in the fifth pass, so the scaled estimates and the 20 ps
margin carried hold through routing. The 8,444 hold buffers and the longer
channel nets crowded the router, which left 119 markers after the route fix
(9 in the fifth pass), so routing, ``drc`` and ``lvs`` cannot pass on this
database.

A partial sign-off of the routed top (``signoff run --only`` without
``drc``, the RTL checks, ``gatesim``, ``equiv`` and ``record``, 12 threads)
gave:

.. code-block:: text

   PASS  size, structure, placement, parasitics, electrical, corners, grid,
         macros, constrained, exceptions, sdc, ir
   OPEN  slack   29 of 30 items passed
     fail setup/func/SS: -0.007283 ns, res_ready to u_output_queue.res_slice[1]$_DFFE_PP_/D;
       2 of 9970 endpoints miss
   FAIL  clocks  15 of 16 items passed
     fail port_skew/func/SS/clk_core: 0.050818 ns (at most 0.05),
       u_distributor.u_buffer0.count[0]$_SDFF_PN0_/CLK at 0.5984, mean 0.6492; 4 of 1117 port registers over
   OPEN  lvs     6 of 7 items passed
     fail shorts: 17 shorts, one of them VDD to VSS, from the router's violations

Hold is met in both modes at every corner, for the first time at the top. The
setup miss is two result-port paths at SS, and the port skew miss four
feature-buffer registers clocked 50.8 ps before the mean against 50 ps. The
``routing`` check had not finished when this record was written.

What was not run or not met
---------------------------

- The top's full sign-off, including ``drc`` and ``routing``, and the
  project's own checks on the routed netlists of this pass (flat timing, clock insertion and skew,
  compliance, scan shift, four-state and latency).
- The clock architecture is that of the fifth pass. The proposed tree was
  reviewed and not built (design review, section "Clock architecture
  review").
- The top's trunk stubs (compliance) were not worked on.

Pictures
--------

The slice of this pass, written by ``make pictures`` (the slice's part):
runs/images/cvo_slice_place.png (placed, cells coloured by RTL unit),
cvo_slice_cts.png (clock tree), cvo_slice_pdn.png (supply grid) and
cvo_slice_final.png (routed). The top's pictures are still those of the fifth
pass.

.. image:: images/cvo_slice_place.png
   :width: 450
