Third pass: the router's patches, slice routing closed to seven markers
=======================================================================

Flow at commit ``c4059a7`` (the slice and top runs), with the configuration
of the commit that carries this record. Both levels ran side by side: the
slice from global route at 6 threads, the top from placement at 8 threads
with ``SLICE_VIEWS_AS_BUILT=1``, on slice views written from the routed slice
of the second pass (``ABSTRACT_SOURCE=6_final``).

Extraction dropped the router's patches
---------------------------------------

The ECO and final stages extracted parasitics and then wrote their database.
Extraction rewrites each net's wire and drops the detailed router's patches:
the routed slice held 55,809 patch rectangles, and the DEF written from the
final database held 540. Every spacing, area and end-of-line marker that a
patch had mended came back in the written layout, and sign-off read those.
The ECO now applies its swaps to a fresh copy of the routed database, and the
final stage writes its database, DEF and netlist before it extracts.

The second pass's routed slice, rerun through ECO and final only, then read:

.. code-block:: text

   OPEN  lvs      6 of 7 items passed      (12 shorts, at the router's violations; no wire missing from the GDS)
   OPEN  drc      3 of 6 items passed      (M4.AUX.3, M4.S.1, M4.S.2, 2 markers each; V1.M2.EN.2 18,707, M3.S.6 1,377 and M2.S.6 253 gone)
   OPEN  routing  4 of 18 items passed     (the corner-spacing markers gone; the rest are the router's own 202)

Top sign-off configuration
--------------------------

- The six unread AHB inputs (``ahb_htrans[0]``, ``ahb_hwdata[31:27]``) are
  listed under ``[[allow]]``, and the handshake synchronizers, the commit's and
  the snapshot's held sets and both reset pins under ``[[crossing]]``.
  ``structure`` and ``crossings`` now fail only on their stale pending rows.
- Chain 17 is the top's ``clk_fabric`` chain, but both SDCs timed its ports on
  ``clk_core``, which made a crossing to ``scan_out[17]``. They are now timed
  on ``clk_fabric``.
- The bump feed points are kept only where they lie on an M9 strap: pdngen
  shortens the strap at x = 14.16 um near the clock pins, and sign-off's ``ir``
  stopped on the points below it. With the points mended, sign-off read 0.41%
  with the slices at 0 mW, since their timing views carry no power; each slice
  now counts its own sign-off run's 41.2 mW (``power.macro_mw``).

Top supply drop
---------------

On the second pass's routed top, with 41.2 mW a slice, sign-off reads 3.97%
(27.8 mV, VDD at ``u_slice3``) and 4.22% (29.6 mV, VSS at ``u_slice5``)
against 2.5%. The flow's analysis of the top's bare grid at floorplan, with
the eight slices alone at 42.4 mW each, finds where the drop is:

.. list-table::
   :header-rows: 1

   * - Top grid
     - Worst drop, VDD / VSS
   * - as built: M7 lines every 16 periods, M8 straps every 20 um
     - 26.7 / 28.3 mV
   * - M7 lines every 8 periods
     - 24.7 / 26.3 mV
   * - M7 lines every 4 periods
     - 23.2 / 24.4 mV
   * - M8 every 10 um
     - 19.7 / 17.9 mV
   * - M8 every 10 um, M7 every 4 periods
     - 17.1 / 15.6 mV
   * - M8 every 5 um
     - 12.2 / 12.6 mV
   * - M8 every 5 um, M7 every 8 periods
     - 11.3 / 11.8 mV

The as-built row lies within 5% of sign-off's figures. The M8 straps bind, not the
M7 lines, and M8 carries only supply, so M8 at 5 um (about 1.8% and 1.9% by the
same ratio) is the grid planned for the next run. The top of this pass was already past its
grid, and keeps the 20 um straps.

Slice: slew margin and six route passes
---------------------------------------

Routed slice nets had come out up to a third above the 320 ps slew limit
where the global-route estimate had met it: a buffer with 129 loads, and 95 um
wires to SRAM data pins. Repair at global route now keeps 20% slew and
capacitance margin, and the slice routes six detailed passes.

.. code-block:: text

   global route and repair   setup -67.6 ps, hold +7.3 ps, 173 buffers for 80 slew and 36 capacitance misses
   detailed route            14,525  4,066  2,864  238  26  9 violations
   ECO                       setup -59.8 -> +12.4 ps, hold +6.5 ps, slew misses 7 -> 2, 44 cells to SLVT
   final                     39,395 cells, 51.8% utilization, 42.40 mW, drop 0.32% (flow)

.. code-block:: text

   SIGNOFF FAIL cvo_slice (not signed off): 23 passed; failed: drc, lvs; open: routing, electrical;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``drc`` and ``lvs`` failed only on their pending rows, which are removed: the
slice passes both on this GDS (drc on the 76 of 378 windows that the check
samples). Coverage is 100% of lines and 99.0% of branches, the benches catch
30 of 30 and 20 of 20 mutants, and the drop is 0.149%. ``routing`` finds 7 markers: 6 Metal_Spacing on M4, 5 of them
between an SRAM and the wire on its ``read_data[0]`` pin, and 1 on M3 beside
VDD. ``electrical`` finds 2 pins over the slew limit at SS (worst 0.337 ns
against 0.32 ns), and ``bus_valid``, ``scan_out[0]`` and ``scan_out[1]`` meeting
logic with no buffer: the slice's placement adds no port buffers. The run
wrote runs/signoff.csv.

.. image:: images/cvo_slice_final.png
   :width: 400

Top: port buffers and the routed slice's views
----------------------------------------------

The top now buffers its ports (``buffer_ports``, where sign-off had found 67
ports meeting logic) and was timed against views from the routed slice.

.. code-block:: text

   clock tree                setup -33.3 ps, hold -45.3 ps, flop insertion 539.7 to 701.8 ps, 3,724 hold buffers
   global route and repair   overflow 89 (88 on M6), setup -193.5 ps (feat1_data[203] to the input buffer), hold -8.1 ps
   detailed route            36,871  24,267 violations
   ECO                       setup -265.1 -> -140.3 ps, hold -11.0 ps, slew misses 74 -> 69, 689 cells to SLVT, 14 to RVT (5 taken back)
   final                     39,959 cells, 83.8% utilization

The feature inputs' port buffers are the default BUFx2, which drives the long
wires from the west edge, with five hold buffers ahead of it and one after:
the worst path after global route was -193.5 ps, against -56.0 ps in the
second pass, which had no port buffers.

Sign-off ran on the layout checks, timing and the netlist checks; ``drc`` and
the RTL checks were left out (the RTL is unchanged and ``make ci`` runs them).
The top's GDS of that run still held the second pass's slice, and was merged
again with the new slice afterwards.

.. code-block:: text

   SIGNOFF FAIL cvo_top (not signed off): 13 passed; failed: structure, crossings; open: routing, ir, lvs, slack, clocks, electrical;
     not applicable: antenna; not run: lock, design, bench, coverage, mutants, frozen, drc, rebuilt, levels, goals, faults, record

- ``structure`` and ``crossings`` failed only on their pending rows, now removed.
- ``electrical``: every port is buffered; slew 29 pins over at SS (120 in the
  second pass), worst ``u_output_queue.entry_word[261]/D`` 0.67 ns.
- ``slack``: setup -140.3 ps (distribution bus bits 114 and 119 to slices 3
  and 7), hold -11.0 ps at SI pins.
- ``clocks``: port skew 81.1 ps at SS against 50 ps; clock-pin slew 71.5 ps at
  TT at 6 pins against 60 ps.
- ``routing``: 23,951 markers and 5,704 shorts; 18,352 of the markers lie in
  the west strip (x below 40 um), where the port buffers crowd, and 2,899 at
  x 480 to 520 um. ``lvs``: 382 shorts.
- ``ir``: 3.97% and 4.22%, as above.

.. image:: images/cvo_top_final.png
   :width: 600

Project checks on the routed netlists
-------------------------------------

``make signoff_checks`` skipped every ``CHECK@LEVEL`` item without a word,
because make takes no pattern rule for a phony target; those rules are now
written out, and the skipped items were run one by one.

- ``make check_floorplan``: all pass on the routed slice.
- ``make latency``: 17 cycles on 40 results (limit 18).
- ``make flat_timing``: setup -378.5 ps at SS func (436 endpoints, the
  distribution bus to slices 3 and 7), hold -28.5 ps at FF func (286
  endpoints); 2 unconstrained endpoints in func (the reset synchronizers' first
  stages) and 562 in shift (the clock gates' SE pins behind the held scan
  enable), not yet read. Not met.
- ``make clock_skew``: insertion 766.9 ps against 600 ps, skew 241.1 ps over
  all 40,042 sinks and 188.4 ps over the flops against 100 ps. Not met.
- ``make compliance``: 0, 0, 0 on the slice; 30 trunk segments off M6 and M7
  on the top, on the column buffers' nets. Not met at the top.
- ``make vt_share``: SLVT 2.1% of the slice's cells, 6.2% of the top's.
- ``make scan_shift``: both slice chains and all 18 chains of the top with
  eight slices pass.
- ``make four_state``: passes on the slice and on the top with eight slices.

Not run or unchecked
--------------------

- The top's ``drc`` check, and a whole sign-off run of the top.
- ``make signoff`` from a clean checkout.
- The denser M8 grid is measured on the bare grid only; no top has been built
  on it.
- The trunk nets' cause of leaving M6 and M7 is not confirmed.
