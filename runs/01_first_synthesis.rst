First synthesis and the size parameter
======================================

We synthesized ``cvo_slice`` at both settings of ``DOT_CHANNELS`` and
``cvo_top`` with the slice as a black box, with ``flow/synth.tcl`` (ABC delay
target 800 ps, LVT cells, SS corner, no wire load). Slack is from OpenSTA on the
synthesized netlist with the functional SDC, so it has no wires and no clock
tree.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Worst setup (ps)
   * - ``cvo_slice``, 32 channels
     - 37,455
     - 4,642
     - 65
     - 4,614
     - +269
   * - ``cvo_slice``, 16 channels
     - 29,774
     - 4,544
     - 65
     - 3,766
     - +213
   * - ``cvo_top``, slice as black box
     - 14,408
     - 3,795
     - 42
     - 2,056
     - +155 (``clk_core``), +650 (``clk_fabric``)

Cells by unit of the slice, from the statistics before flattening:

.. list-table::
   :header-rows: 1

   * - Unit
     - 32 channels
     - 16 channels
     - Plan estimate
   * - dot-product array
     - 16,415
     - 8,708
     - 13,300
   * - second-best
     - 10,415
     - 10,415
     - 7,300
   * - ingress
     - 4,955
     - 4,955
     - 1,700
   * - tracker
     - 2,377
     - 2,377
     - 2,700
   * - line buffer
     - 2,078
     - 2,078
     - 1,700
   * - window sequencer
     - 929
     - 929
     - 600

About a quarter of every count is inverters and small buffers. Flops map to
DFFHQNx1, so that the scan swap can turn each into SDFHx1, and both have only an
inverted output.

Decision
--------

Both settings are above the 26,000 cells that the plan sizes a slice for, before
hold and tree buffers. The placed slice adds about 1,600 hold buffers at the
SRAM inputs and a few hundred tree buffers, so about 39,000 placed cells at 32
channels and 31,500 at 16. The sizing rule takes the setting nearest 26,000
placed cells, so ``DOT_CHANNELS`` is 16. The block then finishes a pixel every
98 cycles in each slice. The workload run of the bench measures 80.2 Mpixel/s
over whole frames, against the 62 needed.

What was not checked here: the counts rest on unplaced netlists, and the
placed count is an estimate until the placed slice is counted.

The overrun against the plan lies in the second-best unit and the ingress. The
ingress holds a four-beat frame-0 queue and a two-beat write buffer, 1,536
flops of 256-bit data, which the plan's estimate left out. We keep both,
because the credit loop needs them.
