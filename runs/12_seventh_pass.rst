Seventh pass: route fix of the top's crowded window, port-register clock and useful skew in the ECO, make signoff from a clean clone
================================================================================================================================

This record holds two things: the checks that ran on the sixth pass's
routed databases after its record was written, with the route-fix trials on
its top; and the seventh pass, a ``make signoff`` of both levels from a clean
clone on a new machine, whose build folder started empty.

Sixth pass: checks after its record
-----------------------------------

The project's own checks on the routed netlists and databases of the sixth
pass (the slice's ``6_final``, the top's routing before its route fix):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat_timing``
     - SS func setup +10.6 ps, hold +20.5 ps; SS shift +452.4 ps,
       +20.2 ps; FF shift hold 0.0 ps; FF func hold -13.4 ps at 17
       endpoints (was -148.7 ps and -37.0 ps in the fifth pass)
   * - ``make clock_skew``
     - clk_core insertion 750.2 ps (limit 600), skew 205.2 ps over all
       39,994 sinks, 131.9 ps over the flops (limit 100); the top's flops
       618.4 to 750.2 ps, the slices' flops about 637 to 721 ps, the SRAMs
       545 to 665 ps
   * - ``make latency``
     - PASS: 17 cycles for every pixel class at both frame sizes (limit
       18), 40 minutes
   * - slice: compliance, scan_shift, four_state, vt_share
     - compliance 0/0/0; scan shift PASS (2 chains of 2,271 and 2,272);
       four-state PASS; SLVT share PASS
   * - top: compliance
     - 1 trunk segment off its layers: 1.2 um on M5 at
       ``clk_trunk_column2``'s input pin, where the M6 trunk wire runs at
       y 218.37 um and the pin lies at 219.5 um (allowance 1.0 um)

The FF func hold misses are feature inputs into ``u_distributor``'s buffer
registers and ``scan_in[6]`` into ``u_slice3`` (-7.1 ps). Their cause is the
check, not the layout: the flat SDC hung the port budgets on the register
nearest the mean clock arrival of every register in the flat netlist, and
that mean, slice registers included, lay 22.6 ps earlier (408.2 ps at FF, a
register inside ``u_slice3``) than the mean of the top's own registers
(430.8 ps) that sign-off of the top uses, since it reads each slice as a
block. Sign-off of the top read +8.3 ps on the same path. ``make
flat_timing`` now leaves registers inside the slices out of that mean, so
that it judges the budgets that the top was signed off with; it has not run
so on a routed pass yet (see below).

Route fix of the top's crowded window
-------------------------------------

Of the 153 markers that the top's five detailed-route passes left, 146 lay in
one window of about 10 x 8 um at x 545 to 553 um, y 221 to 228 um, in the
central channel just below ``u_slice6``. There the placer had packed the
multiplier logic of ``u_decision`` (the cones of ``product_high`` and
``product_second``) at about 512 cells in 143 um2, against 225 to 325
elsewhere in the channel, under the channel grid's uniform 333 via stacks
from M2 to M5 per 13 x 11 um.

Three trials on the sixth pass's routed top, each from the same routed
database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Markers after
   * - route fix as in the sixth pass (nets of the markers routed again, five
       passes)
     - 119
   * - window spread: cells within 4 um of a window with 20 or more markers
       legalized again with one site of padding, fill within 15 um removed,
       neighbours locked, guides over the window on every layer
     - 232 (228 in the window)
   * - the same with two sites of padding
     - 216
   * - the two-site spread, then a detailed route of up to 40 passes (8
       threads)
     - 216, 216, 216, 214, 202, 193, 166, 146, 146, 18, 1, 1, 0: none at
       the twelfth pass

The route fix now spreads such windows with two sites of padding and runs up
to 40 passes at the top (``ROUTE_FIX_END_ITER``); its later passes work only
where markers remain and took one to three minutes each. The cause, the
placer's density over the multiplier cones, is not changed in the placement
stage in this pass.

ECO: port-register clock and useful skew
----------------------------------------

The ECO stage gained two steps at the top, judged on the sixth pass's routed
top before the route-fix trials:

- Port registers' clock: sign-off's port skew item holds registers on port
  paths within 5% of the period (50 ps) of their clock's mean arrival. The
  sixth pass missed it at ``u_distributor.u_buffer0.count`` (0.5984 ns
  against a mean of 0.6492 ns). The step swaps the threshold voltage of the
  leaf buffers that drive port registers outside a 44 ps guard, toward the
  mean. On the sixth pass's routing the clk_core port registers went from
  56.0 ps early to 39.9 ps early, with the latest at 52.0 ps late.
- Useful skew: where setup misses the ECO's margin, the capture register's
  leaf buffer is made slower, and the swap is taken back unless the leaf
  keeps its setup margin and its hold (with the scan constants lifted) and
  the port window holds. The sixth pass's setup miss (``res_ready`` to
  ``u_output_queue.res_slice[1]``) had its capture leaf 81 ps earlier than
  the reference register; the flow's extraction read that path 15.9 ps
  more optimistic than sign-off. The top's ECO setup margin is now 25 ps.

On the sixth pass's routing the ECO went from +8.6 ps to +20.7 ps of setup
on the flow's extraction.

Seventh pass: make signoff from a clean clone
---------------------------------------------

The machine was new and its build folder empty, so both levels were built
again from committed files. ``make signoff`` ran in a fresh clone of commit
``61230f5`` (the route-fix passes above and the pinned thread counts), with
an empty ``build/``. Before the top's first stage the run was stopped and
started again as ``make signoff SIGNOFF_FLAGS=--record`` at commit
``1c2d96e``, which runs the two levels' sign-off and the own checks side by
side and builds the top at 12 threads; the slice's stage inputs are the same
at both commits, and the second run found every slice stage up to date by
its content stamps. Thread counts: the slice's stages to detailed routing
at 8, its route fix, ECO, final stage and views at 4, the top's stages at 12.

On this machine the slice's first detailed-route passes took 16 to 33
minutes at 8 threads, about twice the times of the earlier passes' records.

Slice
~~~~~

The rebuilt slice is the sixth pass's, bit for bit: its final database
(MD5 ``56812bca...``) and its four views (LEF ``5918b387...``, slow
``77737427...``, typical ``21d33464...``, fast ``a6db4377...``) equal those
of the last build of the sixth pass. Every stage's figure in its logs
matches the sixth pass's record: placement -103.6 ps at 51.3%, global route
+19.8 / -5.4 ps with 597 hold buffers, 15,260 to 2 router markers in ten
passes, and the ECO's 41 cells to RVT with hold from -4.5 to 0.0 ps.

Sign-off of the slice, run by hand beside the top's build
(``signoff run -j 3 signoff/cvo_slice.toml --out
build/signoff/cvo_slice_early`` in the clone, 1 hour 23 minutes); every one
of its 28 checks passed, among them (lines as printed):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 256 s
   PASS  electrical   13 of 13 items passed, 1364 s
   PASS  slack        36 of 36 items passed, 1365 s
   PASS  clocks       10 of 10 items passed, 2692 s
   PASS  routing      6 of 6 items passed, 2757 s
   PASS  drc          3 of 3 items passed, 4937 s
   PASS  mutants      2 of 2 items passed, 4972 s
   figures: bench_mpixel_per_s=78.1 synth_cells=30319 die_area_um2=35225 core_area_um2=33617
     cell_area_um2=5180.9 wire_length_um=4.5988e+05 power_mw=41.886 period_ns=1
     setup_slack_ns=0.10564 hold_slack_ns=4.1e-05 timed_endpoints=22616 exceptions=4
   SIGNOFF PASS cvo_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's working folder,
where the specification's lock can't be found; it is compared in the
working folder. The slice's own checks on the same database, run after it
with ``CHECK_STAGE=6_final``:

.. code-block:: text

   compliance: trunk segments off M5/M6 0, shapes on or beside reserved M7 tracks 0,
     padded instances without padding 0
   vt_share: LVT 33444 RVT 4713 SLVT 936 of 39093 cells, SLVT 2.4% (limit 25%): PASS
   scan_shift cvo_slice: PASS, 2 chains of 2272 and 2271 flops, 9150 shift cycles
   four_state: PASS cvo_slice, 5 control outputs known in 65 clk_core samples

Hand-off of the slice
~~~~~~~~~~~~~~~~~~~~~

``make handoff LEVEL=cvo_slice`` on that build and that sign-off report
timed the slice from its handed-off files alone (netlist, sign-off's SPEF,
the resolved SDC and the kit's Liberty) in OpenSTA:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Hand-off setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - SS func
     - 105.6 / 17.9
     - 105.6 / 17.9
   * - SS shift
     - 6,780.4 / 17.9
     - 6,766.8 / 17.9
   * - FF func
     - 314.2 / 0.0
     - 314.1 / 0.0
   * - FF shift
     - 6,872.3 / 0.0
     - 6,871.7 / 0.0

Before the scan-enable constant was moved to the scan flops' ``SE`` pins in
the shift sessions, shift hold read 33.1 ps at SS and 9.2 ps at FF, since
the gated registers went untimed. The 13.6 ps of shift setup at SS that the
hand-off reads more than sign-off were not traced. The top's views and
timing in ``make handoff`` have not run on a routed top; its LEF step ran
on the top's grid database (M7 blocked but for the 2,466 reserved tracks).

Top
~~~

The top's stages at 12 threads, on the rebuilt slice's views. Through
global route every figure equals the sixth pass's, though that pass ran at
8 threads:

.. list-table::
   :header-rows: 1

   * - Stage (clock time on this machine)
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Notes
   * - synthesis, floorplan, grid (21:06 to 21:13)
     -
     -
     - 13,584 cells synthesized
   * - placement (23 minutes)
     - -472.2
     - not timed
     - 3,944.3 um2 of cells, 83.8%
   * - clock tree (26 minutes)
     - -398.7
     - -102.8
     - flop insertion 732.0 to 893.2 ps, 4,994 hold buffers
   * - global route (53 minutes, 46 of them in repair)
     - -5.8
     - +14.0
     - 3,450 more hold buffers, 49,907 instances
   * - detailed route
     -
     -
     - 17,662, 4,887, 3,765, 458 and 153 markers in five passes (17 to 20
       minutes each for the first three), the sixth pass's counts
   * - route fix
     -
     -
     - first attempt stopped on a pin without an access point
       (``gen_channel[7].u_channel.summary_second[11]``, DRT-1231); the
       retry routed 474 nets again, 932 window guides, and its passes read
       1,717, 544, 308, 239, 216, 202, 157, 111, 61, 1, 1 and 0 markers:
       none after its twelfth pass (00:02 to 01:25)
   * - ECO (4 minutes)
     - +9.1 to +21.2
     - +1.8
     - 11 cells to SLVT and 2 to RVT; clk_core port registers' arrival
       56.0 ps early to 52.1 ps late about their mean before, 39.9 ps early
       to 52.0 ps late after (3 leaf buffers swapped)
   * - final and GDS (01:29 to 01:41)
     - +21.2
     - +1.8
     - 49,899 cells without fill, 84.1%, 407.6 mW at the flow's corner;
       drop 1.12% (VDD) and 1.66% (VSS) at cells

The ECO's and the final stage's setup of +21.2 ps was read with the SDC
loaded before the extracted parasitics; see "Timing read before the
parasitics" below for why sign-off read +3.9 ps.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in a fresh clone of commit ``cbe06f7`` with an empty ``HOME``
ran ``make ci`` and exited 0 after 1,062 s (17.7 minutes, against the 20
aimed at and about 30 before the RTL checks of both levels ran side by
side), while the top's detailed routing took 12 threads beside it. Its RTL
checks read, for the slice, design 14 of 14, bench 13 of 13, coverage 3 of 3
and mutants 2 of 2; for the top, design 14 of 14, bench 14 of 14, coverage 3
of 3 and mutants 2 of 2 (742 s, the longest); the early checks on the placed
slice and the synthesized top passed, and each planted fault of the
floorplan, compliance and SLVT checks failed as expected.

Pictures
--------

The top's placed database of this pass (its placement stage read the sixth
pass's figures: -472.2 ps of estimated setup at 83.8%), drawn by
``scripts/picture_units.tcl`` with cells coloured by RTL unit:
runs/images/cvo_top_place.png (the whole top) and
runs/images/cvo_top_place_hotspot.png (the window x 525 to 575 um, y 205 to
245 um, in the central channel below ``u_slice6``, where the routers'
markers gathered). The placed channel already holds ``u_decision``'s cells
(red) densely around x 545 to 560 um; the clock tree's and global route's
hold buffers came on top of them. The slice's pictures of the sixth pass
stand, since its database is the same.

.. image:: images/cvo_top_place_hotspot.png
   :width: 450

Sign-off in make signoff
------------------------

The session that ran the build ended during its sign-off step, which stopped
every run. ``make signoff SIGNOFF_FLAGS=--record`` was then run again in the
same clone, pulled to commit ``5d3937f`` (no stage input differs from
``1c2d96e``): it found every stage of both levels up to date by its content
stamps and ran the sign-off step alone, both levels' ``signoff run`` and the
own checks side by side (02:03 to 04:00).

The slice passed again, 27 checks, with the figures of the hand-run above
(setup +105.6 ps, hold +0.04 ps). Its run record (lines as printed):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 310 s
   PASS  slack        36 of 36 items passed, 1480 s
   PASS  routing      6 of 6 items passed, 1953 s
   PASS  clocks       10 of 10 items passed, 2488 s
   PASS  drc          3 of 3 items passed, 3622 s
   SIGNOFF PASS cvo_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top passed every check that it measures, and failed only on the rows
that ``signoff/pending`` still held for it from the sixth pass (``drc``,
``slack``, ``routing``, ``lvs``, ``clocks``, ``levels``, ``record``): for
each, sign-off printed that nothing fails under the row and that it must be
removed.

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 378 s
           fail pending/*: nothing fails under the pending row cvo_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 1111 s
           fail pending/*: nothing fails under the pending row cvo_top:clocks: remove the row
   FAIL  lvs          7 of 8 items passed, 1724 s
           fail pending/*: nothing fails under the pending row cvo_top:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1971 s
           fail pending/*: nothing fails under the pending row cvo_top:routing: remove the row
   FAIL  drc          3 of 4 items passed, 6978 s
           fail pending/*: nothing fails under the pending row cvo_top:drc: remove the row
           note: the deck ran on 696 of the die's 3476 windows; --seed draws others
   figures: bench_mpixel_per_s=78.1 synth_cells=13576 die_area_um2=3.4612e+05
     core_area_um2=3.4081e+05 cell_area_um2=4335.1 wire_length_um=4.9771e+05 power_mw=335.03
     period_ns=1 setup_slack_ns=0.003858 hold_slack_ns=0.00583 timed_endpoints=20128 ...
   SIGNOFF FAIL cvo_top (not signed off): 22 passed; failed: routing, drc, lvs, slack,
     clocks, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

So the top's sixth-pass misses are gone: the route fix's 40 passes left no
router violations, so no LVS shorts; sign-off's drc judged no marker in the
696 windows that its deck ran (the fifth pass's 442 were V7.M7.EN.1 at the
grid's M7 to M8 vias, whose line ends the sixth pass lengthened); the ECO's
port-register step met port skew; and setup is met by 3.9 ps (the
``res_ready`` paths into ``u_output_queue``) and hold by 5.8 ps at FF.
The stale rows were removed (commit ``39f4321``) and the top's sign-off is
run again on the same databases; see "Second sign-off of the top" below.
``lock`` is not applicable in the clone; run in the working folder,
``signoff run --only lock`` passed at both levels (2 of 2 items each).

The project's own checks of this run
------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_floorplan`` (slice)
     - all pass (52.7% utilization, 8 SRAMs, pins, scan chains, layers)
   * - ``compliance``
     - slice 0, 0, 0; top **1**, 0, 0: ``clk_trunk_east_net23458`` on M5
       from (490.272 218.372) to (490.296 219.576) um, a 1.2 um jog at
       ``clk_trunk_column2``'s input pin
   * - ``vt_share``
     - slice SLVT 2.4%, top 7.6% (2,454 of 32,346 cells), limit 25%
   * - ``scan_shift``
     - slice 2 chains (2,272 and 2,271); top 18 chains, 40,155 of 40,155
       scan flops
   * - ``four_state``
     - pass at both levels
   * - ``latency``
     - 17 cycles for every pixel class (interior, four edges, corners) at
       8 x 8 (512 results) and 70 x 9 (108 results), limit 18
   * - ``flat_timing``
     - **SS func setup -10.3 ps** at 4 endpoints (``res_ready`` into
       ``u_output_queue``), TNS -23.7 ps; SS func hold +20.5 ps; SS shift
       +452.4 / +16.1 ps; FF func and FF shift hold 0.0 ps
   * - ``clock_skew``
     - **insertion 750.5 ps** against 600; **skew 204.9 ps** over 39,994
       sinks and **132.1 ps** over the flops against 100 (top flops 618.4
       to 750.5 ps, slice flops 637.4 to 721.4 ps, SRAM clock pins 545.7 to
       664.5 ps)

Timing read before the parasitics
---------------------------------

The flat setup miss and sign-off's +3.9 ps lie on the same path with the
same data delay (313.5 ps from ``res_ready`` to the register) and capture
clock within 2.1 ps; they differ in the register that carries the port's
budget: flat timing hung it on ``u_distributor.west_data[152]`` at 703.3 ps,
sign-off on ``u_distributor.bus_data[213]`` at 691.2 ps. The SDC's
procedures pick the register nearest the mean clock arrival when the SDC is
read, and ``scripts/flat_timing.tcl`` read the SDC before the SPEF, so the
mean left out every wire. Read after the parasitics (commit ``39f4321``) on
the same netlists, flat timing picked ``bus_data[213]``, as sign-off did:

.. code-block:: text

   flat timing slow func:  setup +3.0 ps, hold +20.5 ps   PASS
   flat timing slow shift: setup +452.4 ps, hold +9.5 ps  PASS
   flat timing fast func:  hold 0.0 ps                    PASS
   flat timing fast shift: hold -4.5 ps, TNS -9.0 ps, 3 endpoints  FAIL

The FF shift session, which had passed at 0.0 ps with the SDC read first,
now misses hold at ``rst_core_n`` into ``u_core_reset_sync.stage1`` (-4.5
ps) and at ``feat0_data[194]`` into two of ``u_distributor``'s buffer
registers (-2.4 and -2.1 ps). There flat timing hangs the clk_core budgets
on ``u_distributor.cfg_height[5]`` (419.2 ps), and the top's sign-off on
``u_result_merge.free_credits[3]``, which sign-off timed at +5.8 ps of hold
at worst. Why the two pick different registers at FF shift, when they agree
at SS func, was not traced: the flat netlist loads the trunk with the
slices' own clock nets in place of their views' pin capacitance, and the
shift session holds ``scan_en`` at the flops' ``SE`` pins after the SDC is
read.

The flow's own extracted timing (``flow/extracted_timing.tcl``, read by the
ECO and final stages) had the same order. On the top's final database, with
the SDC read first it reads +21.2 ps of setup and +1.8 ps of hold, with the
SPEF read first +4.6 ps and +5.8 ps, against sign-off's +3.9 and +5.8 ps.
That is the shape of class 1's estimate gap on the port paths: the ECO's
25 ps setup margin at the top was set after the sixth pass met its margin on
the flow's figures and missed sign-off by 7.3 ps. The flow now reads the SDC
after the parasitics (commit ``f682506``); rerun on the slice's route-fix
database, its ECO wrote the same database bit for bit.

Trunk stub
----------

At ``clk_trunk_column2`` three trunk nets meet in one routing row: the
centre buffer's net to ``clk_trunk_east`` passes over the column buffer, the
column buffer drives its own slices, and the east buffer's net comes back to
the column buffer's input. The pin's global-routing row (0.57 um) holds two
of them on M6 at double spacing, so global routing put the east net's M6
run one row lower (y 218.31 to 218.88 um, the pin at 219.56 um), and the
detailed router made the 1.18 um jog on M5, outside its M5 guide, where at
``clk_trunk_east`` it had made the same kind of jog on M7.

A trunk-stub stage (``flow/trunk_fix.tcl``, after the route fix, at the top)
blocks each jog that compliance counts on its own track, removes the trunk
net's wire and lets the router route it again with every other wire kept;
the blockages are removed before the database is written. Tried on this
pass's route-fix database at 4 threads: one round, the east net routed
again, the jog now on M7 at x 489.68 um (218.384 to 219.472 um) with 44 nm
left on M5; the router's two passes took 57 minutes (its first pass covers
the whole die) and ended with no markers; compliance on that database: 0,
0, 0. It is the first attempt at the row ``trunk_layers``; the pass that
builds it in ``make`` is the eighth (run record "Eighth pass").

Second sign-off of the top
--------------------------

With the stale rows removed (commit ``39f4321``, which changes no stage
input), ``signoff run -j 8 --record signoff/cvo_top.toml --out
build/signoff/cvo_top`` ran again in the same clone on the same databases
(04:12 to 06:28, beside the eighth pass's build and sign-off; drc alone 2
hours 21 minutes). Every check passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 334 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  lvs          7 of 7 items passed, 1434 s
   PASS  routing      6 of 6 items passed, 1823 s
   PASS  mutants      2 of 2 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 8485 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_mpixel_per_s=78.1 synth_cells=13576 die_area_um2=3.4612e+05
     core_area_um2=3.4081e+05 cell_area_um2=4335.1 wire_length_um=4.9771e+05 power_mw=335.03
     period_ns=1 setup_slack_ns=0.003858 hold_slack_ns=0.00583 timed_endpoints=20128
     exceptions=22 excepted_endpoints=604 max_delays_ns=1
   SIGNOFF PASS cvo_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

So the seventh pass is signed off at both levels: ``cvo_slice`` in the
``make signoff`` run (27 checks) and ``cvo_top`` in this second run (28
checks). ``runs/signoff.csv`` holds both levels' rows from these two runs.
The pass is not closed: the own checks ``compliance`` (top),
``clock_skew`` and ``flat_timing`` fail (above), so ``make signoff`` itself
exits with an error.

Hand-off of the top
-------------------

``make handoff LEVEL=cvo_top`` in the same clone after the second sign-off
(commit ``39f4321``; the tree differed from it only in ``runs/signoff.csv``,
which ``--record`` rewrites) built every view: the GDS that sign-off judged,
the netlists, sign-off's SPEF at SS, TT and FF, the resolved SDC of each mode
and corner, the compliance report, the LEF (M7 blocked but for the 2,466
reserved tracks, in 2,467 rectangles) and Liberty at slow, typical and fast.
Its OpenSTA timing of the handed-off files:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Hand-off setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - SS func
     - 2.8 / 29.9
     - 3.9 / 29.9
   * - SS shift
     - 452.4 / 9.0
     - 452.4 / 29.9
   * - FF func
     - 145.8 / 5.8
     - 147.4 / 5.8
   * - FF shift
     - 705.7 / **-5.2**
     - 705.7 / 5.8

The shift sessions disagreed with sign-off on hold. Their resolved SDC hung
the clk_core budgets on ``u_frame_tracker.rows_in_unit[12]`` (419.4 ps at FF),
sign-off on ``u_result_merge.free_credits[3]``: the SDC was read with
``scan_en`` held at its port, and OpenSTA then passes no rising edge through
the clock gates, so the arrival procedures took the mean of the free
registers alone. The worst path was the one that flat timing missed
(``rst_core_n`` into ``u_core_reset_sync.stage1``). The hand-off and flat
checks now hold ``scan_en`` at the scan flops' ``SE`` pins before the SDC is
read (commit ``ab47b04``). Rerun by hand on these handed-off files, the FF
shift session read setup +705.7 ps and hold **+5.8 ps**, equal to sign-off,
and the port groups' worst hold at FF shift was feat0 +8.2, feat1 +15.5,
res +36.8, ahb +19.6 and rst +6.1 ps. The same step given the functional
SDC, which holds no ``scan_en`` at its port, stopped with "shift SDC: 0 lines
hold scan_en at the port, expected 1", as meant. ``make handoff`` of the top
has not been run whole since, and the SS shift and func sessions were not
rerun. ``make flat_timing`` with both changes on this pass's routed
netlists passed all four sessions:

.. code-block:: text

   flat timing slow func:  setup +3.0 ps, hold +20.5 ps    PASS
   flat timing slow shift: setup +452.4 ps, hold +20.5 ps  PASS
   flat timing fast func:  hold 0.0 ps                     PASS
   flat timing fast shift: hold 0.0 ps                     PASS

The FF hold of 0.0 ps in both modes is the slice's own scan path
``u_ingress.g_queue[3].entry_data[245]`` to ``u_window_seq.dot_pixel[235]``
(sign-off of the slice: +0.04 ps). The 1.1 to 1.6 ps of SS func and FF func setup that the hand-off reads
below sign-off were not traced.

Continuous integration after these changes
------------------------------------------

``.ci/run`` in a fresh clone of commit ``dd7154f`` with an empty ``HOME``,
beside both sign-off runs, ran ``make ci`` in 22.2 minutes; its log holds no
error line and ends with the early check of the synthesized top, and every
planted fault failed as expected. Its exit status was not captured (it ran
under ``time`` in a background shell).

What was not run or not met
---------------------------

- ``flat_timing`` and ``clock_skew`` fail, and ``compliance`` fails at the
  top, so this ``make signoff`` exits with an error although both levels'
  sign-off passes its measured checks. With the SDC read after the
  parasitics, flat timing meets SS func and misses FF shift hold by 4.5 ps
  (above).
- The new judged line of flat timing, slice registers left out of the mean
  arrival, has not been seen to fail on a bad input; the other new one (one
  line that sources the arrival procedures) failed as expected on a copy of
  the top's SDC without that line (``tests/faults/flat_timing_sdc_hook``,
  commit ``bbe9345``).
- The clock architecture and the placement density over ``u_decision``'s
  multipliers are unchanged.
- The hold repair's lift of the test mode still times the reset pins'
  bypass paths against the functional 1,000 ps bound at the top.
- The 13.6 ps of shift setup at SS that the slice's hand-off reads more than
  sign-off were not traced.
