26 Release 1.0 signed off again after the top's fixes
=====================================================

The fixes of run 24 apply to both configurations: the top's tree on wires
estimated from the extraction rules, the capture registers at the two ends
of the south strip, and the top's hold margin of 0.15 ns kept for the port
paths alone. They moved release 1.0's top, so the release was signed off
again. A clean clone of commit 539c00f, with an empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=6
   signoff run signoff/icf_lane.toml -j 6 --release
   signoff run signoff/mawenzi_icf.toml -j 6 --release

The first command built both levels from the RTL of commit cef2431, ran
the sign-off command's whole run on the lane and then on the top, each with
``--record``, then the own checks and the worst paths, and ended with exit
0 after 45 minutes. Both whole runs gave SIGNOFF PASS, the lane with 30 checks and the top
with 31, and every own check and both worst-path tables passed. The
release bars then gave SIGNOFF PASS on the lane (31 checks) and on the top
(32 checks) in the same build, in 28 minutes, with ``record`` holding all
18 figures of each level to the rows just written. A first start of the same command, minutes
earlier, was stopped during the lane's build when the disk filled, and left
no result.

The lane's DEF is run 21's byte for byte, and its views equal the
committed ones. The top's layout is new, and its committed views were
written from the build at commit 273159c, which this clean clone rebuilt
byte for byte (``rebuilt``, 6 of 6 items at each level).

.. image:: 26_mawenzi_icf_block.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 26
   * - Lane setup, hold
     - +0.250 ns, +0.080 ns
     - +0.250 ns, +0.080 ns
   * - Top setup, slow corner
     - +0.600 ns
     - +0.943 ns
   * - Top hold, fast corner
     - +0.020 ns
     - +0.066 ns
   * - Top port skew
     - 0.250 ns
     - 0.143 ns
   * - Top clock-pin slew at typical
     - 86 ps
     - 100 ps
   * - Block power, top IR drop
     - 241.5 mW, 0.044%
     - 240.7 mW, 0.058%
   * - Top placed cells, cell area
     - 32,908, 642,162 um2
     - 32,317, 630,439 um2
   * - ECO: branches delayed, lane pin buffers, hold cells
     - 1, 4, 41
     - 0, 4, 13
   * - Hold cells, top
     - 825
     - 438
   * - Flat timing: setup, hold
     - +0.201 ns, +0.042 ns
     - +0.201 ns, +0.095 ns
   * - Flat ``clk`` spread, slow, typical, fast
     - 0.464, 0.303, 0.234 ns
     - 0.417, 0.306, 0.243 ns
   * - Flat ``clk`` insertion, slow
     - 2.425 ns
     - 2.071 ns
   * - Flat ``cap_clk`` insertion at slow, mean and spread
     - 1.333, 0.036 ns
     - 0.996, 0.014 ns
   * - Top mutants, coverage
     - 29 of 30 and 18 of 20, 99.5% and 98.2%
     - 29 of 30 and 18 of 20, 99.5% and 98.2%
   * - DRC, LVS of both levels
     - clean
     - clean

The top's hold cells by class (``make -f flow.mk hold-cells``) are 163 on
the inputs, 4 on the outputs, 41 at the statistics macro, 197 on scan
paths, 26 on paths launched from the lanes' delayed clock pins and 7 others.
Of the 13 ECO cells, 11 sit on inputs and 2 at the macro.

308 of the top's 550 signal pins moved: the capture pins down to the south
corners of the west and east edges, and the order of pins within the
``eq1``, ``dec1`` and ``dec2`` groups, a few scan pins, ``scan_en`` and
``test_mode`` within their spans. The integration notes give the new
positions.

Worst paths
-----------

The top's worst setup path runs from ``u_router.word_valid[1]`` to
``u_router.route_word_q[61]`` (+0.943 ns, 5.16 ns of cells, 0.18 ns of
wire, launch 0.25 ns late), then from the statistics macro's read port to
``u_stats.read_data_q[*]`` (+1.077 ns). Its worst hold paths are scan
neighbours among the router's FIFO registers (+0.066 ns), whose capture
clock runs 0.13 ns after the launch. The lane's worst paths are run 21's.
