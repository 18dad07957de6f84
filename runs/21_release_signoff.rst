21 Release 1.0 signed off again: make signoff from a clean clone
================================================================

The read registers sized after the clock tree (run 20) and the top's hold
repair moved release 1.0's layout, so the release was signed off again. A
clean clone of commit 9c285c2, with an empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=6

It built both levels from the RTL of commit cef2431, ran the sign-off
command's whole run on the lane and then on the top, each with
``--record``, then the own checks and the worst paths, and ended with exit
0 after 57 minutes. Its DEFs and synthesized netlists are byte for byte
those built in the working tree for run 20, and its views equal the
committed ones (``rebuilt``, 6 of 6 items at each level). The commits after
9c285c2 that touch the layout scripts give the same release layout: the
top's ECO with its branch loop wrote the same DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - Build of both levels and hand-off
     - manifest of 22 files written
   * - Lane, whole sign-off run
     - SIGNOFF PASS, 30 checks passed (frozen, levels and faults not
       applicable)
   * - Top, whole sign-off run
     - SIGNOFF PASS, 31 checks passed, levels with the lane's report of this
       run (frozen and faults not applicable)
   * - Own checks
     - all six pass: flat timing, scan shift, four-state reset, TopMetal2
       spacing, supply feed, layout targets
   * - Worst paths
     - both levels, every path timed again to within 0.05 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 21
   * - Lane setup, slow corner
     - +0.150 ns
     - +0.250 ns
   * - Lane hold, fast corner
     - +0.082 ns
     - +0.080 ns
   * - Lane power, IR drop
     - 50.2 mW, 0.041%
     - 50.2 mW, 0.042%
   * - Lane clock-pin slew at typical
     - 98 ps
     - 97 ps
   * - Lane mutants, coverage
     - 26 of 30 and 20 of 20, 100% and 100%
     - 26 of 30 and 20 of 20, 100% and 100%
   * - Top setup, slow corner
     - +0.713 ns
     - +0.600 ns
   * - Top hold, fast corner
     - +0.052 ns
     - +0.020 ns
   * - Top port skew
     - 0.190 ns
     - 0.250 ns
   * - Block power, top IR drop
     - 241.1 mW, 0.039%
     - 241.5 mW, 0.044%
   * - Top mutants, coverage
     - 29 of 30 and 18 of 20, 99.5% and 98.2%
     - 29 of 30 and 18 of 20, 99.5% and 98.2%
   * - Flat timing: setup, hold, clock spread at slow
     - +0.129 ns, +0.085 ns, 0.433 ns
     - +0.201 ns, +0.042 ns, 0.464 ns
   * - DRC, LVS of both levels
     - clean
     - clean

Worst paths
-----------

The lane's five worst setup paths now start at ``u_su0.read_pick[0]``, the
register that selects the pass of each read, and end at ``u_su0.early_re``
and ``early_im``, with 6.34 ns of cells and 0.07 ns of wire; the read
registers no longer limit the lane. Its hold is limited by the scan inputs
into the first flop of each chain (+0.080 ns), as before.

The top's worst setup path runs in the statistics unit, from
``u_stats.b_address_q[5]`` to ``u_stats.c_word_valid_q`` (+0.600 ns, 5.88
ns of cells, launch clock 0.20 ns late), ahead of the macro's read into
``u_stats.read_data_q`` (+0.950 ns). Its hold is limited by the ``eq*_data``
inputs into the router's input registers (+0.020 ns), which have no
minimum input delay against a capture clock 0.12 ns late, as in run 16.

The release bars were applied to this build in run 23.
