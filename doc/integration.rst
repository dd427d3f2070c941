MENDIP-CVO integration notes
============================

We deliver MENDIP-CVO as two hardened levels. ``cvo_top`` is a die of
789.36 x 438.48 um that holds eight ``cvo_slice`` blocks of 172.80 x 203.85 um
in two rows of four, the bottom row placed R0 and the top row MX. The slice is
delivered with its own abstract, so it can be checked on its own or placed
again. ``cvo_top`` is the block that the parent integrates. These notes give
what the parent needs at the block's edge. The derivation of the sizes is in
the plan (MENDIP-CVO plan, section "Floorplan").

Delivered views
---------------

``make handoff`` collects each level into a folder of its own, with a
``MANIFEST`` that lists every file's MD5 and size, the commit of the checkout
and whether its tree held changes, the sign-off verdict of that level and the
compliance counts. It runs after ``make signoff``, whose layouts and
extraction it takes; it builds no layout.

.. list-table::
   :header-rows: 1

   * - Folder
     - ``cvo_slice``
     - ``cvo_top``
   * - ``gds/``
     - routed layout
     - routed layout, with the slice's layout merged in
   * - ``netlist/``
     - routed netlist without supply pins and the flow's SPEF, the same
       netlist with ``VDD`` and ``VSS`` on every cell (``cvo_slice_pg.v``),
       synthesized netlist
     - the same for the top (``cvo_top_pg.v``)
   * - ``parasitics/``
     - sign-off's extraction, one SPEF for each of SS, TT and FF; the kit
       has one set of extraction rules, so the three are the same file
     - the same for the top
   * - ``abstract/``
     - LEF, Liberty at the slow, typical and fast corners (written by the
       flow from the routed slice)
     - LEF (every layer the top uses blocked over the outline, but the
       reserved M7 tracks left open), Liberty at the slow, typical and fast
       corners from sign-off's extraction of each, one session a corner
   * - ``constraints/``
     - functional and shift SDC as written, and each mode's SDC resolved at
       SS and FF (``cvo_slice.MODE.CORNER.sdc``)
     - the same for the top
   * - ``timing/``
     - worst setup and hold slack from the handed-off files alone, beside
       sign-off's (``summary.txt``), and the sessions' logs
     - the same for the top
   * - ``reports/``
     - compliance report, sign-off report and its summary, open items
     - compliance report, sign-off report and its summary, open items

The project's SDC places each port budget at the mean clock arrival of the
built tree through a procedure of the sign-off tool. The resolved SDC holds
the outcome: every port delay names its reference register
(``-reference_pin``), so the parent reads it without that procedure. Its
reference is the register nearest the mean at that corner, so take the SDC
of the corner being timed.

In shift mode, OpenSTA passes no rising edge through an ASAP7 clock gate
whose ``SE`` is held at 1, so with ``scan_en`` held at the port every gated
register goes untimed. The hand-off timing moves that constant to the scan
flops' ``SE`` pins after reading the resolved shift SDC; a parent that times
shift mode in OpenSTA must do the same.

The ``signoff`` column of the manifest reads ``judged`` for a file whose
SHA-256 equals the one in that level's sign-off report, ``changed`` when it
differs and ``-`` for a file that sign-off does not read or that the
hand-off wrote. The target fails when a file is missing, when the sign-off
report is absent, when a file differs from the one sign-off judged, when the
slice's views were not written from its routed database, or when any
session of the views or of the timing fails.

Note that the kit's GDS of the SRAM (``fakeram7_64x256``) is empty. Its cell
stays empty in both layouts, so an SRAM layout must be merged in before any
check of the parent's full layout.

Pins and sides
--------------

The port list of ``cvo_top`` is in the interface note (MENDIP-CVO interface,
sections "Clocks and resets", "Feature streams", "Results" and "AHB-Lite
register port"). The top has 700 signal pins and no supply pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Placement
   * - ``clk_core``
     - south
     - M7
     - x = 18.0 um, on a free M7 track
   * - ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``test_mode``, ``scan_en``
     - south
     - M5
     - between x = 4 and 30 um
   * - ``feat*``, ``ahb_*``
     - west
     - M4, M6
     - 0.8 um apart, at least 10 um from either corner
   * - ``res_*``
     - east
     - M4, M6
     - 0.8 um apart, at least 10 um from either corner
   * - ``scan_in`` and ``scan_out`` of slices 0, 1, 4 and 5, ``scan_in[16]``,
       ``scan_in[17]``
     - west
     - M4
     - 0.8 um apart, centred on the central channel
   * - ``scan_in`` and ``scan_out`` of slices 2, 3, 6 and 7, ``scan_out[16]``,
       ``scan_out[17]``
     - east
     - M4
     - 0.8 um apart, centred on the central channel

The slice's ports are listed in the plan (MENDIP-CVO plan, section "Slice
ports"). Every slice pin lies on the north edge on M5, between x = 70.8 and
134.35 um, which is the span between the SRAM columns. ``clk_core`` is at the
centre of the edge (x = 86.4 um). The scan ports, ``scan_en`` and ``test_mode`` take the
last 5 um at the east end of that span. At the top, the mirrored upper row
turns every slice's pin edge towards the central channel.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup and hold uncertainty
     - Entry point
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - 30 ps, 10 ps
     - top: south-west corner on M7. Slice: north edge centre on M5.
   * - ``clk_fabric``
     - 2.0 ns
     - 10 ns
     - 60 ps, 10 ps
     - top: south-west corner on M5. Not used in the slice.

The two clocks are asynchronous. ``clk_core`` climbs the west strip on M7 and
reaches the slices through an H-tree in the central channel, and
``clk_fabric`` drives only a local tree in the west strip. The plan gives the
trunk's route and the insertion and skew budgets (MENDIP-CVO plan, section
"Clocking"). The top's tree starts at its clock pins. Its measured
``clk_core`` arrival over the hierarchy (flat netlists of the current layout
with sign-off's extraction, ``make clock_skew`` and ``make clock_skew_fast``;
run record "Top layout of the repaired RTL") is the following; the insertion
and the skew are within their budgets.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS, 0.63 V, 100 C
     - FF, 0.77 V, 0 C
   * - the top's flops (3,873)
     - 487.5 to 564.9 ps
     - 359.0 to 422.5 ps
   * - the slices' flops (8 x 4,543)
     - 491.3 to 527.8 ps
     - 366.7 to 396.6 ps
   * - the SRAM clock pins (8 x 8)
     - 484.9 to 528.1 ps
     - 370.5 to 411.5 ps
   * - insertion, latest sink
     - 564.9 ps
     - 422.5 ps
   * - skew, all 40,281 sinks
     - 80.0 ps
     - 63.6 ps
   * - skew, 40,217 flops
     - 77.4 ps
     - 63.6 ps

Each SRAM clock pin has a tap of its own (MENDIP-CVO plan, section
"Clocking"); on this layout the SRAM clock pins sit -19.1 to +19.8 ps about
their slice's flop mean at SS. The port budgets hang on the mean arrival at the top's own
registers, which sign-off measures from the built tree; the feeder and the
warp engine balance against that mean, not against the latest sink.

Scan
----

Each slice holds two chains and the top two more, one for each clock, and
all 18 shift at 100 MHz with ``scan_en`` high. ``test_mode`` passes both
reset pins past their synchronizers, and with ``scan_en`` it keeps the SRAMs
disabled, so a shift leaves their contents alone. The chains were flushed
end to end on the routed netlists of the current layout (``make
scan_shift``, 40,450 flops).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 15
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - ``clk_core``
     - 2,272 and 2,271 in each slice, slice ``n`` on chains ``2n`` and ``2n+1``
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_core``
     - 3,873 (top)
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``clk_fabric``
     - 233 (top)

The longest chain takes 3,873 shift cycles, 38.7 us at 100 MHz. The shift
constraints are ``constraints/cvo_top.shift.sdc``, and sign-off times the
shift mode at both corners on the whole layout.

Supply grid
-----------

The core supply is 0.7 V on one domain (``VDD`` and ``VSS``). ``cvo_top`` has
no supply pins, because its bumps feed it from above.

- M9 straps 1.6 um wide repeat every 20 um, with ``VDD`` and ``VSS`` 10 um
  apart. They carry the bumps.
- Bumps stand on a 100 um grid for each rail, with ``VSS`` 50 um east of
  ``VDD`` and a 16 um pad, which gives 8 x 5 bumps per rail on this die.
- M8 straps of the same width repeat every 5 um, since M8 carries no signals
  at the top.
- M7 carries minimum-width lines on free tracks only. A ``VDD`` and ``VSS``
  pair repeats every 16 reserved-track periods and joins the M8 straps to the
  slices' M6 pins.

The parent must land a bump of the right rail at every bump site. The
drop analysis of sign-off assumes exactly those feed points, which
``make power_sources`` writes into the top's power configuration
(``signoff/cvo_top.power.toml``). The drop figures do not cover other bump
sites. The drop budget and its split between the levels are in the plan
(MENDIP-CVO plan, section "Power grid").

The slice's supply pins are its M6 straps, 0.288 um wide on a 2.7 um pitch,
running east to west across the core (x = 2.16 to 170.64 um). A parent of the
slice must strap both rails from M7, as the top does.

Keep-outs and halo
------------------

- Every fifth M7 track, counted from the die origin at the kit's offset and
  pitch, stays empty at both levels. ``make compliance`` counts any shape on or
  beside such a track. The slice's LEF blocks these tracks over its outline.
  The top places its slices with their origins on a 0.96 um grid (three
  periods of five tracks), so that the reserved tracks and the M5 pins line
  up between the levels. The plan gives no rule for the parent's M7. A parent
  that keeps the same reserved tracks must place ``cvo_top`` on the same grid.
- The slice's LEF blocks M1 to M6 over the whole outline, so the top routes
  across a slice on M7 only.
- The top's rows stop 3.0 um short of a slice's east and west edges and
  1.08 um short of its north and south edges. The SRAMs inside the slice have
  the same keep-out.
- The halo that ``cvo_top`` needs in its parent is not given in the plan.

Timing views and modes
----------------------

Each level has a functional (``func``) and a shift (``shift``) constraint
set. The functional set holds ``scan_en`` and ``test_mode`` at 0, and the
shift set holds both at 1. Both use a derate of 0.95 early and 1.05 late on
cells and nets, with a BUFx4 driver on every input and 4 fF on every output
(10 fF on the top's result outputs). The SRAM has only a typical view, so its
cell delays take 0.90 early and 1.10 late in the slice.

The top's port budgets, against the mean clock arrival at the block's
registers, are the following.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional input and output delay (max)
     - Shift input and output delay (max)
   * - ``feat*``
     - ``clk_core``
     - 450 ps
     - 30% of the period
   * - ``res_*``
     - ``clk_core``
     - 550 ps
     - 30% of the period
   * - ``ahb_*``
     - ``clk_fabric``
     - 1000 ps in, 900 ps out
     - 30% of the period
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` (chain 17 on ``clk_fabric``)
     - 30% of the period
     - 30% of the period

Every minimum delay is 0. In the shift mode ``rst_core_n`` and
``rst_fabric_n`` are timed as data inputs too, because the bypassed
synchronizers pass them straight to the logic.

The slice's Liberty views come in three corners, each from the kit's NLDM
libraries of all three threshold voltages.

.. list-table::
   :header-rows: 1

   * - View
     - Kit corner
     - Voltage
     - Temperature
   * - ``cvo_slice_slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``cvo_slice_typical``
     - TT
     - 0.70 V
     - 25 C
   * - ``cvo_slice_fast``
     - FF
     - 0.77 V
     - 0 C

What the abstract omits
-----------------------

The slice's views are written from its routed database with its extracted
parasitics and propagated clocks. They leave out the following.

- The shift mode. The views are written under the functional constraints, so
  ``scan_en`` and ``test_mode`` carry no timing arcs. Shift timing across the
  slice edge must be taken from the netlists and SPEF (``make flat_timing``).
- The driving cells of the slice's constraints, which are taken out before
  the views are written so that no arc counts them.
- The input edge's effect on the setup at a data pin. Driven with a slow
  edge (222.9 ps at the pin), one path of the current top read +45.9 ps on
  the views and -4.4 ps on the flat netlists and SPEF (run record "Top
  layout of the repaired RTL"). The top's ECO therefore keeps 75 ps of setup
  on the views for every path into a slice pin; a parent with other drivers
  should read its paths into the slice flat (``make flat_timing``).
- The wire of a port net inside the slice when the slice placed a hold
  buffer ahead of its port buffer. The top's driver then sees that wire too,
  and the view does not carry it.
- SRAM corners. The SRAM's typical view stands in at every corner.
- Power. The views hold no leakage or internal power.
- In the LEF, every internal shape and any antenna data. The obstructions
  cover M1 to M6 and the reserved M7 tracks.

Open items
----------

The open items of both levels stand in ``signoff/pending``, which the hand-off
copies into each level's ``reports/``. On the current layout both levels
pass sign-off and no sign-off row is open; the project's own rows are these.

.. list-table::
   :header-rows: 1

   * - Key
     - Subject
   * - ``make_signoff``
     - ``make signoff`` has not been run whole from a fresh clone on the
       current layout; its stages and checks pass one by one

Rebuilding
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff``
     - both levels to GDS, the slice's views from its routed database,
       ``signoff run`` at both levels and the project's own checks
   * - ``make gds LEVEL=cvo_slice``
     - the slice to GDS, netlist, SPEF and DEF
   * - ``make abstract LEVEL=cvo_slice ABSTRACT_SOURCE=6_final``
     - the slice's LEF and Liberty views from its routed database
   * - ``make gds LEVEL=cvo_top ABSTRACT_SOURCE=6_final``
     - the top to GDS on the slice's routed views
   * - ``make compliance LEVEL=cvo_top CHECK_STAGE=6_final``
     - the compliance counts of a routed level, written to
       ``reports/compliance_6_final.txt`` in its build folder
   * - ``make power_sources``
     - the top's bump feed points for sign-off's drop analysis
   * - ``make handoff LEVEL=both``
     - the hand-off folders under ``build/handoff`` (``HANDOFF_DIR`` moves them)

The release follows a ``make signoff`` run whose reports match the delivered
files. ``make handoff`` refuses a build that has changed since that run.
