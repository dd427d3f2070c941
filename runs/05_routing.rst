Routing
=======

This record covers the first global and detailed routing of the slice and the
first global routing of the top, from the clock-tree databases of the record
"Scan chains and clock trees".

Slice
-----

Global routing of the slice ended without overflow. Timing was repaired at
global route with the shift paths in the hold repair.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              473319        139839           29.54%             0 /  0 /  0
   M3              682128        299733           43.94%             0 /  0 /  0
   M4              562113        147998           26.33%             0 /  0 /  0
   M5              555568        143037           25.75%             0 /  0 /  0
   M6              498020         48643            9.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 511589 um

   cvo_slice after global route and repair
     worst setup slack (slow)       -1.2 ps
     worst hold slack (fast)         6.2 ps
     instances                     40005

The first detailed route stopped at once on the fill step (DPL-0050, "No
fillers found for LVTN"), because only the RVT fillers were listed; the fill
list now has all three threshold voltages. Global routing was split into a
stage of its own (``6_1_groute``) so that such a stop costs only the detailed
route. The next stop was ``-bottom_routing_layer``, which this router no
longer takes (DRT-0509); the layers now come from ``set_routing_layers``.

Detailed routing converged slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (8 threads)
   * - 0
     - 14,544
     - 27 min
   * - 1
     - 3,443
     - about 25 min
   * - 2
     - 2,923
     - 25 min

Each pass took about 25 minutes on 8 to 10 threads and the count fell slowly
after the first, so the run stops after three passes (``DROUTE_END_ITER``) and
the database keeps 2,923 violations:

.. code-block:: text

   1090 violation type: Lef58EolKeepOut
    988 violation type: Metal Spacing
    303 violation type: Short
    259 violation type: Lef58SpacingEndOfLine
    186 violation type: Recheck
     90 violation type: Lef58CutSpacingTable

Where they lie and what causes them was not analysed in this run. The next
run should read the marker map of ``reports/route_drc.rpt`` before changing
the pin access, the padding or the M2 reserve.

After extraction (one set of rules, read at both corners):

.. code-block:: text

   cvo_slice final, extracted
     worst setup slack (slow)      -14.9 ps
     setup TNS (slow)              -75.6 ps
     worst hold slack (fast)         6.0 ps
     cells without fill            39997
     cell area                    5001.1 um2
     utilization                    51.9 %
     power                         41.20 mW
     VDD drop at cells              1.85 mV (0.26 %)
     VSS drop at cells              1.98 mV (0.28 %)

The worst setup paths end at SRAM inputs (``u_ingress.commit_entry`` to the
write data of ``u_line_buffer.g_store[7]``). The SRAMs are clocked about 100 ps
early and carry the 10% derate of a typical-only view, so their input paths
are now the tightest. Utilization is 51.9% against the 52% that sized the
slice, and the cell area grew 1.20 times from the scan netlist (4,176 um2), the
growth that the floorplan assumed.

.. image:: images/cvo_slice_final.png
   :width: 300
   :alt: routed cvo_slice

Top
---

The first global route of the top did not converge. After 22 rounds of extra
iterations the router began to take the non-default rule off one clock net
after another (GRT-0273), ten rounds for each net, and the run was stopped. A
scratch global route of the same database with three rounds and congestion
allowed showed where the overflow lies:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1823259        250183           13.72%             1 /  0 /  5
   M4             1852154        288439           15.57%             1 /  0 /  3
   M6             1151000        134823           11.71%             4 /  1 / 1081
   M7             1130936         16176            1.43%             1 /  4 / 86
   Total          9896209        835728            8.44%             7 /  5 / 1175

The overflow is on M6 and M7, the clock layers. ``set_routing_layers -clock``
holds every clock net with a tree to them, and the router found 562 such nets:
the trunk, but also the local trees of the top's registers in every channel.
Over the slices M1 to M6 are blocked, so every horizontal clock wire of a local
tree must use M6 in the 10.56 um and 20.25 um channels. Marking the local tree
nets as signal nets did not help once the SDC was read, because the router then
takes the clock nets from the timer (562 found, 652 overflows, 618 on M6).
Without the SDC no net was held to the clock layers and the route ended with 36
overflows, but then the trunk is free too, which the rules forbid. The next
step is to hold only the trunk nets to M6 and M7, for example by routing the
trunk first in a session of its own.

Not done in this run: detailed routing, extraction and GDS of the top, its
whole sign-off run, and the flat checks over the hierarchy (flat timing,
insertion and skew, scan shift, four-state reset and latency of the routed
top), which need the top's final netlist and parasitics.
