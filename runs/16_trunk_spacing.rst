Trunk spacing: coupling on the top's clock trunk
================================================

The run record "clk_core insertion and skew by stage" puts 213 to 241 ps of
the insertion behind ``clk_trunk_centre``, with 86.8 ps of wire delay into
the west and east buffers over a 183 um branch. At the wire's 11.9 ohm and
0.095 fF per um that branch should take about a third of that. The
extraction of the routed top shows why: at the top ``flow/groute.tcl`` clears
every non-default rule, the trunk's double spacing among them, to avoid a
global-router crash (GRT-0229), so the trunk is routed at minimum spacing
beside other nets and beside its own segments in the central channel.

Coupling in the routed trunk
----------------------------

``make trunk_coupling`` (``scripts/trunk_layout.py`` and
``scripts/trunk_parasitics.py``) reads the release's routed top (the same
database as the eighth pass with the ECO window step) and its SPEF:

.. code-block:: text

   net                             R ohm  Cgnd fF  Ccpl fF  Ctot fF  cpl %  largest couplings (fF)
   clk_trunk_2_net23453           1563.0     8.71    14.96    23.66   63.2  clk_trunk_column0_net23459 4.2, clk_trunk_west_net23457 4.2, bus_data\[13\] 2.7
   clk_trunk_4_net23455           1560.2     8.69    16.38    25.07   65.3  clk_trunk_centre_net23456 12.1, ...
   clk_trunk_centre_net23456      4767.6    26.22    59.52    85.74   69.4  clk_trunk_4_net23455 12.1, clk_trunk_west_net23457 10.4, net20021 9.7
   clk_trunk_east_net23458        2735.2    14.45    26.15    40.60   64.4  net17067 5.6, net17653 5.0, ...
   clk_trunk_west_net23457        2451.2    19.46    19.65    39.11   50.2  clk_trunk_centre_net23456 10.4, ...

Over the trunk's 1,848 um on M6 and M7, 62% has a neighbour on an adjacent
track on at least one side and 16% on both. Half of the coupling that the
trunk nets list (96.8 of 190.0 fF, where a capacitor between two trunk nets
counts in both) is from one trunk segment to another: the run east to the
centre and the centre's branch back west share the channel on adjacent
tracks.

What the extraction rules give for spacing
------------------------------------------

``make trunk_spacing_rc`` (``scripts/trunk_spacing_rc.tcl``) draws 200 um
wires at minimum width between two neighbours and extracts them with
sign-off's commands and rules. Unlike width (run record "Clock trials on the
eighth pass"), spacing is modelled:

.. code-block:: text

   layer     space space um  R ohm/um Cgnd fF/um Ccpl fF/um Ctot fF/um  Ccpl/1x  Ctot/1x
   M6     isolated    0.000    11.880     0.0951     0.0000     0.0951
   M6       1x min    0.032    11.880     0.0219     0.2454     0.2673    1.000    1.000
   M6       2x min    0.064    11.880     0.0249     0.1338     0.1586    0.545    0.594
   M6       3x min    0.096    11.880     0.0268     0.1007     0.1275    0.410    0.477
   M7       1x min    0.032    12.510     0.0204     0.2462     0.2667    1.000    1.000
   M7       2x min    0.064    12.510     0.0244     0.1352     0.1596    0.549    0.599
   M7       3x min    0.096    12.510     0.0236     0.1023     0.1259    0.416    0.472

The test wires have nothing above or below them. Between populated M5 and M7
the rules add 0.0157 fF/um of fringe to ground per side at twice the spacing
and 0.0213 at three times (``rcx_fringe.txt``), which takes back about a
third of the saving. On the 0.064 um track pitch a rule of twice the minimum
spacing keeps the adjacent track empty, so neighbours end up three times
the minimum spacing away.

Estimate
--------

``make trunk_coupling`` then scales the trunk nets' coupling in a copy of the
SPEF by those ratios and runs ``make clock_skew`` on each copy. Timing treats
coupling as grounded, and no route was made, so these are estimates:

.. list-table::
   :header-rows: 1

   * - Top SPEF
     - Insertion (ps)
     - Skew, all sinks (ps)
     - Skew, flops (ps)
   * - as routed
     - 731.4
     - 185.6
     - 93.9
   * - coupling at twice the spacing
     - 664.2
     - 184.6
     - 99.1
   * - coupling at three times the spacing
     - 643.5
     - 184.3
     - 101.1
   * - twice, with the fringe rise
     - 679.7
     - 184.9
     - 100.6
   * - three times, with the fringe rise
     - 664.7
     - 184.7
     - 102.6

A spacing rule on the top's trunk alone would save about 50 to 90 ps of
insertion, which leaves the block 45 to 80 ps over its 600 ps limit. The
skew over the flops rises above 100 ps in most cases, because the ECO placed
the top's registers in a window measured on the slower trunk, and would have
to run again.

Routed trial
------------

The trial keeps the trunk's rule at the top: in ``flow/groute.tcl`` the loop
that clears every non-default rule skips the nets of ``trunk_nets``, a
two-line change first held on the branch ``trunk-spacing`` (commit
``822dcdb``) and taken into the flow after this trial. It ran from the eighth pass's clock-tree database at 4
threads, beside the release run:

.. list-table::
   :header-rows: 1

   * - Global route and repair
     - Eighth pass
     - Trunk rule kept
   * - worst setup slack, SS (estimated)
     - -5.8 ps
     - -11.7 ps
   * - worst hold slack, FF (estimated)
     - 14.0 ps
     - 15.3 ps
   * - overflow after the last route
     - 0
     - 0
   * - extra iterations to remove overflow
     - 6
     - 90
   * - router runtime, first and second route
     - 3:45 and 3:30
     - 7:50 and 8:11

The router took the rule without GRT-0229 and ended without overflow, after
many more passes to clear it. Estimated parasitics carry no coupling, so the
global route says nothing about the gain.

The detailed route then ran at 12 threads (router violations 18,063, 5,012,
3,807, 407 and 126, against 17,662 to 153 in the eighth pass). ``make
routed_clock_skew`` (``scripts/routed_extract.tcl``) extracts a routed top
database of any stage and runs ``make clock_skew`` on it, so both routes were
judged the same way, before the route fix, the ECO and the final stage:

.. list-table::
   :header-rows: 1

   * - Detailed route, flat, SS
     - Eighth pass
     - Trunk rule kept
   * - slice flops
     - 636.7 to 721.3 ps
     - 561.8 to 638.3 ps
   * - SRAM clock pins
     - 545.0 to 664.5 ps
     - 470.1 to 581.5 ps
   * - top registers
     - 618.4 to 750.3 ps
     - 533.3 to 673.1 ps
   * - ``clk_core`` insertion
     - 750.3 ps
     - 673.1 ps
   * - skew over all sinks
     - 205.3 ps
     - 203.0 ps
   * - skew over the flops
     - 131.9 ps
     - 139.8 ps

The rule takes 75 to 83 ps off the slice flops and 77 ps off the insertion, more
than the scaled estimate's central figure. The top's registers moved by less
than the slices, because their balance chains were sized at the clock-tree
stage against the slower trunk, so the skew over the flops widened. The ECO
window step holds the top's registers inside the slice flops' window, which
now ends at 638.3 ps, so after it the insertion would be near 640 ps; that
was not run. Setup, hold and the route fix were not judged on the trial.

Not checked
-----------

- The trial was not taken through the route fix, trunk-stub stage, ECO and
  final stage, and no timing but the clock arrival was read on it.
- The trunk branches of the run record "Clock trials on the eighth pass"
  (31 ps at placement) were not combined with the rule.
- Even at the estimate's best, the insertion stays over 600 ps, so the
  slice's own 197 to 265 ps from its pin to its flops would have to shrink
  as well.
