Slice build 2: trunk clear of the straps
========================================

Build 1 of the slice's scripted tree (run record "Slice clock tree without
balancing") failed the compliance count with five trunk pieces below M5 and
M6. Both causes lay in the power grid:

- The clock pin stood at the die's centre, x = 86.412 um, on the track of a
  VDD strap on M5 (86.292 to 86.412 um). The trunk could not go down that
  track with its double spacing, so the router left the pin by a 3.4 um jog
  on M4.
- The two northern quadrant buffers came out on rows at 176.0 and 175.5 um,
  just above an M6 strap pair (175.329 to 176.001 um). The root's net reached
  them by a 30 um run on M4 along the rows, beside the straps.

Build 2 changes the two placements and nothing else:

- The floorplan places the clock pin on the M5 track nearest the middle of
  the gap between two M5 strap pairs, the gap nearest the die's centre,
  from the strap rule that the grid itself uses (``rules(m5_strap)`` in
  ``flow/rules.tcl``, read by both ``flow/floorplan.tcl`` and
  ``flow/pdn.tcl``). The grid stage then checks the pin against the straps
  as built and stops if it lies within 0.3 um of one. Build 2's pin stands
  at 86.940 um, 0.528 and 0.510 um from the straps beside it.
- The slice's tree script places the root and the four quadrant buffers on
  the row whose centre lies in the middle of the nearest gap between two M6
  strap pairs (``clear_y`` in ``flow/slice_clock_tree.tcl``, from the M6
  straps in the database).

A first form of the pin step moved the pin in the grid stage, after the
floorplan had placed the other pins; its own check stopped it there, since
``bus_data[126]`` stood on M5 within 0.2 um of the new place. The check of
the built straps was seen to fail once on build 1's floorplan:

.. code-block:: text

   slice clock pin at 86.412 um, 0.000 and 1.038 um from the M5 straps beside it
   Error: pdn.tcl, 280 slice clock pin within 0.3 um of an M5 strap

The build ran from the floorplan to GDS and views at the pinned thread
counts (8, the late stages 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 1
     - Build 2
   * - compliance: trunk segments off M5 and M6
     - 5
     - 0
   * - flops from the pin, min / mean / max (``clock_window.txt``)
     - 140.7 / 154.4 / 173.6 ps
     - 136.4 / 149.8 / 168.6 ps
   * - SRAM clock pins from the slice pin
     - 134.6 to 170.0 ps
     - 130.0 to 169.0 ps
   * - leaves of the tree
     - 430
     - 422
   * - final stage, flow's extraction: setup, hold (FF)
     - +94.3, +4.6 ps
     - +104.8, +2.4 ps
   * - cells without fill, cell area
     - 40,665, 5,153.0 um2
     - 40,906, 5,154.4 um2

The own checks on build 2's final database: ``check_floorplan`` all pass,
``compliance`` 0, 0, 0, ``vt_share`` SLVT 1.3% (PASS), ``scan_shift`` two
chains of 2,272 and 2,271 flops (PASS), ``four_state`` (PASS).

The SRAMs still spread 39 ps, and the latest comes 32.6 ps after the
earliest flop, against the plan's 15 ps and 10 ps. The slice's placement
changed with the pin, so the leaves and their loads differ from build 1's.

Sign-off
--------

``signoff run`` on build 2 passed every check but ``rtl``, which found no
partner for the RTL register ``u_dot_array.merged[41]`` and reported the
next state of ``u_dot_array.partial[20]``, which it feeds, as different
(4,668 compare points; build 1's run, from the same synthesized netlist,
byte for byte, had passed with 4,564). ``equiv``, which compares the final
netlist with the synthesized one, and ``gatesim`` passed, and a second
``rtl`` run on build 2 failed the same way. The synthesis log names the
register: ``Setting constant 1-bit at position 20 on $driver$merged[0]``,
bit 20 of ``merged[0]`` being ``merged[41]`` in the check's flattened names,
so synthesis tied it to its constant input and removed it. The slice's
sign-off configuration now lists it under ``[[retimed]]``, as the check's
help asks for registers that synthesis moved or recoded, and ``rtl`` then
passed with ``partial[20]`` among the 16 compare points that rest on its
random runs.

``make signoff@cvo_slice SIGNOFF_FLAGS=--record`` on build 2 then gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1224 s
   PASS  gatesim      20 of 20 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1467 s
   SIGNOFF PASS cvo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the slice's figures to ``runs/signoff.csv``: setup +104.8 ps, hold
+2.0 ps, cell area 5,077.1 um2, 41.90 mW (build 1: +94.3 ps, +4.2 ps,
5,075.7 um2, 41.92 mW).

Not checked
-----------

- The top has not been built on this slice; its views (LEF pin 0.528 um
  east of build 1's, clock window 4 to 5 ps earlier) go into the next top
  build. The top's builds 1 to 5 used build 1's views.
- Why the register check found a partner for ``merged[41]`` on build 1's
  netlist and not on build 2's was not found.
