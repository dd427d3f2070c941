clk_core insertion and skew by stage
====================================

The routed blocks miss the clock budget: ``make clock_skew`` gives 779.8 ps of
clk_core insertion and 221.9 ps of skew over all sinks (138.2 ps over the
flops) against 600 ps and 100 ps. We split the tree into its stages to see
where the time goes.

The table below comes from ``scripts/clock_stages.tcl`` run by ``make
clock_stages`` (target in ``scripts/clock_stages.mk``). It reads the routed
databases and their extracted SPEF at the SS corner with the 1.05 late derate
of flat timing, in three views:

- slice: ``cvo_slice`` 6_final database and SPEF alone (wire lengths, slice
  tree structure)
- top: ``cvo_top`` 6_final database and SPEF with the slice's slow timing view
  (trunk wire lengths, extracted R and C, repeater model)
- flat: both netlists with each level's SPEF, as flat timing reads them
  (arrivals below)

The slice database was the one dated 2026-12-23 23:42 and the top's 2026-12-24
05:21, copied before the run so that a rebuild could not change them halfway.
The flat view reproduces ``make clock_skew`` exactly: 779.8 ps insertion,
221.9 ps over all 40,042 sinks, 138.2 ps over the 39,978 flops.

Stages
------

Arrival of the rising edge in ps from the clk_core port, flat view over all
eight slices. Cell and wire delay are means. The wire length is the routed
length of the nets the stage drives, from the level databases (one slice).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Arrival in (min / mean / max)
     - Cell
     - Wire in
     - Wire (um)
   * - clk_trunk_0 to 4
     - 5 BUFx12f_SL
     - 6.2 / 89.4 / 180.6
     - 23.9
     - 17.1
     - 593
   * - clk_trunk_centre
     - 1 BUFx12f_SL
     - 237.0
     - 32.3
     - 31.9
     - 367
   * - clk_trunk_west, east
     - 2 BUFx12f_SL
     - 349.3 / 356.1 / 362.8
     - 39.6
     - 86.8
     - 368
   * - clk_trunk_column0 to 3
     - 4 BUFx12f_SL
     - 405.9 / 416.0 / 424.4
     - 38.7
     - 20.3
     - 557
   * - slice pin (root input)
     - 16 BUFx16f_SL, 2 a slice
     - 449.6 / 466.4 / 478.0
     - 26.9
     - 11.7
     - 42
   * - clk_quadrant_0 to 2
     - 24 BUFx16f_SL
     - 475.0 / 496.2 / 508.9
     - 22.8
     - 1.8
     - 551
   * - slice balance (delaybuf)
     - 176 BUFx16f_SL
     - 498.4 / 567.0 / 625.8
     - 19.3
     - 1.6
     - 398
   * - slice branch buffers
     - 1,064 (872 BUFx16f, 128 BUFx8, 64 BUFx12f)
     - 503.3 / 643.3 / 691.5
     - 24.5
     - 2.1
     - 3,905
   * - slice clock gates, CLK
     - 520 ICGx1_R
     - 526.7 / 615.4 / 652.9
     - 37.0
     - 1.4
     - 83
   * - slice clock gates, GCLK
     -
     - 561.2 / 652.4 / 691.3
     -
     -
     -
   * - slice leaf buffers
     - 4,360 (960 BUFx16f, 3,400 BUFx8)
     - 615.9 / 680.7 / 716.7
     - 25.3
     - 2.7
     - 8,706
   * - slice flop CLK
     - 36,392
     - 641.8 / 706.3 / 739.6
     -
     - 1.0
     -
   * - SRAM tap buffers
     - 64 BUFx4_SL
     - 500.5 / 553.3 / 591.0
     - 63.8
     - 30.8
     - 32
   * - SRAM clk
     - 64
     - 557.9 / 621.4 / 665.8
     -
     - 4.2
     -
   * - top group feed and balance
     - 1 BUFx16f_SL, 111 BUFx2_SL
     - 445.6 / 540.3 / 633.4
     - 19.4
     - 1.6
     - 662
   * - top group roots
     - 15 BUFx16f_SL
     - 487.8 / 618.9 / 663.9
     - 22.2
     - 3.4
     - 30
   * - top branch buffers
     - 101 (74 BUFx16f, 17 BUFx12f, 10 BUFx8)
     - 516.5 / 660.7 / 721.5
     - 24.0
     - 2.1
     - 4,062
   * - top clock gates, CLK
     - 37 ICGx1_R
     - 561.6 / 624.0 / 667.9
     - 40.2
     - 5.4
     - 84
   * - top leaf buffers
     - 254 (124 BUFx16f, 62 BUFx8, 25 BUFx12f, 43 BUFx4)
     - 622.5 / 699.0 / 745.2
     - 26.8
     - 3.2
     - 8,274
   * - top flop CLK
     - 3,586
     - 641.6 / 722.5 / 779.8
     -
     - 2.5
     -

Each slice has two root buffers on its pin net. The one named
``clk_trunk_root`` drives only ``clk_quadrant_0`` and the other,
``clkbuf_0_clk_core``, drives quadrants 1 and 2, because the renaming step in
``flow/cts.tcl`` takes the first buffer it finds on the pin net. There are
three quadrant buffers, not four.

Gated and free branches
-----------------------

The balance buffers are the tree builder's level balancing for the clock
gates in the slice and the top balance step's chains.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival (min / mean / max)
     - Balance buffers on the path
     - Delay they add (min / mean / max)
   * - slice flops, free
     - 3,632
     - 685.4 / 707.8 / 735.7
     - 4
     - 75.3
   * - slice flops, gated
     - 32,760
     - 641.8 / 706.1 / 739.6
     - 0 to 5
     - 0 / 31.1 / 105.0
   * - top flops, free
     - 515
     - 690.9 / 725.5 / 767.4
     - 4 to 11
     - 114.8 / 162.3 / 215.9
   * - top flops, gated
     - 3,071
     - 641.6 / 722.0 / 779.8
     - 0 to 8
     - 0 / 53.9 / 169.5

Each slice carries 22 balance buffers in eight chains of one to five, and the
top 111 in 14 chains of four to eleven. The latest sink of the chip (779.8 ps,
``u_decision.product_low``) is a top register behind four balance buffers, a
clock gate and four further branch levels.

Against the budget
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - Measured (ps)
     - Over by (ps)
   * - top insertion, pin to slice pin
     - 400
     - 478.0 (472.4 at the pin in the top view)
     - 78
   * - slice insertion, pin to flop
     - 200
     - 266.5 (195 to 266.5 a slice)
     - 67
   * - total insertion
     - 600
     - 779.8 (a top register)
     - 180
   * - top skew, slice pins
     - 60
     - 28.4
     - within
   * - top skew, own registers
     - 60
     - 138.2 (641.6 to 779.8), 40.2 past the latest slice flop
     - 78
   * - slice skew
     - 40
     - 71.5 in every slice
     - 32
   * - SRAM early tap
     - about 100 ahead
     - 51 to 133 ahead of the slice flop mean
     - spread 82

The slice figure is taken from each slice's root input in the flat view. The
slice alone gives 216.7 to 288.2 ps, about 22 ps more, because its SDC drives
the clock pin from a BUFx4.

The trunk up to ``clk_trunk_centre`` is close to the repeater optimum: 237 ps
over 597 um (0.40 ps/um). The H-tree behind it takes 213 to 241 ps for the
last 235 um or so, mostly because ``clk_trunk_centre`` drives both 183 um branches
(wire delay 80 to 94 ps) and every column buffer also carries the top's group
roots and balance chains (five to seven loads).

Trunk wire and repeaters
------------------------

Fitted by least squares over the 13 extracted trunk nets of the top (double
spacing, minimum width):

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Best BUFx*_SL repeater
     - Spacing (um)
     - Delay (ps/um)
   * - M6
     - 13.35
     - 0.225
     - BUFx12f
     - 128
     - 0.400
   * - M7
     - 15.17
     - 0.131
     - BUFx12f
     - 157
     - 0.312

The model per segment of length l is d0 + R (c l + Cin) + 0.69 r l Cin +
0.38 r c l², with Cin, R and d0 of each cell from the SLVT SS Liberty at the
trunk's 56 ps input slew (BUFx12f: 2.34 fF, 381 ohm, 17.8 ps). Against the
built single-load stages it is within 7% on the first four repeaters
(38.4 ps modelled, 36.0 built net of derate on M7; 47.5 against 46.7 on M6)
and 12% low on ``clk_trunk_4``. It does not model the branch points, where it
is 22 to 30% low.

Not checked
-----------

- Fast corner and hold: the tap offsets and the skew were measured at SS only.
- Clock slew at the sinks was not reported.
- The wire length of the slice's stages is that of one slice, and the flat
  view has no lengths of its own.
- The slice's and the top's ``clk_fabric`` trees were not measured.
