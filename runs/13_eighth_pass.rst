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

``make signoff SIGNOFF_FLAGS=--record`` from 05:22 to 07:48, both levels and
the own checks side by side, beside the seventh pass's second top sign-off.

.. code-block:: text

   SIGNOFF PASS cvo_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        30 of 30 items passed, 468 s
   PASS  clocks       16 of 16 items passed, 1647 s
   PASS  lvs          7 of 7 items passed, 2360 s
   PASS  routing      6 of 6 items passed, 3050 s
   PASS  drc          3 of 3 items passed, 8599 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cvo_slice: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.004212 hold_slack_ns=0.005542 timed_endpoints=20128 ...
   SIGNOFF FAIL cvo_top (not signed off): 27 passed; failed: levels; not applicable: lock,
     frozen, antenna, rebuilt, faults, record

The top passed every other check (setup +4.2 ps, hold +5.5 ps). ``levels``
failed because the top's run began while the slice's run on the slice's
rebuilt GDS was still going, and no earlier run had judged that file (the
copied build left the seventh pass's sign-off folders out). Run alone after
the slice's had passed, ``signoff run signoff/cvo_top.toml --only levels``
passed (1 of 1 items). ``make signoff`` now runs the top's sign-off after the
slice's (commit ``585b8ca``); the top of this pass has not had a whole
passing run. ``runs/signoff.csv`` keeps the seventh pass's rows, which come
from passing runs of both levels.

The own checks in this run (the scripts of commit ``f682506``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``compliance``
     - slice 0, 0, 0; top **0**, 0, 0 (the trunk-stub stage's jog on M7)
   * - ``vt_share``
     - slice 2.4%, top 7.7% (2,494 of 32,346 cells)
   * - ``scan_shift``, ``four_state``, ``check_floorplan``
     - pass
   * - ``flat_timing``
     - SS func +3.3 / +20.5 ps, SS shift and FF func pass, FF shift hold
       -4.5 ps at 3 endpoints: that run's script still read the shift SDC
       with ``scan_en`` at its port. With the present script (commit
       ``ab47b04``) on this pass's netlists, by hand: all four sessions
       pass (SS func setup +3.3 ps, hold +20.5 ps; SS shift hold +20.5 ps;
       FF func and FF shift hold 0.0 ps)
   * - ``clock_skew``
     - insertion **750.6 ps**, skew **204.7 ps** over all sinks and
       **132.2 ps** over the flops, not met
   * - ``latency``
     - 17 cycles at both frame sizes for every pixel class, limit 18

Release run
-----------

A fresh clone of commit ``585b8ca`` in a folder beside the working folder
(so that sign-off compares the lock), with an empty ``build/`` linked to the
cache, began ``make signoff SIGNOFF_FLAGS=--record`` at 08:10 as the release
run; the first try at ``56ce33a`` was stopped an hour in, after the levels
race above was found. Its build, sign-off, ``make handoff`` and ``signoff run
--release`` had not ended when this record was written.
