Eighth pass: trunk-stub stage and timing read after the parasitics, on the seventh pass's routing
==================================================================================================

This pass takes the seventh pass's databases up to the top's route fix and
runs what commit ``f682506`` changed after them: the top's new trunk-stub
stage, and the ECO and final stages of both levels with the SDC read after
the extracted parasitics (run record "Seventh pass", sections "Timing read
before the parasitics" and "Trunk stub"). It ran in a fresh clone of
``f682506`` whose ``build/`` was a copy of the seventh pass's (its sign-off
and hand-off folders left out), with ``make signoff_build`` and then ``make
signoff SIGNOFF_FLAGS=--record``; ``make`` redid each stage whose inputs'
content had changed and nothing upstream of them. It is not a build from a
clean checkout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (clock time)
     - Result
   * - slice ECO (to 04:20, 4 threads)
     - the same 41 cells to RVT as the seventh pass, hold -4.5 to 0.0 ps;
       the database's bytes differ from the seventh pass's (md5 ``f787fac8``
       against ``56812bca``), since the swaps were applied in another order.
       A trial of the same stage by hand at 4 threads had written the
       seventh pass's bytes exactly, which commit ``f682506``'s message
       reports; this run did not
   * - slice final stage, GDS and views (04:20 to 04:28)
     - netlist, LEF and the three Liberty views identical to the seventh
       pass's (md5 ``a3723fc4``, ``5918b387``, slow ``77737427``), so the
       top's views of the slice did not change
   * - top trunk-stub stage (04:31 to 04:58, 12 threads)
     - one stub, ``clk_trunk_east_net23458`` on M5 at (490.272 218.372) to
       (490.296 219.576) um; one round, the net routed again; the router's
       first pass left 3 markers and its second none; no stub left
   * - top ECO (04:58 to 05:02)
     - setup -7.1 ps before and +5.0 ps after, 55 cells to SLVT, 2 to RVT,
       6 capture leaf buffers slowed; hold +5.5 ps; clk_core port registers
       40.0 ps early to 52.0 ps late about their mean
   * - top final stage and GDS (05:02 to 05:21)
     - setup +5.0 ps (SS), hold +5.5 ps (FF), 49,899 cells without fill,
       84.1%, 407.7 mW at the flow's corner

With the SDC read before the parasitics the seventh pass's ECO had started
from +9.1 ps and stopped at +21.2 ps after 11 swaps. Read after them, the ECO
started from -7.1 ps, so the port paths' figures before the change were
about 16 ps optimistic. The ECO's 25 ps margin was not reached: the worst
paths (``res_ready`` into ``u_output_queue``) already run on SLVT cells.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` from 05:22, both levels and the own
checks side by side, while the seventh pass's second top sign-off still ran
beside it. Results follow when it ends.
