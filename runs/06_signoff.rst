First sign-off runs
===================

``signoff run`` was run whole at both levels: the slice on its routed database
and GDS (``--record``, which wrote ``runs/signoff.csv``), the top with its
synthesized netlist only, since it has no routed database. The project's own
checks ran where their inputs exist.

Slice
-----

The slice's run passes lock, design, bench, coverage, size, sdc, constrained
and exceptions, and also the checks that the pending list still held open from
the placed slice (placement, macros, structure, crossings, equiv, rtl,
parasitics, corners, clocks, power and antenna), whose rows were then removed.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 136 s
           fail setup/func/SS: -0.014941 ns (at least 0), u_ingress.commit_entry$_DFFE_PP_/QN
           to u_line_buffer.g_store[7].u_sram.u_macro/wd_in[204]; 8 of 11263 endpoints miss,
           by 0.07558 ns in all
   OPEN  electrical   0 of 13 items passed, 135 s
           fail slew/func/SS: 44 pins over; worst _39226_/C 0.4558 ns (at most 0.32)
   OPEN  grid         6 of 7 items passed, 68 s
           fail pins: 172896 supply pins are on no net of their kind (global_connect ties
           cells that were added late)
   OPEN  ir           0 of 1 items passed, 772 s
           error run: the current of hold10443, hold10437, hold10439 and 4901 more cannot be
           counted, since their supply pins are on no supply net
   OPEN  lvs          5 of 7 items passed, 270 s
           fail shorts: 84 shorts

Signoff's setup figure at SS equals the flow's own (-14.9 ps). Hold passes at
every corner in both modes. The grid and ir misses have one cause: only the
power-grid stage ran ``global_connect``, so the 4,904 cells added later (repair,
tree, hold buffers) have their supply pins on no net. Every stage now runs it,
and the routed slice predates the change. The shorts come from the router's
2,923 remaining violations.

The DRC deck found rules that stock blocks do not break, around the same spots
as the router's markers:

.. code-block:: text

   fail rule/V1.M2.EN.2: 19300 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 1479 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   fail rule/M2.S.6: 235 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   note: the deck ran on 76 of the die's 378 windows; --seed draws others

Gate-level simulation fails from the random starts for the reason given under
the top below (at this level the first assertion to fire is
``cvo_frame_tracker.sv:148`` in the top's RTL). Mutants pass (30 of 30 and 20
of 20 with the slice bench, 96.7% by the top bench alone).

The router's own checker, run afresh by signoff, finds markers in 37 of 41 of
its rule items (Corner_Spacing 2,881 on M3 and 1,004 on M4 the largest). The
run ended:

.. code-block:: text

   SIGNOFF FAIL cvo_slice (not signed off): 9 passed; failed: equiv, rtl, structure,
   crossings, placement, macros, antenna, power, corners, parasitics, clocks, record;
   open: gatesim, grid, routing, ir, drc, lvs, slack, electrical
   figures: ... setup_slack_ns=-0.014941 hold_slack_ns=0.006045 power_mw=41.204

Every check under "failed" failed only because its pending row no longer had
anything to hold; those rows were removed from ``signoff/pending`` after the
run. The run was not repeated with the trimmed list, so its verdict stays FAIL
in this record. ``runs/signoff.csv`` holds the 13 figures that ``--record``
wrote.

Top
---

The top's run gave SIGNOFF FAIL. Its RTL checks pass (design 14 of 14, bench
14 of 14, coverage 3 of 3, size 2 of 2), and every layout and timing check
fails or is open because ``build/cvo_top/6_final.odb`` does not exist.

.. code-block:: text

   PASS  size         2 of 2 items passed, 21 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        14 of 14 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 195 s
   ERROR sdc          0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/cvo_top/6_final.odb

Gate-level simulation of the top's synthesized netlist fails every run from the
random and all-ones starts:

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
   cvo_line_buffer.sv:112: Assertion failed in cvo_tb.dut.u_u_slice0.u_line_buffer

The slices are simulated as RTL there and take their reset from registers of
the top's netlist, which start at random. The line buffer's assertion is
judged from the first clock edge, before the pin reset has reached it. Initial
values on the reset synchronizer did not help, because the slice's reset does
not come from a synchronizer of its own. A first-reset bit in each module with
assertions would, but it renumbers the synthesized nets and so rebuilds both
levels. It is listed as ``reset_assertions`` for the next rebuild.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``make scan_shift LEVEL=cvo_slice``
     - routed slice netlist
     - PASS, chains of 2,275 and 2,274 flops, 4,549 of 4,549
   * - ``make scan_shift LEVEL=cvo_top``
     - placed netlists of both levels
     - PASS, 18 chains, 40,203 flops (not run on routed netlists)
   * - ``make four_state LEVEL=cvo_slice``
     - routed slice netlist
     - PASS, 5 control outputs known in 65 samples
   * - ``make four_state LEVEL=cvo_top``
     - placed netlists
     - PASS, 5 control outputs known (not run on routed netlists)
   * - ``make latency``
     - placed netlists
     - 17 cycles on the 40 results whose last candidate is read (limit 18); 19
       to 23 cycles from the last actual read on 24 edge pixels, a listed miss
   * - ``make check_floorplan CHECK_STAGE=6_final``
     - routed slice
     - all pass, utilization 51.9%
   * - ``make compliance CHECK_STAGE=6_final``
     - routed slice
     - 0 trunk segments off M5/M6, 0 shapes on reserved M7 tracks, 0 unpadded
   * - ``make vt_share LEVEL=cvo_slice``
     - routed slice
     - 2.1% SLVT
   * - ``make flat_timing``, ``make clock_skew``
     - routed netlists and SPEF of both levels
     - not run: the top has none
   * - ``make faults`` and the other fault rules
     - planted faults
     - each check fails on its fault (``make faults``: seven of seven)
