Clock trials on the eighth pass: trunk branches, wide trunk wire, top registers in the slice window
=================================================================================================

The routed block misses the ``clk_core`` limits (eighth pass, flat, SS):
750.6 ps of insertion against 600 ps, 204.7 ps of skew over all 39,994 sinks
and 132.2 ps over the 39,930 flops against 100 ps. Two earlier attempts are
listed in ``signoff/pending`` (the fifth pass's 2-D leaf clusters and the
sixth pass's cap on the top's group balance). This record holds the third and
fourth: a trunk with one buffer for each branch, judged at placement and at
the clock-tree stage, and an ECO step that holds the top's registers inside
the slice flops' window, built on the routed top. A probe of sign-off's
extraction settled a third idea, a wider trunk wire, without a build.

Every trial read the eighth pass's databases, copied into the working folder's
``build/``. None of them is a clean build, and only the ECO step went through
routing and sign-off's timing group.

Where the time and the skew are
-------------------------------

``make clock_skew`` on the eighth pass puts the slice flops between 637.6 and
721.4 ps (each slice spans 68 ps, and the slice pins 16 ps), the SRAM pins
between 545.8 and 664.5 ps, and the top's 3,586 registers between 618.4 and
750.6 ps. ``make clock_groups`` (``scripts/clock_groups.tcl``) breaks the top's
registers down by group root and clock gate. These lines set the ends of the
range:

.. code-block:: text

   group root or clock gate                       flops      min     mean      max
   clk_core_group_0_gated                          1725    618.4    681.4    742.2
       u_config_core.u_pending_gate.u_icg            22    618.7    619.8    620.7
       u_config_core.u_size_gate.u_icg               22    618.4    619.3    619.8
       u_distributor.u_buffer1.gen_entry[0].u_gate.u_icg   265    676.4    705.4    742.2
   clk_core_group_3_gated                           136    726.2    732.8    735.6
   clk_core_group_4_gated                           150    714.3    719.9    750.6
       u_decision.u_product_gate.u_icg              150    714.3    719.9    750.6
   clk_core_group_6_gated                           748    717.6    724.9    737.0

So the flops' skew is the slices' own 84 ps widened by the top's registers at
both ends, and the skew over all sinks adds the SRAMs' early tap. The top's
balance step sets each group's mean at the clock-tree stage on estimated
wires, and on the routed block the groups' means land between 646 and 733 ps
while the slice flops' mean is 681.6 ps. One clock gate in the west strip
(``u_buffer1.gen_entry[0]``) spreads its 265 registers over 66 ps, since they
stand in a column 200 um tall.

Trunk with one buffer for each branch
-------------------------------------

By the run record "clk_core insertion and skew by stage", ``clk_trunk_centre``
drives both 183 um branches and each of the west and east buffers two column
buffers, and these branch points take most of the 213 to 241 ps behind the
centre. ``make trunk_trial`` (``scripts/trunk_trial.tcl``) rebuilds that part
of the placed top's trunk: a second centre buffer for the east branch, a
repeater at the middle of each 183 um branch and a second west and east
buffer, so that each buffer drives one branch. It reports the arrival with
placement parasitics at the slow corner, as ``flow/place.tcl`` does.

.. list-table::
   :header-rows: 1

   * - Stage (SS, placement parasitics)
     - Flow's trunk
     - One buffer a branch
   * - centre buffer input
     - 282.9 ps
     - 285.9 ps
   * - west and east buffer inputs
     - 387.7 ps
     - 377.6 ps
   * - column buffer inputs
     - 449.8 ps
     - 421.2 ps
   * - slice clock pins, latest
     - 491.3 ps
     - 460.3 ps
   * - slice clock pins, skew
     - 1.2 ps
     - 1.2 ps

The branch points gain 31 ps. The mid-branch repeater gains only 13 ps on
the 183 um branch, because a repeater's own delay is most of a 91 um stage.
BUFx16f in place of BUFx12f at the columns, for the lumped load of two slice
pins, was 1.8 ps slower (462.1 ps). ``make trunk_trial_cts`` then ran the
flow's clock-tree stage on the result: every top register moved by the same
31 ps (732.0 / 792.9 / 893.2 ps to 701.1 / 762.0 / 862.2 ps, estimated),
setup at that stage went from -398.7 to -404.4 ps, and the tree took 5 more
buffers. Taken through routing, the same 31 ps would leave the insertion near
720 ps, still 120 ps over. The trial was not routed and is not in the flow.

.. image:: images/trunk_trial_cts_channel.png
   :width: 800
   :alt: clock nets of the trial top in the central channel after the clock-tree stage

A wider trunk wire
------------------

M6 and M7 allow widths of 0.16 um and more, and a wider trunk would cut the
wire's resistance several times. ``make wide_wire_rc`` draws straight 200 um
wires of each width and extracts them with sign-off's commands and rules:

.. code-block:: text

   case (width um)                       R ohm  R ohm/um  Cgnd fF  Ccpl fF  Ctot fF  C fF/um
   M6 0.032 isolated                    2375.9    11.880   19.022    0.000   19.022   0.0951
   M6 0.160 isolated                    2375.9    11.880   19.022    0.000   19.022   0.0951
   M6 0.288 isolated                    2375.9    11.880   19.022    0.000   19.022   0.0951
   M7 0.032 isolated                    2501.9    12.510   16.661    0.000   16.661   0.0833
   M7 0.288 isolated                    2501.9    12.510   16.661    0.000   16.661   0.0833

The kit's extraction rules hold one width a layer (0.032 um), and a wider wire
gets the minimum width's resistance and capacitance per micron. Sign-off
would therefore credit a wide trunk with nothing, so it was not built. On M7
a width of 0.16 um would not fit between two reserved tracks in any case
(0.144 um of room with the wide-wire spacing of 0.072 um).

Top registers in the slice window
---------------------------------

Commit ``b9a738c`` adds a step to the top's ECO. The slice writes
``clock_window.txt``, its flops' insertion from the clock pin on the routed
slice with the pin driven by the trunk's column buffer (197.4 to 264.7 ps, a
span of 67.3 ps against 67.9 ps for slice 0 in flat timing). The top's ECO adds that range to the
slice pins' arrival, and swaps the tree cells above any top register outside
it: a buffer one threshold voltage slower above early registers, a buffer or
clock gate one faster above late ones, nearest the registers first. Cells keep
their outline and pins, so no wire changes. Each round swaps every candidate
at once and takes back a swap whose registers leave the window or lose setup
margin or hold in the functional mode; shift-mode hold is left to the ECO's
hold step. A first version looked four cells up the tree and never reached
the clock gates of the west strip, whose registers sit five to seven cells
below them. The second looks eight up.

The ECO ran at 4 threads on the eighth pass's trunk-stage database, followed
by the final stage, ``make clock_skew``, ``make flat_timing`` and
``signoff run --only timing``.

.. code-block:: text

   ECO window before: 3586 registers from 619.6 to 751.8 ps, window 639.4 to 715.5 ps, 1471 outside
   ECO window round 0: 43 swaps, 0 taken back
   ECO window round 1: 25 swaps, 0 taken back
   ECO window round 2: 2 swaps, 0 taken back
   ECO window round 3: 2 swaps, 0 taken back
   ECO window after: 3586 registers from 639.5 to 732.7 ps, window 639.4 to 715.5 ps, 307 outside

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - Eighth pass
     - Four cells up
     - Eight cells up
   * - top registers (flat)
     - 618.4 to 750.6 ps
     - 638.4 to 742.2 ps
     - 638.4 to 731.4 ps
   * - clk_core insertion (limit 600 ps)
     - 750.6 ps
     - 742.2 ps
     - 731.4 ps
   * - skew over all sinks (limit 100 ps)
     - 204.7 ps
     - 196.3 ps
     - 185.6 ps
   * - skew over the flops (limit 100 ps)
     - 132.2 ps
     - 104.6 ps
     - 93.9 ps, met
   * - sign-off setup and hold (FF)
     - +4.2 and +5.5 ps
     - +5.5 and +6.2 ps
     - +9.7 and +5.0 ps
   * - sign-off port skew of clk_core (limit 50 ps)
     - 47.3 ps
     - 50.1 ps, failed
     - 43.9 ps
   * - flat setup and hold, SS func
     - +3.3 and +20.5 ps
     - not run
     - +8.8 and +20.5 ps
   * - flat hold, FF func and shift
     - 0.0 and 0.0 ps
     - not run
     - 0.0 and 0.0 ps

The first version made late result-port registers faster, which pulled the
port registers' mean 2.9 ps earlier and left one feature-buffer register
50.1 ps after it. The second also made that register's clock gate in the west
strip faster, and the register moved inside. In flat timing 89 top registers
still come after the latest slice flop (up to 731.4 ps) and none before the
earliest; the ECO's count of 307 also holds those within its 3 ps guard. The
late ones sit in three groups without a clock gate, whose tree cells are all
at SLVT, and below two clock gates already at SLVT whose own trees spread 36
and 66 ps. Only shorter balance chains would move them, and that changes
wires.
``make clock_skew`` now also prints the SRAM early tap: 25.8 to 128.7 ps
ahead of each slice's flop mean. At FF (``make clock_skew_fast``) the step
gives 529.7 ps of insertion, as before, 133.9 ps of skew over all sinks and
76.5 ps over the flops (134.0 and 83.5 ps on the seventh pass), and there the
SRAMs lead by -1.3 to 85.7 ps, so one SRAM sees the edge 1.3 ps after its
slice's flop mean.

Sign-off's clock arrival at the port registers reads about 40 to 45 ps below
flat timing's on the same netlist (``u_output_queue.result_occluded`` at
687.8 ps against 728.3 ps). The cause was not traced. The ECO's port step,
which measures like flat timing, held its registers within 31.3 ps early and
46.9 ps late of its own mean.

The step is in the flow from commit ``b9a738c`` on. The release run, begun
from a fresh clone of ``585b8ca``, was moved to ``b9a738c`` at 10:45 while the
slice's detailed route ran; every stage it had finished has the same inputs
in both commits. The ECO was run again with the committed scripts, whose
register walk moved to ``flow/clock_tree.tcl``, and wrote the same database
byte for byte (md5 ``bf6c1589``). The
top's clock-tree stage with that shared walk, run on the eighth pass's placed
top, printed the same balance lines as the eighth pass.

CI
--

``.ci/run`` in a fresh clone of commit ``89754a7``, with ``HOME`` set to an
empty folder and the machine's environment otherwise as it stands, exited 0
after 1,117 s, while the release run's top placement ran at 12 threads beside
it. A first attempt under ``env -i`` stopped at once, because the flow's
settings take the flow scripts' folder from ``FLOW_HOME``, which the machine
sets.

Not checked
-----------

- No trial ran the whole sign-off: drc, lvs, equivalence and the rest were not
  run on the ECO's database, only the timing group.
- The trunk trial was judged with estimated wires and was not routed.
- The ECO step moves top registers only. The insertion stays 131 ps over its
  limit, and the skew over all sinks 86 ps over, because the slice flops span
  84 ps on their own and the SRAMs lead them by up to 129 ps.
