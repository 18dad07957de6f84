05 Top checks without the decks
===============================

The routed top of run 03 was judged by every check of the sign-off command
but the bench group, DRC, LVS and the record, with
``--only`` and its own output folder, while the lane's whole run held the
machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, placement, antenna, grid, rtl, equiv, routing,
       macros, gatesim, parasitics, electrical, slack, corners, power, ir,
       constrained, exceptions, sdc
     - pass
   * - crossings
     - fail: the raw reset reaches the lanes' reset pins
   * - levels
     - fail: no passing run of the lane had judged its GDS
   * - goals
     - error: the bench was not part of the run

Report lines::

   FAIL  crossings    2 of 3 items passed, 39 s
           fail reset/rst_n: rst_n reaches u_lane0.rst_n, which is no flip-flop, ...
   PASS  gatesim      24 of 24 items passed, 234 s
   PASS  slack        45 of 45 items passed, 259 s
   SIGNOFF FAIL mawenzi_icf (not signed off): 20 passed; failed: crossings, levels, goals

Each lane releases ``rst_n`` through its own synchronizer, which the lane's
own run checks as a reset crossing, so the top lists the lanes' pins as the
far end of its raw reset with that reason. ``--only crossings`` then passed
(4 of 4 items). ``--only bench,goals`` passed the three figure goals and the
cell ceiling (4 of 4 items). The levels check waits for a whole lane run
that passes.

Figures: setup slack +0.474 ns, hold slack +0.101 ns, power 46.0 mW on the
sustained workload, 22,090 synthesized cells without the lanes.

Not run: DRC, LVS and the record of the top.
