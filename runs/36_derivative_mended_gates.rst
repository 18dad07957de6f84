36 Release 1.1 laid out again with the mended clock gates
=========================================================

Release 1.1, the derivative with two stage units, was laid out again from
the RTL whose clock gates take their test enable from ``scan_en`` alone
(run 35), and signed off at commit e742de5::

   make signoff STAGE_UNITS=2 SIGNOFF_FLAGS=--record    # exit 0, 56 min

The layout was built beside release 1.0's in the same build, before the
run, and the run built nothing again. The lane's outline follows its
synthesized area and shrank from 1135.20 x 1859.76 um to 1133.28 x 1855.98
um (51,601 cells against 51,881), and the block's die from 4679.52 x
2339.76 um to 4671.84 x 2335.92 um. The top's TopMetal2 straps keep their
offset of 10 um, which misses the lane edges by 0.10 um, so the power grid
change of run 35 leaves them where they were.

.. code-block:: text

   SIGNOFF PASS icf_lane_su2: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS mawenzi_icf_su2: 31 passed; not applicable: frozen, faults, record
   supply_feed: every lane strap is fed, 9300 crossings over 4 lanes, each with its TopVia2 via
   equiv-lane-routed: PASS

Every own check passed and the worst paths were written. The two-unit
lane's equivalence, from the RTL read with ``ICF_STAGE_UNITS=2`` to the
synthesized netlist (18 s) and on to the routed one (2 s), now runs among
the own checks, so the scheduler's three-slot calendar has a proof from the
RTL to the netlist that sign-off reads. The strict antenna reading of the
top's merged GDS found no net over 200, the largest ratio 199.99 on Metal5
at ``input4991`` (34 minutes). The kit's extra DRC rules were not run on
this top.

.. image:: 36_mawenzi_icf_su2_block.png
   :alt: Release 1.1's block from its merged GDS, lanes with their macros and cells

.. list-table:: Sign-off figures against run 25
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 36
   * - Lane setup, hold (ns)
     - +0.163, +0.086
     - +0.339, +0.069
   * - Top setup, hold (ns)
     - +0.587, +0.096
     - +0.116, +0.105
   * - Flat setup, hold (ns)
     - +0.097, +0.056
     - +0.026, +0.065
   * - Flat ``clk`` spread, slow and fast (ns)
     - 0.346, 0.215
     - 0.316, 0.148
   * - Flat insertion, ``clk`` and ``cap_clk`` at slow (ns)
     - 2.159, 1.101
     - 2.034, 1.081
   * - Lane, top power (mW)
     - 75.9, 348.8
     - 76.3, 349.8
   * - Lane, top IR drop
     - 0.040%, 0.141%
     - 0.037%, 0.045%
   * - Top port skew (ns)
     - 0.138
     - 0.080
   * - Lane die, block die (um2)
     - 2,111,200, 10,948,954
     - 2,103,345, 10,913,044
   * - Synthesized cells, lane and top
     - 51,881, 23,014
     - 51,601, 22,699
   * - Hold cells, lane (at the macro pins) and top
     - 376 (372), 430
     - 419 (415), 357

The lane's worst setup path runs inside stage unit 1, from
``g_second.u_su1.k4_i[2]`` to ``g_second.u_su1.back_im[26]`` with 6.26 ns of
cells, and its worst hold at the macros' address pins (+0.069 ns). The
top's worst setup path is now in the router, from ``u_router.word_valid[3]``
to ``u_router.route_word_q[125]`` with 6.34 ns of cells and the launch clock
0.17 ns late, where run 25's was the bound of the raw reset into
``u_lane0/rst_n``; the reset bound is no longer among the five worst. Flat
timing (the flow's extraction) reads the same router path at +0.026 ns. Its
hold is limited at scan neighbours between the router and the statistics
unit (+0.105 ns).

Not run: the kit's extra DRC rules on the top, and the release bars.
