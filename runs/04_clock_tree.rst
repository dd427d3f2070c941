Scan chains and clock trees
===========================

This record covers the first passes of scan stitching and the clock tree at
both levels, with the slice on its new 172.80 x 203.85 um outline (die 1.80 to
1). Timing is at the SS corner for setup and FF for hold, with placement
parasitics, 5% derates and the SDC's uncertainties.

Scan chains
-----------

``flow/scan_stitch.tcl`` runs after global placement. The slice has two chains
of 2,274 and 2,275 flops on ``clk_core``. The top has one chain for each clock,
so no chain changes clock and no lockup latch is needed.

.. code-block:: text

   chain 0  scan_in[16]  scan_out[16]  clk_core    3586 flops     8589 um
   chain 1  scan_in[17]  scan_out[17]  clk_fabric   225 flops      592 um

The first top run took ``scan_in[0]`` and ``scan_out[0]`` for its own chain and
crashed in ``repair_design`` (signal 11 in ``RepairDesign::repairDriver``).
Timing-driven placement had buffered the nets between the top's scan ports and
the slices, so the test "no slice pin on the net" called them free, and the
stitcher then removed the buffer in front of ``scan_out[0]`` as if it were the
tie cell. Free ports are now the scan inputs that nothing reads and the scan
outputs that trace back to a tie-low cell, and a tie cell left without a load
is removed through the timer's own ``delete_instance``.

``make scan_shift`` flushed all 18 chains of the placed netlists, and the chain
lengths add up to the 40,203 scan flops (top 3,811, eight slices of 4,549).

Slice clock tree
----------------

The first tree hung the SRAM clock pins on the input net of the nearest leaf
buffer. Hold repair then stopped at its 20% buffer limit with 7,021 buffers and
-28 ps left. The worst hold path showed the cause:

.. code-block:: text

   145.0   17.7   20.8  146.0 ^ clkbuf_3_6__f_clk_core_regs/Y (BUFx16f_ASAP7_75t_SL)
          532.0  237.0  383.0 ^ u_line_buffer.g_store[4].u_sram.u_macro/clk (fakeram7_64x256)
                  50.0  443.0   library hold time
                        -200.9   slack (VIOLATED)

Several SRAM clock pins had landed on one net (145 fF, 532 ps slew), which also
slowed every register leaf behind it by 240 ps. The SDC had also been read only
before the tree, so the port budgets still referred to an ideal clock and every
input port needed 60 ps of hold buffering.

A histogram of the hold misses before repair, with the budgets fixed, gave 1,425
SRAM input pins, 588 scan inputs and 346 data inputs. Each SRAM now has a buffer
of its own driven from the nearest quadrant buffer, so it is clocked about 100 ps
before the registers, the SDC is read again once the tree is built, and the hold
margin is 10 ps in place of 15.

.. list-table::
   :header-rows: 1

   * - Slice tree
     - First
     - Now
   * - Setup WNS (SS)
     - +20.9 ps before hold repair
     - +8.7 ps
   * - Hold WNS (FF)
     - -28.4 ps, repair stopped
     - -6.7 ps against a 10 ps margin
   * - Hold buffers
     - 7,021
     - 4,418
   * - Register insertion (SS)
     - not read
     - 232 to 300 ps, mean 268 ps
   * - SRAM insertion (SS)
     - 383 ps
     - 144 to 207 ps
   * - Instances
     - not written, the stage stopped
     - 39,521

The register insertion is above the plan's 200 ps share. The tree builder
balances the gated branches against the free ones with four delay buffers on the
main branch (about 50 ps), and the spread between gated and free leaves is the
68.5 ps of slice skew, above the 40 ps share. Both are judged flat against the
specification's 600 ps and 100 ps by ``make clock_skew``.

Top clock tree
--------------

With the slice views written after the slice's tree, the slice clock pin loads
the trunk with 13.3 fF instead of the 541.6 fF of all the slice's flops, and the
placed trunk reaches the slice pins in 388.6 ps with 0.7 ps of skew, against
887.5 ps before. Added to the slice's mean of 268 ps that is about 657 ps at
SS, above 600 ps.

The tree builder skipped the top's local net at first (CTS-0105, "already has
clock buffer"), because ``insert_buffer`` marks its buffers as timing repair and
the local buffer has a clock buffer master. The local buffer is now marked as
placed by the user. The balance step read no arrival at first, because the
timer's graph was not updated after the estimate.

Four top trees were tried. Each row is after the tree, hold repair included.

.. list-table::
   :header-rows: 1

   * - Top tree
     - Slice pins (SS)
     - Top registers (SS)
     - Setup WNS
     - Hold WNS (FF)
   * - local tree from a buffer at the clock pin
     - 454 to 509 ps
     - 669 to 1,048 ps
     - -261.1 ps
     - -287.8 ps
   * - whole tree by the tree builder, trial trunk removed
     - 669 to 746 ps
     - stopped at the hold buffer limit
     - not read
     - not read
   * - local tree from the trunk's centre buffer
     - 454 to 509 ps
     - 511 to 890 ps
     - -154.1 ps
     - -275.5 ps
   * - the same with a buffer every 80 um on long branches
     - 454 to 509 ps
     - 508 to 857 ps
     - -149.5 ps
     - -270.5 ps

The last one went on to routing. Its mean register arrival (647 ps) matches the
slice leaves (655 ps), but the top's registers spread over 349 ps. The worst
hold paths run between the configuration core's gated and free registers
(``u_config_core.width[1]`` to ``u_frame_tracker.size_ready``, -270.5 ps): with
its list of clock nets the tree builder does not balance a gated branch against
the free one. The top's registers sit in every channel of the die, so one
local tree from one root is long whatever its root. The next step is a local
tree for each group of registers (west strip, each slice channel, east strip)
tapped from the nearest trunk buffer, with the clock gates' branches in it.
