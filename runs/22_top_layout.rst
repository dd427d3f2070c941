Top layout of the repaired RTL
==============================

The top of the repaired RTL (run record "RTL repairs") is laid out on the
scripted top tree with the gated frame tracker. Run D below is routed,
signed off (SIGNOFF PASS), and after a second ECO pass every own check of
the top passes. Every run below starts from
the same placement (``build/cvo_top/4_place.odb`` of commit ``0453d1d``'s
RTL and the flow of top builds 4 and 5); only the tree stage and the stages
after it changed. All top runs ran at 12 threads unless a row says
otherwise.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Change
     - Top registers (SS)
     - Port registers about their mean, SS and FF
     - Worst hold after the input chains (FF)
   * - A (``b9feea2``)
     - each of the tracker's 24 clock gates on a root of its own
     - 592.4 to 812.4 ps, skew 220.0 ps
     - not read
     - -162.5 ps
   * - B (``8f2c02b``)
     - gates of at most 20 registers share one root for each position
     - 592.4 to 725.1 ps, skew 132.7 ps
     - 98.8 early / 29.4 late, 93.1 / 24.2 ps
     - -71.7 ps
   * - C (``baa2f24``)
     - port groups delayed to the port registers' mean; copies of group
       roots balanced as groups
     - 592.3 to 720.8 ps, skew 128.5 ps
     - 18.4 / 23.2, 43.8 / 20.6 ps
     - -67.4 ps
   * - D (``0b20ae1``)
     - a second repeater at the outer feeds' group roots
     - 592.4 to 694.7 ps, skew 102.2 ps
     - 18.7 / 23.2, 18.5 / 19.4 ps
     - -32.0 ps

Run A's 24 tracker gates of 16 and 18 registers put 34 roots on the west
strip's feed (``flow/top_clock_nets.tcl``). In run B they share one root,
and the feed carries 11.

Sign-off holds the registers on port paths within 50 ps of the mean at every
corner. In run B 1,003 of the 1,116 port registers sat below the west
strip's four port gates, 60 to 85 ps after the slice flops' window, and the
port groups elsewhere, balanced to the slice flops, came 98.8 ps before the
port registers' mean at SS. Run C gives every port group that lies more
than 15 ps before that mean delay buffers ahead of its root
(``flow/top_clock_balance.tcl``, ``TOP_PORT_GROUP_GUARD_PS``). That step
also showed that the clock-tree builder had split
``clk_core_group_0_port_gated_2``: a copy of the root,
``clone_1_clk_core_group_0_port_gated_2``, beside it on the same feed,
drove 57 of its 265 registers about 50 ps before the rest, and no step had
counted them. Copies of group roots are now balanced as groups of their own.

In run C the west feed's repeater still drove eleven roots over up to
110 um, and its wire took 73.6 to 106.3 ps at SS to the roots' inputs:

.. code-block:: text

   clk_core_group_0_port_gated_1: latest register u_distributor.u_buffer1.gen_entry[1].data[135]$_DFF_P_/CLK at 725.1 ps, 85.2 ps past the window
     clk_core_local_west_repeat               BUFx12f_ASAP7_75t_SL   in   429.3 ps, wire   0.0 ps, cell  28.8 ps
     clk_core_group_0_port_gated_1            BUFx16f_ASAP7_75t_SL   in   564.5 ps, wire 106.3 ps, cell  35.8 ps

Run D puts a second repeater (``clk_core_local_west_spread``, and
``_east_spread`` on the other side) at the roots' mean position, so that the
first drives one load. The west strip's port gates then come at 669.7 to
692.9 ps (means) against 694.5 to 715.7 ps in run C.

The flow's input budgets count from the register nearest the mean arrival
of all clk_core registers (``at_mean_arrival``), which at FF on global-route
wires sat about 130 ps before the west strip's port registers in run C.
That is the hold that the feature inputs' chains must cover, and it is what
run D shortens.

Global route
------------

- Run A's global route (previous session) had stopped with GRT-0228 (edge
  usage 65535) in the setup repair's incremental route. Its log shows the
  cause: in the overflow passes the router dropped the trunk's rule on the
  four column stubs into the southern slice pins (GRT-0273 on
  ``clk_trunk_column0_south_net`` to ``clk_trunk_column3_south_net``, 3 to
  4 um each), and the incremental route then took the rule's double usage
  off again. The stubs into the slice pins now keep no rule
  (``flow/groute.tcl``); the router has not dropped a rule since.
- After the hold chains (``flow/hold_chains.tcl``) and the second full
  route, the setup repair stopped with EST-0104 (inconsistent parasitics
  state): the chains' database edits mark their nets for the estimator,
  and in this OpenROAD only an estimate from placement clears that mark.
  The top's branch now estimates from placement and then from the global
  route before that repair.
- The slice's global route, whose script changed outside the slice's
  branch, was rerun twice and came out byte-identical
  (``6_1_groute.odb``, md5 ``43b54246``), so nothing after it ran again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (SS), hold (FF) after the stage
     - Instances
     - Notes
   * - B
     - +8.6 ps, -34.3 ps
     - 54,795
     - ten worst hold endpoints all feature-input paths into the west port
       registers
   * - C
     - +9.0 ps, -47.7 ps
     - 54,774
     - ten worst hold endpoints all input paths (``feat*_valid``,
       ``feat1_stripe[1]``, data bits, ``res_ready``)
   * - D (at 4 and at 12 threads: the same database)
     - +10.0 ps, -1.3 ps
     - 51,620
     - four endpoints below 0, on ``u_output_queue.res_*`` from the queue
       entries

Run D's tree stage and global route were first run at 4 threads beside run
C's detailed route, then again at the pinned 12 threads: both databases came
out byte-identical (``5_cts.odb`` md5 ``97ccf3cb``, ``6_1_groute.odb`` md5
``9fd90304``), so the run kept them.

Run C was started into detailed routing (violations 19,568, 4,864 and
3,732 after the first three passes, 13.7 and 8.3 minutes a pass) and
stopped in the fourth pass for run D.

Detailed route
--------------

Run D, from its global route (``make gds LEVEL=cvo_top
SLICE_VIEWS_AS_BUILT=1 THREADS=12``):

.. code-block:: text

   6_2_route   violations after passes 0 to 4: 18,329  4,796  3,374  142  9   (40.7 minutes)
               antenna violations 0, instances 226,181
   6_2_fix     7 nets routed again, one of them for a pin without an access point
               (u_decision.product_high[8]$_DFF_P_/SE); violations 104  11  12 ... 0

The first trunk-stub stage on this database (commit ``0b20ae1``) ended two
rounds of 35 passes at 5 and 10 router markers and was stopped in a third;
the stage of commit ``1c4501e`` replaced it (below).

The picture is ``scripts/layout_picture.tcl`` on ``6_2_fix.odb`` (route
view), reduced to 1,700 pixels wide with ImageMagick.

.. image:: images/top_layout_route_fix.png
   :width: 700
   :alt: cvo_top after the route fix, eight slices in two rows of four, the top's logic in the central channel and the west strip

Trunk-stub stage
----------------

``flow/trunk_fix.tcl`` on run D's ``6_2_fix.odb``. What the first stage
of this run showed:

- Its markers were shorts between the column stub nets and the stage's own
  blockages: each blockage covered the whole piece, whose end lies on the
  slice pin, and the router has no other way out of the pin than one step
  on M5 beyond the slice's edge. A blockage now leaves half the allowance
  free at each end.
- With that change, a run of the old stage found the same 14 pieces in
  rounds 1 to 4 and routed them the same way each time, with 0 markers,
  although every round's blockages lay on them: the router reads
  blockages only when it first starts in a session, and takes later ones
  as absent. Each round now runs in a session of its own.
- The pieces were the climb from the clock pin (``clk_trunk_0_net``, about
  100 um on M5 with M3 jogs, and ``clk_core``, 1.6 um on M5), whose
  global-route column on M7 lies between the VDD and VSS straps and the
  reserved tracks with no track that leaves room for the trunk rule's
  double spacing, and the eight column stubs into the slice pins, whose
  guides lie only on M1 to M5 since the stubs keep no rule. Blocked on one
  track, a column stub moved to the next free M3 or M5 track; blocked on
  the free tracks within 0.3 um of it (a trial of the new stage, stopped
  in its round 1), to a track just beyond them or to the other layer.

The stage now takes the trunk rule off each net with such a piece, blocks
the piece's span on every free track within 0.5 um on each layer below the
trunk layers that runs its way, and moves the long guides of a net with no
guide on the trunk layers to the trunk layer, with guide stacks at both
ends. ``make trunk_fix`` (12 threads) then gave:

.. code-block:: text

   round 0: 16 pieces on 10 nets (clk_core 1, clk_trunk_0_net 6, the eight column stubs 9);
            565 blockages; violations after passes 0 to 3: 10 8 8 0 (19 minutes)
   round 1: 1 piece, clk_trunk_column2_north_net on M3 from (490.716 226.566) to (490.734 228.597);
            28 blockages more; violations after pass 0: 0 (9 minutes)
   round 2: no stub
   rounds of routing                 2
   nets routed again                10
   stubs left                        0
   router markers                    0

ECO, final stage and GDS
------------------------

First pass (commit ``1c4501e``), ``make gds LEVEL=cvo_top
SLICE_VIEWS_AS_BUILT=1 THREADS=12`` on the stage's database
(``reports/eco_summary.txt``, ``reports/final_summary.txt``):

.. code-block:: text

   worst setup slack (slow)        36.4 ps before,     29.6 ps after
   worst hold slack (fast)         -6.5 ps before,      0.1 ps after
   cells swapped to SLVT             55 in 0 rounds
   cells swapped to RVT              15 in 2 rounds, 0 taken back
   port registers' clock arrival (slow), after: clk_core 1118 registers against the mean
     525.9 ps of all its registers, 38.4 ps early to 39.0 ps late
   top registers' clock arrival (slow), after:  3873 registers from 487.5 to 564.9 ps,
     window 498.8 to 529.1 ps, 1837 outside
   tree cells swapped                99 for the window, 4 taken back
   final, extracted: setup 29.6 ps, hold 0.3 ps, utilization 84.2 %, 51,612 cells
     without fill, power 401.10 mW, VDD drop at cells 1.19 %, VSS 1.71 %

The ECO's port step now counts the port registers against the mean of all
of the clock's registers, as sign-off does (``signoff help timing``); it
had counted them against their own mean. A probe on ``6_2_fix.odb`` with
sign-off's arrival procedures had read the clk_core port registers 38.2 ps
early to 41.1 ps late about all registers' mean at SS and 26.7 / 32.5 ps
at FF, inside the 50 ps window, so the step swapped nothing.

The picture is ``scripts/layout_picture.tcl`` on ``6_final.odb`` (route
view), reduced to 1,700 pixels wide and 128 colours with ImageMagick.

.. image:: images/top_layout_final.png
   :width: 700
   :alt: cvo_top after the final stage, eight slices in two rows of four, the top's logic in the central channel and the west strip

Slice
-----

The slice's RTL and layout are unchanged, but its sign-off of the previous
record ran before the bench gained the 136-row frame. ``make
signoff@cvo_slice SIGNOFF_FLAGS=--record`` (at 4 jobs) ran again on the same
layout with the current bench: SIGNOFF PASS, 28 checks, 41 minutes, every
figure in runs/signoff.csv as recorded (setup +104.81 ps, hold +2.04 ps,
41.898 mW, 78.1 Mpixel/s).

.. code-block:: text

   PASS  bench        13 of 13 items passed, 1448 s
   PASS  coverage     3 of 3 items passed, 1546 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2464 s
   PASS  mutants      2 of 2 items passed, 2480 s
   SIGNOFF PASS cvo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off of the first pass
--------------------------

``make signoff@cvo_top SIGNOFF_FLAGS=--record`` (8 jobs) on the first pass,
with the slice's passing run of this record on the slice's unchanged GDS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 389 s
   PASS  clocks       16 of 16 items passed, 578 s
           port_skew/func/SS/clk_core 0.038155 ns (at most 0.05), mean 0.4912; 0 of 1117 port registers over
           port_skew/func/FF/clk_core 0.031512 ns (at most 0.05), mean 0.3625; 0 of 1117 port registers over
   PASS  coverage     lines 99.624 % (1060 of 1064), branches 98.982 % (486 of 491)
   PASS  mutants      30 of 30 caught, control 19 of 20 (survivor 101, u_slice1.second_valid
                      inverted in the logic of u_slice1.sum_stripe)
   PASS  ir           VDD 1.8907 %, VSS 1.9386 % (at most 2.5)
   PASS  drc          3 of 3 items passed, 3489 s
           note: the deck ran on 696 of the die's 3476 windows; --seed draws others
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_mpixel_per_s=78.1 synth_cells=14536 cell_area_um2=4620.8 wire_length_um=5.009e+05
            power_mw=343.38 setup_slack_ns=0.029634 hold_slack_ns=0.00018 timed_endpoints=21939
   SIGNOFF PASS cvo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A partial run (``--only timing``, 4 jobs, its own folder) had given the same
timing figures before. The run took 58 minutes; drc ran on the same 696
windows as in Release 1.0.

The layout is a new run from the placement; no ECO script or metal patch
of Release 1.0 stands outside the flow, so none is left out of the build.

Top's own checks on the first pass
----------------------------------

On the final databases of both levels (``make compliance@cvo_top
vt_share@cvo_top scan_shift@cvo_top four_state@cvo_top latency
flat_timing clock_skew clock_skew_fast check_floorplan CHECK_STAGE=6_final
ABSTRACT_SOURCE=6_final``; ``latency`` again on its own, below):

.. code-block:: text

   compliance of build/cvo_top/6_final.odb
     trunk segments off M6/M7:   0
     shapes on or beside reserved M7 tracks: 0
     padded instances without padding:       0
   vt_share: build/cvo_top/6_final.odb LVT 20093 RVT 11859 SLVT 2107 of 34059 cells, SLVT 6.2% (limit 25%)
   scan_shift cvo_top: PASS, 18 chains (40,450 scan flops in chains)
   four_state: PASS cvo_top, 5 control outputs known in 65 clk_core and 32 clk_fabric samples
   flat timing slow func:  setup -4.4 ps (TNS -4.9 ps, 2 endpoints), hold +12.9 ps   FAIL
   flat timing slow shift: setup +415.2 ps, hold +12.9 ps                            PASS
   flat timing fast func:  hold +0.2 ps                                               PASS
   flat timing fast shift: hold +0.2 ps                                               PASS
   clock skew (SS): top flops 487.5 to 564.9 ps, slice flops 491.3 to 527.8 ps,
     SRAM clock pins 484.9 to 528.1 ps
     clk_core insertion, limit 600 ps                     564.9 ps  PASS
     clk_core skew, all 40281 sinks, limit 100 ps          80.0 ps  PASS
     clk_core skew, 40217 flops, limit 100 ps              77.4 ps  PASS
     SRAM early tap, 64 sinks ahead of their slice's flop mean by -19.1 to 19.8 ps
   clock skew (FF): insertion 422.5 ps, skew 63.6 ps over all sinks and over the flops
   check_floorplan: all pass

The ``clk_core`` insertion and skew over the hierarchy are met for the
first time; Release 1.0 read 731.4 ps and 185.6 ps.

Flat setup at SS misses on two endpoints, both the same bus bit from the
distributor into two slices:

.. code-block:: text

   u_distributor.bus_data[168]$_DFF_P_ -> u_slice7/u_ingress.capture_data[168]$_DFF_P_   -4.4 ps
   u_distributor.bus_data[168]$_DFF_P_ -> u_slice3/u_ingress.capture_data[168]$_DFF_P_   -0.5 ps

The path runs through eleven placement buffers of the top (``place18165``
to ``place18174``, ``wire22165``), and the last of them drives 32.7 fF
over a wire that reaches the slice pin with a slew of 222.9 ps; inside the
slice the input buffer and three hold buffers take 169.8 ps. On the
slice's timing view, as sign-off times the top, the same paths have
+45.9 ps and +49.1 ps (a probe with ``report_checks`` on ``6_final.odb``),
against +29.6 ps for the worst path of the top: the view's setup at the
slice pin (-10.9 ps) does not follow the input slew that the top drives.
Not looked into further: whether the view's setup table holds a single
slew, and how many other slice inputs see such slews.

``latency`` was stopped once by the end of its make (the first run above)
and ran again on its own. Its 70 x 9 case passed (largest 17 cycles over
108 results, limit 18); its other case, ``tests/cases/latency.hex``, was
stopped after 31 minutes of simulation when the second ECO pass replaced
the netlists.

Second ECO pass: a margin on paths into the slices
--------------------------------------------------

The ECO (``flow/eco.tcl``) now holds the paths that end at a slice pin to
``ECO_SLICE_INPUT_MARGIN_PS`` = 75 ps on the view (25 ps, the top's margin,
and the 50 ps by which the view over-read the flat miss), by the same
swaps to SLVT. ``make gds`` from the trunk-stub stage's database (commit
``9a62f23``):

.. code-block:: text

   worst setup slack (slow)        36.4 ps before,     53.8 ps after
   worst hold slack (fast)         -6.5 ps before,      0.1 ps after
   cells swapped to SLVT            744 in 0 rounds
   of them on paths into slices     689 in 2 rounds (margin 75 ps)
   cells swapped to RVT              15 in 2 rounds, 0 taken back
   final, extracted: setup 55.9 ps, hold 0.3 ps, 51,612 cells without fill,
     power 401.80 mW, VDD drop at cells 1.19 %, VSS 1.72 %

Only cell masters changed, so the wires and the picture above stand. The
README's picture (``doc/images/cvo_top.png``) was drawn again from this
``6_final.odb`` by the README part of ``make pictures``
(``scripts/pictures.mk``).
``make flat_timing`` on the new netlists:

.. code-block:: text

   flat timing slow func:  setup +22.4 ps, hold +12.9 ps   PASS
   flat timing slow shift: setup +415.2 ps, hold +12.9 ps  PASS
   flat timing fast func:  hold +0.2 ps                     PASS
   flat timing fast shift: hold +0.2 ps                     PASS

``make signoff@cvo_top SIGNOFF_FLAGS=--record`` (8 jobs) on the second
pass, 51 minutes; runs/signoff.csv holds its figures:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 149 s
   PASS  clocks       16 of 16 items passed, 357 s
           port_skew/func/SS/clk_core 0.038152 ns (at most 0.05), mean 0.4912; 0 of 1117 port registers over
           port_skew/func/FF/clk_core 0.03151 ns (at most 0.05), mean 0.3625; 0 of 1117 port registers over
   PASS  coverage     lines 99.624 %, branches 98.982 %
   PASS  mutants      30 of 30 caught, control 19 of 20 (survivor 101, as before)
   PASS  ir           VDD 1.8909 %, VSS 1.9387 % (at most 2.5)
   PASS  drc          3 of 3 items passed, 3046 s
   figures: bench_mpixel_per_s=78.1 synth_cells=14536 cell_area_um2=4620.8 power_mw=343.44
            setup_slack_ns=0.056841 hold_slack_ns=0.00018 timed_endpoints=21939
   SIGNOFF PASS cvo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's own checks again on the second pass (``make compliance@cvo_top
vt_share@cvo_top scan_shift@cvo_top four_state@cvo_top clock_skew
clock_skew_fast check_floorplan``, ``latency`` on its own):

.. code-block:: text

   compliance: trunk segments off M6/M7 0, shapes on or beside reserved M7 tracks 0,
     padded instances without padding 0
   vt_share: build/cvo_top/6_final.odb LVT 19512 RVT 11751 SLVT 2796 of 34059 cells, SLVT 8.2% (limit 25%)
   scan_shift cvo_top: PASS, 18 chains
   four_state: PASS cvo_top, 5 control outputs known in 65 clk_core and 32 clk_fabric samples
   clock skew (SS): insertion 564.9 ps, skew 80.0 ps over all 40281 sinks, 77.4 ps over the flops  PASS
   clock skew (FF): insertion 422.5 ps, skew 63.6 ps                                             PASS
   check_floorplan: all pass
   latency: PASS cvo_top 8 x 8, largest 17 cycles over 512 results (limit 18)
   latency: PASS cvo_top 70 x 9, largest 17 cycles over 108 results (limit 18)

Not checked
-----------

- The slice's own checks did not run again: its layout and netlist are
  unchanged since they last passed (run record "Slice build 2: trunk
  clear of the straps").
- ``make signoff`` has not run whole, from a fresh clone, on this layout:
  the stages and checks ran one by one in the build cache, as above.
- ``make handoff`` and ``signoff run --release`` did not run on this
  layout.
- How many other slice inputs the top drives with slews of the first
  pass's kind, and whether the slice's view holds its setup at one slew,
  was not looked into; the ECO's slice margin covers the paths on the
  view, and flat timing was read after it.
- The trunk-stub stage's guide lift was judged on this layout only; that
  the router left the lifted guides' stacks at the buffer end clean was
  seen in its markers (0), not drawn or measured apart.
- The port step's loop in the tree stage repeats the balance loop's shape
  (``duplicates`` reports the two runs in ``flow/top_clock_balance.tcl``);
  folding them into one procedure reruns the top's tree stage. That step
  still counts the port groups from the port registers' own mean; sign-off
  counts from all registers' mean, and the routed top lies inside its
  window at every corner.

Next
----

- ``make signoff`` from a fresh clone on this flow, and ``signoff run
  --release`` at both levels, for a release of the repaired RTL.
- A transition limit on the top's nets into slice pins, so that the view
  and the flat netlists agree without the ECO's extra margin.
