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
       none after its twelfth pass; the ECO, final stage and GDS had not
       run when this record was last written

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

What was not run or not met
---------------------------

- The top's build of this pass had not reached GDS when this record was
  last written (see "Top" above), so the top's sign-off, ``make handoff``
  of the top, and the own checks on the routed top (flat timing, clock
  insertion and skew, compliance, scan shift, four-state, SLVT share and
  latency) did not run on it. Their last figures are the sixth pass's, in
  the first section.
- ``make flat_timing`` with the slices' registers left out of the mean
  arrival has not run, so its new judged lines (the SDC's one line that
  sources the arrival procedures, and the count of slice registers left
  out) have not been seen to fail on a bad input either.
- The route fix's 40-pass setting reached no markers on the sixth pass's
  routing (the trial at 8 threads) and again in this pass's route fix at 12
  threads; whether sign-off's ``routing``, ``drc`` and ``lvs`` agree has not
  been read.
- The clock architecture, the trunk stub at ``clk_trunk_column2`` and the
  placement density over ``u_decision``'s multipliers are unchanged.
- The hold repair's lift of the test mode still times the reset pins'
  bypass paths against the functional 1,000 ps bound at the top (the global
  route stage repaired ``u_output_queue.res_valid`` from -242.2 ps again).
