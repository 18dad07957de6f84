37 Release 1.2: the memory test ECO on release 1.1's new layouts
=================================================================

The memory test ECO ran again on the layouts of run 36, whose checksums its
start checks now hold (lane DEF 16383fbb..., top DEF 68d2f6fc...), with its
start figures (flat timing, hold cells, the lane's cell area and core) set
to run 36's. The run, at commit 54fc051::

   make signoff-mbist SIGNOFF_FLAGS=--record    # exit 2, 64 min

built the patched sources, both ECO levels, their views and hand-off, ran
the sign-off command on each, every own check and the worst paths. The
ECO's final DEFs equal those that the same stages wrote two hours earlier
from the same inputs.

.. image:: 37_mawenzi_icf_su2_mbist_block.png
   :alt: The ECO'd block from its merged GDS, with the cells that the ECO added in red

Verdict
-------

.. code-block:: text

   SIGNOFF PASS icf_lane_su2_mbist: 31 passed; not applicable: levels, faults, record
   SIGNOFF FAIL mawenzi_icf_su2_mbist (not signed off): 31 passed; failed: frozen; not applicable: faults, record
   fail placement: 3 changes: u_stats._3087_ (removed), u_stats.u_gate._07_ (removed), u_stats.u_gate._08_ (removed)
   fail listed: 2 frozen.except names that match no change: remap14935, load_slew13356
   equiv-lane-mbist: FAIL

The top's ``[frozen]`` table still named the cells that the ECO removed
from run 25's layout. On run 36's layout the statistics unit's datapath
gate enable is built from five gates, which the ECO replaces, and no
buffer. The table now names those five, and the top's sign-off run alone
gave, at commit 2a63afa:

.. code-block:: text

   SIGNOFF PASS mawenzi_icf_su2_mbist: 32 passed; not applicable: faults, record

``equiv-lane-mbist`` proved the patched RTL against the patched synthesis
(15 s) and the ECO's synthesized netlist against the routed ECO lane (3 s),
but the link between the two netlists ended without an answer after 593 s
(exit 2), at the products of stage unit 1 whose cones the ECO keeps from
the frozen synthesis. It stays listed in signoff/pending. Every other own
check passed: the levels built on one another, flat timing at every corner
and mode, scan shift through every chain, reset in four states, TopMetal2
spacing, supply feed (9,300 fed crossings), the targets, the memory table
and the hold cells by class, with every cell at the macro pins kept (415 in
the lane, 36 at the top). The strict antenna reading of the ECO'd top's
merged GDS, of the same layout, found no net over 200, the largest ratio
199.99 at ``input4991`` (34 minutes). The kit's extra DRC rules were not run
on the top.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Lane added
     - Top added
   * - Stage unit 0, stage unit 1
     - 203, 199
     - -
   * - Scheduler, slicer
     - 4, 2
     - -
   * - Router, merge, statistics
     - -
     - 8, 8, 113
   * - Controller
     - 406
     - 272
   * - Glue
     - 28
     - 17
   * - Repair, clock leaves and diodes
     - 171
     - 123
   * - Whole ECO, by name against the start
     - 1,013
     - 541

The lane removes 4 cells, the old clock-gate enable gates, and the top 5,
the gates of the statistics unit's gate enable. Neither moves or resizes a
cell of release 1.1. The lane adds 14,994 um2, 0.725% of its core of
2,068,538 um2 (at most 1%), and the top 9,577 um2. The ECO reroutes 1,824
nets in the lane and 1,404 at the top as sign-off counts them.

Timing
------

.. list-table:: Sign-off figures against release 1.1 (run 36) and the first ECO (run 33)
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
     - Run 33
   * - Lane setup, hold (ns)
     - +0.339, +0.069
     - +0.326, +0.081
     - +0.133, +0.092
   * - Top setup, hold (ns)
     - +0.116, +0.105
     - +0.117, +0.091
     - +0.441, +0.089
   * - Flat setup, hold (ns)
     - +0.026, +0.065
     - +0.026, +0.083
     - +0.065, +0.052
   * - Flat ``clk`` spread, slow and fast (ns)
     - 0.316, 0.148
     - 0.370, 0.158
     - 0.449, 0.238
   * - Flat insertion, ``clk`` and ``cap_clk`` at slow (ns)
     - 2.034, 1.081
     - 2.101, 1.093
     - 2.271, 1.104
   * - Lane, top power (mW)
     - 76.3, 349.8
     - 77.2, 354.0
     - 76.8, 352.9
   * - Hold cells, lane and top
     - 419, 357
     - 421, 364
     - 379, 445

The lane's worst setup path stays inside stage unit 1, from
``g_second.u_su1.k4_i[3]`` to ``g_second.u_su1.back_re[27]``, 13 ps slower
from the new registers' clock load, and its hold at the macros' address
pins. The top's worst setup path is the router's of run 36, and its hold
is limited at the statistics macro's address and write data pins. The
lane's clock-pin slew at the typical corner is 132 ps at
``u_mbist.write_address[0]``, whose register joined a leaf of seven loads
39 um away, within the bar of 150 ps (run 33 read 105 ps). The ECO'd lane's
view asks 3.008 ns of setup at ``rst_n`` against release 1.1's 2.450 ns, so
the top's bound on the raw reset into the lanes reads +0.429 ns against
+0.987 ns in run 36, behind the router path. The branch of the lane's
reset tree that sets it was not traced.

Not run: the kit's extra DRC rules on the top, the release bars and a
clean-clone run. The top's change report divided its added area by release
1.1's earlier core, because its stage was not built again for the new core
figure, which changes no result (0.066% either way).
