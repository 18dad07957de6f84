25 Release 1.1: the derivative signed off from a clean clone
============================================================

With the die-area goals in its locked limits and the fixes of run 24, the
derivative was built and judged from clean clones with empty build folders.
The first, of commit 06ac29b, ran::

   make signoff STAGE_UNITS=2 SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=6

Both whole sign-off runs passed and every own check passed, but the target
ended with exit 2 after 62 minutes because the worst-path check stopped:
the derivative top's second worst setup path now ends at the output port
``dec0_data[7]``, and the check looked the end up as a pin only. Commit
539c00f looks an output port up as a port, and ``make worst-paths
STAGE_UNITS=2`` then passed on the same build. A clean clone of commit
539c00f ran the same command again, end to end, and then::

   signoff run signoff/icf_lane_su2.toml -j 6 --release
   signoff run signoff/mawenzi_icf_su2.toml -j 6 --release

The second ``make signoff`` ended with exit 0 after 66 minutes: SIGNOFF
PASS on ``icf_lane_su2`` (30 checks, ``goals`` 4 of 4 with the die area)
and on ``mawenzi_icf_su2`` (31 checks, ``goals`` 6 of 6), every own check
and both worst-path tables. Its DEFs are byte for byte those of the first
clone, and its views equal the committed ones (``rebuilt``, 6 of 6 items at
each level). The release bars then gave SIGNOFF PASS on
``icf_lane_su2`` (31 checks) and ``mawenzi_icf_su2`` (32 checks) in the
same build, in 33 minutes, with ``record`` holding all 18 figures of each
level to the rows just written. The landing checks (``.ci/run`` with an empty HOME)
passed on a clean clone of commit 16177f1 in 34 minutes, beside this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 25
   * - Lane setup, slow corner
     - +0.163 ns
     - +0.163 ns
   * - Lane hold, fast corner
     - +0.086 ns
     - +0.086 ns
   * - Lane power, IR drop
     - 75.9 mW, 0.040%
     - 75.9 mW, 0.040%
   * - Lane die, against its goal of 2,122,000 um2
     - 2,111,200 um2
     - 2,111,200 um2
   * - Top setup, slow corner
     - +0.538 ns
     - +0.587 ns
   * - Top hold, fast corner
     - +0.087 ns
     - +0.096 ns
   * - Top port skew
     - 0.210 ns
     - 0.138 ns
   * - Top clock-pin slew at typical
     - 93 ps
     - 98 ps
   * - Block power, top IR drop
     - 348.7 mW, 0.085%
     - 348.8 mW, 0.141%
   * - Block die, against its goal of 11,004,000 um2
     - 10,948,954 um2
     - 10,948,954 um2
   * - Top cells at sign-off, placed
     - 21,708, 33,376
     - 21,708, 33,402
   * - Top wire length
     - 3.32 m
     - 3.54 m
   * - Hold cells, lane and top
     - 376, 1,334
     - 376, 430
   * - Flat timing: setup, hold
     - +0.097 ns, +0.075 ns
     - +0.097 ns, +0.056 ns
   * - Flat ``clk`` spread, slow, typical, fast
     - 0.490, 0.301, 0.221 ns
     - 0.346, 0.268, 0.215 ns
   * - Flat ``clk`` insertion, slow
     - 2.296 ns
     - 2.159 ns
   * - Flat ``cap_clk`` insertion, slow, mean and spread
     - 1.065, 0.020 ns
     - 1.093, 0.018 ns
   * - Mutants, lane and top, all and control
     - 29 of 30 and 19 of 20, 29 of 30 and 18 of 20
     - 29 of 30 and 19 of 20, 29 of 30 and 18 of 20
   * - Line and branch coverage, top
     - 99.5% and 98.7%
     - 99.5% and 98.7%

The lane's layout is run 22's byte for byte, so its figures are unchanged.
The top's IR drop rose from 0.085% to 0.141%, within its 1%, and its wire
grew by 0.22 m. Neither was traced further.

Worst paths
-----------

The lane's worst setup paths are run 22's, inside stage unit 1 from
``g_second.u_su1.pipe_first[5]`` to its early products (+0.163 to
+0.243 ns, 6.47 ns of cells), and its worst hold paths end at the macros'
address and enable pins (+0.087 ns) and at the first flop of a chain
behind ``scan_in[2]``. The top's worst setup path is the bound on the raw
reset to ``u_lane0/rst_n`` (+0.587 ns), then the decisions
``u_merge.dec_data[7]`` to ``dec0_data[7]`` against their output budget
(+0.598 ns) and the decoder's owner table (+0.810 ns, launch 0.26 ns
late). Its worst hold paths end at the statistics macro's write data
(+0.096 ns) and at scan neighbours in the router (+0.098 ns).

Hand-off
--------

``make handoff STAGE_UNITS=2`` wrote the manifest of 22 files that the
integration notes list, and the committed views in
``tools/views/icf_lane_su2`` and ``tools/views/mawenzi_icf_su2`` equal the
built ones (``rebuilt``, 6 of 6 items at each level).
