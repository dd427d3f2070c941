Release 1.0
===========

Release 1.0 is the block as commit ``b9a738c`` builds it: the eighth pass's
flow with the top's ECO step that holds the top's registers inside the slice
flops' clock window. It was built from a fresh clone into an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record`` at the pinned thread counts
(the slice 8, its late stages 4, the top 12; ``signoff run -j 8``), and then
judged by ``signoff run --release`` at both levels.

Both levels give SIGNOFF PASS under the release bars, and every project
check passes except ``clock_skew``: the ``clk_core`` insertion over the
hierarchy is 731.4 ps against 600 ps and the skew over all sinks 185.6 ps
against 100 ps. The block is therefore not signed off. The release goes out
with that miss listed, after the three and more attempts that
``signoff/pending`` names.

How the run went
----------------

The clone was made from commit ``585b8ca`` and started with an empty build
folder. While the slice's detailed route ran, the clone was moved to
``b9a738c``, whose changes touch only the top's ECO, the slice's clock window
file and the documents; every stage that had finished by then has the same
input content in both commits. The session's end stopped the run in the top's
detailed route, and the same command was started again in the next session,
which skipped every stage whose inputs had not changed and redid the route.

Every database came out as the eighth pass's, byte for byte where the
database holds no date:

.. list-table::
   :header-rows: 1

   * - File
     - Against the eighth pass
   * - slice ``6_final.odb``, ``6_final.v``, LEF, Liberty views (three
       corners), ``clock_window.txt``
     - identical
   * - slice ``6_final.gds``, ``6_final.spef``
     - the same but for the dates (684 bytes of the GDS's structure
       headers, the SPEF's ``*DATE`` line)
   * - top placement, clock-tree balance lines and summary, global route
       summary
     - identical
   * - top ``5_cts.odb``
     - differs: one hold buffer (``hold25703``) has orientation R180 here and
       MX there, with the same netlist; the next stage's legalization gives
       the same result from both
   * - top ``6_2_route.odb``, ``6_2_fix.odb``, ``6_2_trunk.odb``
     - identical
   * - top ``6_3_eco.odb``
     - identical to the window step's trial database (md5 ``bf6c1589``, run
       record "Clock trials on the eighth pass")

The top's stages repeated their figures:

.. code-block:: text

   6_2_route   router violations 17662, 4887, 3765, 458, 153
   6_2_fix     1717 ... 61, 1, 1, 0; 474 nets routed again
   6_2_trunk   round 0: clk_trunk_east_net23458 on M5 from (490.272 218.372) to (490.296 219.576)
               stubs left 0, router markers 0
   6_3_eco     worst setup slack (slow)  -7.1 ps before,  5.0 ps after
               worst hold slack (fast)    5.5 ps before, 10.2 ps after
               top registers' clock arrival (slow), after: 3586 registers from 639.5 to 732.7 ps,
                 window 639.4 to 715.5 ps, 307 outside
   6_final     worst setup slack (slow) 12.8 ps, worst hold slack (fast) 6.5 ps
               VDD drop at macro nodes 1.93 %, VSS 2.03 %
               compliance: 0, 0, 0

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on the slice and then on the
top. Beside it, ``signoff run --release`` ran on each level from the same
clone into folders of its own (``build/signoff/cvo_slice_release`` and
``cvo_top_release``): the slice's while the top's detailed route ran, the
top's once its final database stood. The order of the issue's steps, sign-off
before release, was therefore not kept in time, but every run judged the
same files.

.. code-block:: text

   signoff run --release, cvo_slice
   PASS  drc          3 of 3 items passed, 3907 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3930 s
           note: survivor 11 (all): rtl/cvo_slice.sv:257: second_valid inverted as the condition
                 of 'if (second_valid) begin', in the logic of sum_dx
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_mpixel_per_s=78.1 synth_cells=30319 ... power_mw=41.886 setup_slack_ns=0.10564 hold_slack_ns=4.1e-05
   SIGNOFF PASS cvo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make signoff, cvo_slice
   PASS  mutants      2 of 2 items passed, 1938 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cvo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run --release, cvo_top
   PASS  drc          3 of 3 items passed, 6644 s
           note: the deck ran on 696 of the die's 3476 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1570 s
           note: survivor 101 (control): rtl/cvo_slice.sv:257: u_slice1.second_valid inverted as the
                 condition of 'if (second_valid) begin', in the logic of u_slice1.sum_stripe
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=335.03 setup_slack_ns=0.009717 hold_slack_ns=0.004961 ...
   SIGNOFF PASS cvo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff``'s own run of the top gave the same figures and wrote
runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6686 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cvo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: images/release_1_0_top_final.png
   :width: 800
   :alt: cvo_top of Release 1.0, routed

The top as released: standard cells and signal and clock routing on every
layer, supply nets hidden.

The project's own checks
------------------------

``make signoff`` ran them beside the sign-off runs, on the final databases
and netlists:

.. code-block:: text

   check_floorplan: all pass
   compliance cvo_slice: 0, 0, 0; cvo_top: 0, 0, 0
   vt_share: cvo_slice SLVT 936 of 39093 cells, 2.4%; cvo_top SLVT 2493 of 32346 cells, 7.7% (limit 25%)
   scan_shift cvo_slice: PASS, 2 chains; cvo_top: PASS, 18 chains (40155 SDFHx1)
   four_state: PASS cvo_slice; PASS cvo_top
   latency: PASS cvo_top 8 x 8, largest 17 cycles ... over 512 results (limit 18)
   latency: PASS cvo_top 70 x 9, largest 17 cycles ... over 108 results (limit 18)
   flat timing slow func:  setup 8.8 ps, hold 20.5 ps     PASS
   flat timing slow shift: setup 452.4 ps, hold 20.5 ps   PASS
   flat timing fast func:  hold 0.0 ps                    PASS
   flat timing fast shift: hold 0.0 ps                    PASS
   clk_core insertion, limit 600 ps                     731.4 ps  FAIL
   clk_core skew, all 39994 sinks, limit 100 ps         185.6 ps  FAIL
   clk_core skew, 39930 flops, limit 100 ps              93.9 ps  PASS
   SRAM early tap, 64 sinks ahead of their slice's flop mean by 25.8 to 128.7 ps

So ``make signoff`` ends with an error, on ``clock_skew`` alone. Flat timing,
the trunk's compliance and the complete ``make signoff`` run, three rows of
``signoff/pending``, pass here and leave the list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass
     - Eighth pass
     - Release 1.0
   * - ``cvo_top`` setup and hold, sign-off
     - +3.9 and +5.8 ps
     - +4.2 and +5.5 ps
     - +9.7 and +5.0 ps
   * - flat setup and hold, SS func
     - -10.3 and +20.5 ps
     - +3.3 and +20.5 ps
     - +8.8 and +20.5 ps
   * - ``clk_core`` insertion
     - 750.5 ps
     - 750.6 ps
     - 731.4 ps
   * - skew over all sinks and over the flops
     - 204.9 and 132.1 ps
     - 204.7 and 132.2 ps
     - 185.6 and 93.9 ps
   * - top trunk compliance
     - 1, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Hand-off
--------

``make handoff LEVEL=both`` then collected both levels' views from the same
build folder. Every file that sign-off judged matched it. The manifest calls
the clone dirty, because ``signoff run --record`` had rewritten
runs/signoff.csv there. The hand-off's own timing of the delivered files
(netlist, SPEF, resolved SDC, Liberty) in OpenSTA printed:

.. code-block:: text

   handoff timing cvo_slice SS func: setup 105.6 ps, hold 17.9 ps    sign-off 105.6, 17.9
   handoff timing cvo_slice SS shift: setup 6766.9 ps, hold 17.9 ps  sign-off 6766.8, 17.9
   handoff timing cvo_slice FF func: setup 314.2 ps, hold 0.0 ps     sign-off 314.1, 0.0
   handoff timing cvo_slice FF shift: setup 6871.9 ps, hold 0.0 ps   sign-off 6871.7, 0.0
   handoff timing cvo_top SS func: setup 10.1 ps, hold 27.5 ps       sign-off 9.7, 27.5
   handoff timing cvo_top SS shift: setup 452.4 ps, hold 25.0 ps     sign-off 452.4, 25.3
   handoff timing cvo_top FF func: setup 150.2 ps, hold 8.2 ps       sign-off 148.3, 6.9
   handoff timing cvo_top FF shift: setup 705.7 ps, hold 6.3 ps      sign-off 705.7, 5.0

The slice agrees within 0.2 ps, the top within 1.9 ps. The top's resolved
SDC hangs the ``clk_core`` port budgets on a register in ``gen_channel[6]``
where sign-off's hangs them on ``u_distributor.bus_data[254]``. OpenSTA
without a database cannot tell a macro's clock pin from a register's, so
macro pins join the mean arrival that picks the register; that was the cause
of the slice's 0.1 ps below, and at the top it was not traced further.
``make clock_skew_fast`` was run by hand in the clone after ``make signoff``:
529.7 ps of insertion, 133.9 ps of skew over all sinks and 76.5 ps over the
flops at FF.

Differences traced
------------------

Three differences that earlier records left open were traced on the eighth
pass's files, which this release repeats.

- Sign-off's clock arrival at the top's port registers read 40 to 45 ps below
  flat timing's. The two report different quantities: sign-off's arrival of
  a clock sink is the midpoint of its early and late arrival, and flat
  timing prints the late arrival with the 1.05 derate. At
  ``u_output_queue.result_occluded`` sign-off reads 645.9 ps early and
  729.6 ps late (687.8 ps midway), flat timing 644.0 and 728.3 ps. Of the
  40.5 ps, 34.7 ps is the late derate and 7.5 ps the spread between early and
  late without derates. Compared like for like, the two set-ups differ by
  1.2 to 1.3 ps late over all 3,586 top registers, first at
  ``clk_trunk_column2``, because the slice's timing view puts its pin's
  12.03 fF at the pin while flat timing sees it behind the slice's wire. The
  ECO's port step measures late arrivals, which spread about 6% wider than
  sign-off's midpoints, so it is the stricter of the two.
- The slice's hand-off read 13.6 ps more shift setup at SS than sign-off
  (seventh pass). Its SDC step held ``scan_en`` at the port while the SDC was
  resolved, so the clock gates passed no edge and the port budgets' reference
  register was chosen from 456 of the 4,551 clock sinks (mean 228.5 ps)
  instead of sign-off's 4,543 (238.6 ps). The path and its endpoint were the
  same, and swapping only the reference pin gave sign-off's 6,766.8 ps.
  Commit ``ab47b04`` already holds the scan enable at the flops while the SDC
  is read; with it the same files give 6,766.9 ps. The 0.1 ps left comes from
  OpenSTA without a database, where the SRAM clock pins join the mean.
- Mutant 101 of the top's draw (``second_valid`` inverted as the load
  condition of ``u_slice1.sum_stripe``) survives at the top. The top takes a
  slice's summary only in a cycle with ``sum_valid`` (the summary clock gate
  in ``cvo_slice_channel``), so the mutant shows only if ``last_stripe``
  changes on the edge before ``second_valid`` rises. ``last_stripe`` changes
  once a pixel, on its last candidate, and ``second_valid`` follows that
  candidate by 11 or 12 cycles while pixels start at least 49 cycles apart,
  so no input makes it visible at the top's ports. The slice bench
  (``tb/cvo_slice_tb.sv``) fails on the same mutation: built with the RTL
  changed by hand, ``+test=stripes`` and ``+test=stripes +seed=3 +lead=4
  +gaps=30`` print "summary changed sum_stripe while sum_valid was low",
  ``+test=resets`` passes, and the unchanged RTL passes all three.

Not checked or left open
------------------------

- ``clk_core`` insertion and skew over all sinks (above). The causes and
  the attempts so far are in ``signoff/pending`` and the run records "Clock
  trials on the eighth pass" and "Trunk spacing: coupling on the top's clock
  trunk".
- At the release bars an extra bench does not count, so the slice's
  survivor 11 stands there although the slice bench catches it. A check in
  the top bench on the slices' summary ports caught both survivors in a
  trial, but a bench may not reach inside the design, and the top's
  flattened gate-level and mutant netlists have no ``dut.u_slice0``, so it
  was not kept. Giving the slice a main bench of its own would close it.
- The top's sign-off took each slice's power as 41.2 mW, while the slice's
  own run has read 41.886 mW since the sixth pass. Commit ``7d9e6f4``, after
  the release, sets 41.9 mW. The release's top was not judged again with it;
  its drop read 1.91% against 2.5%.
- Sign-off's drc ran on the windows it draws (76 of 378 on the slice, 696
  of 3,476 on the top), not on the whole layout.
- Equivalence is not a full proof at either level: 15 compare points of the
  slice and 17 of the top rest on 20,000 random cycles.
- Every timing figure that involves the SRAM rests on its typical-only view
  and is an estimate.
- Why the top's clock-tree database differs from the eighth pass's in one
  buffer's orientation was not traced; the difference is gone after the next
  stage's legalization.
- A comment in ``flow/cts.tcl`` gives 1,400 SRAM input pins where a slice
  has 2,112. It was left as it stands so that the release commit's stage
  inputs did not change.
