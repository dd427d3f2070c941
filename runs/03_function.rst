RTL sign-off checks
===================

``signoff run --only lock,design,bench`` and ``--only mutants`` were run on both
levels. The slice is tested where it stands, through the top's bench.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 66 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_mpixel_per_s=80.2

The first mutant run of the top failed before any mutant was drawn:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 115 s
   error run: with no mutant on, run test=workload of cvo_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL: 1177 errors

The RTL as Yosys reads it gave both occlusion flags on results whose best match
had excluded candidates. Substituting the Yosys reading of one module at a time
into the RTL simulation put the fault in the second-best unit, and a unit bench
of both readings on 2,000 random pixels showed the Yosys reading returning a
blocked neighbour of the best as the runner-up in 38 of them. The neighbour
masks came from a constant function that filled a table of packed structs, and
the two tools evaluated it differently. The synthesized netlist had the same
fault. The position is now decoded with a plain loop, and the unit bench then
showed no difference.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivor
   * - ``cvo_top``
     - 29 of 30
     - 20 of 20
     - ``test_mode`` inverted in the core reset synchronizer
   * - ``cvo_slice``
     - 29 of 30
     - 20 of 20
     - ``second_valid`` inverted as the load condition of ``sum_dx``

The top's survivor made the synchronizer a wire in functional mode. We added a
check to the bench that no ready output rises within three edges of a reset's
release, and saw it fail on that mutant and pass on the design.

The slice's survivor loads the summary registers in every cycle but the valid
one. The second-best unit holds its displacement until the next pixel, so the
change shows at the slice's ``sum_dx`` port only in cycles where ``sum_valid``
is low, and the top never reads it then. No test at the top's ports can see it.
A bench at the slice's own ports would, and is not written yet.

The bench was run with the RTL at 32 channels too, before the size was set, and
passed there with 157.8 Mpixel/s.

Rerun with the last changes of the top's units (the stripe count found in steps
after a size load, the split ratio product, the output queue's pointer
compare):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``cvo_top``
     - 10 of 10 runs
     - 99.8%
     - 99.2%
     - 30 of 30
     - 20 of 20
   * - ``cvo_slice``
     - 10 of 10 runs
     - 100%
     - 98.7%
     - 29 of 30
     - 20 of 20

The branches not reached are the test-mode arm of the reset synchronizer, which
functional runs never take, a branch of the second-best unit's last stage, and
one case item of the core-side configuration. None is excluded. The slice's
survivor is the one above.
