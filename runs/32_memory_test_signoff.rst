32 Memory test ECO: first whole sign-off run of both levels
===========================================================

This run judged both memory test ECO levels with the sign-off command for
the first time, after the fixes that a partial run had asked for (clock
leaves of at most 8 loads, the lane's slew margin, the new ports' buffers,
the ECO's synthesized netlist for equivalence, [frozen] exceptions for the
new pins). It was run in the working build at commit a58f752, with both
ECO levels built at 8 threads from release 1.1's rebuilt layouts, whose
final DEFs are run 25's (lane cb8d2325..., top bc79a611...)::

   make signoff-mbist SIGNOFF_JOBS=6      # 60 min

Verdict
-------

Every check that judges the design passed on both levels. The lane ended
in SIGNOFF FAIL with 31 checks passed and only ``record`` failed, because
``runs/signoff.csv`` had no row for either ECO level yet. The top ended in
SIGNOFF FAIL with 31 passed and ``levels`` and ``record`` failed, the first
only because the lane's report said FAIL. Every own check passed and the
worst paths were written. The records were then taken by run 33.

.. code-block:: text

   PASS  frozen       4 of 4 items passed        (lane and top)
   PASS  equiv        6 of 6 items passed        (lane and top)
   PASS  drc          3 of 3 items passed, 2225 s (lane, with the kit's extra rules)
   PASS  lvs          10 of 10 items passed       (lane; top 11 of 11)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for icf_lane_su2_mbist: run once with --record, and commit it
   SIGNOFF FAIL icf_lane_su2_mbist (not signed off): 31 passed; failed: record; not applicable: levels, faults
   FAIL  levels       0 of 1 items passed
           fail icf_lane: build/signoff/icf_lane_su2_mbist/report.json says FAIL
   SIGNOFF FAIL mawenzi_icf_su2_mbist (not signed off): 31 passed; failed: levels, record; not applicable: faults

Figures
-------

.. list-table:: Sign-off figures against release 1.1 (run 25)
   :header-rows: 1

   * - Figure
     - Lane, run 25
     - Lane, run 32
     - Top, run 25
     - Top, run 32
   * - Setup slack, slow (ns)
     - +0.163
     - +0.133
     - +0.587
     - +0.441
   * - Hold slack, fast (ns)
     - +0.086
     - +0.092
     - +0.096
     - +0.093
   * - Port skew, slow (ns)
     - -
     - 0.137
     - 0.138
     - 0.335
   * - Clock-pin slew, typical (ps)
     - 90
     - 105
     - 98
     - 139
   * - Power, workload (mW)
     - 75.9
     - 76.8
     - 348.8
     - 352.9
   * - Static IR drop
     - 0.040%
     - 0.041%
     - 0.141%
     - 0.142%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - Lines and branches covered
     - 100%, 100%
     - 99.7%, 99.6%
     - 99.5%, 98.7%
     - 99.5%, 98.8%
   * - Cells added, removed, resized
     - -
     - 1,055, 4, 0
     - -
     - 532, 4, 0

The lane's setup is limited where release 1.1's was, in stage unit 1 from
``g_second.u_su1.pipe_first[5]`` to ``term_re[26]`` (6.47 ns of cells),
which lost 30 ps to the clock load of the new registers. The top's setup
is limited by the bound on the raw reset into ``u_lane0/rst_n``, whose
arrival is run 25's (1.107 ns) while the ECO'd lane's view asks 3.468 ns
of setup at ``rst_n`` against 3.323 ns in release 1.1's view. That 0.145 ns
is inside the lane and was not traced in this run.

Late clock leaves at the top
----------------------------

Sign-off passed the top's clocks, but its port skew (0.335 ns against run
25's 0.138) and clock slew (138.7 ps against 150) were far from release
1.1's. The port register ``u_mbist.start_q`` arrived at 2.323 ns against a
mean of 1.988. The ECO stage's last fallback had hung new leaf buffers on
the nearest tree net with room, which for five top registers was a leaf
net (``clknet_leaf_121_clk``, ``316``, ``321``, ``442``) and for
``u_mbist.start_q`` the net of another new leaf, so each sat one or two
buffers below the tree's leaves. The two buf_8 inputs added to
``clknet_leaf_321_clk`` also slowed ``u_merge.lane_data_q[78]`` to the
worst slew.

The fallback now takes a parent of the start's leaves with room, anywhere
on the tree, whose leaves arrive nearest the register's target for its
distance, and never a leaf net or a new leaf's net (commit 338b5ae). A
partial sign-off run (``--only clocks,slack,electrical,frozen``) of the
rebuilt top gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Fixed
     - Run 25
   * - New registers' arrival, slow (ns)
     - 2.001 to 2.410
     - 1.997 to 2.200
     - -
   * - Port skew, slow (ns)
     - 0.335
     - 0.126
     - 0.138
   * - Clock-pin slew, typical (ps)
     - 138.7
     - 106.0
     - 98
   * - Clock skew of the top's registers, slow (ns)
     - 0.491
     - 0.294
     - -
   * - Flat ``clk`` spread, slow (ns)
     - 0.484
     - 0.449
     - 0.346

The same commit makes the routed repair rounds run while a changed path is
under the repair's setup margin of 0.2 ns. Routing had cost the comparator
from ``u_mbist.expect_odd[5]`` to ``u_mbist.flag`` up to 0.2 ns against its
global routes, and with a trigger at zero it ended at -0.002 ns in the
flow and in the flat check (commit a907aa6 had first set the trigger at
0.05 ns).

Not checked
-----------

The strict antenna reading was not run on this top, whose layout the fix
replaced. The memory test runs on the ECO'd netlists (``make
eco-bench-gate``) were not run in this run.
