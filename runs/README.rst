Runs
====

One row per run that decided something. Slack is at the SS corner in the
functional mode, from placement parasitics where the stage is placement, so it
is an estimate until extraction. The pictures in runs/images are written by
``scripts/layout_picture.tcl`` from the placed databases, with ``make pictures``.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01_first_synthesis
     - ``cvo_slice`` 32 channels
     - synthesis
     - +269
     - 0
     - not run
     - n/a
     - n/a
     - 4,614 cells, 12,449 SRAM
   * - 01_first_synthesis
     - ``cvo_slice`` 16 channels
     - synthesis
     - +213
     - 0
     - not run
     - n/a
     - n/a
     - 3,766 cells, 12,449 SRAM
   * - 01_first_synthesis
     - ``cvo_top``
     - synthesis
     - +155
     - 0
     - not run
     - n/a
     - n/a
     - 2,056 cells
   * - 02_placement
     - ``cvo_slice`` 16 channels
     - placement
     - +89.8
     - 0
     - not run
     - not routed
     - not run
     - 4,476 cells, 33,720 core
   * - 02_placement
     - ``cvo_top``
     - placement, trial trunk
     - +33.0
     - 0
     - not run
     - not routed
     - not run
     - 2,998 cells, 340,940 core
   * - 03_function
     - both
     - RTL sign-off checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
