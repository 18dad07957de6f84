03 First routing
================

Both levels were taken from placement through the clock tree, timing and
hold repair at the slow and fast corners, global and detailed routing,
antenna repair and fill cells to GDS, on the RTL of commit f497e2e. The
sign-off command then judged placement, antenna, electrical, slack, clocks
and routing on each routed layout, with its own extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, worst over modes and corners
     - +0.355 ns (``func``, slow)
     - +0.474 ns
   * - Hold slack, worst over modes and corners
     - +0.039 ns (``func``, fast)
     - +0.101 ns
   * - Clock latency at the slow corner
     - 1.275 ns
     - 2.120 ns (``clk``), 0.689 ns (``cap_clk``)
   * - Clock skew
     - 0.118 ns
     - 0.563 ns
   * - Clock-pin slew at typical
     - 93 ps
     - 80 ps
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Placed cells
     - 56,228
     - 38,938
   * - Cell area
     - 755,901 um2
     - 743,443 um2
   * - Utilization
     - 56.1% (cells and macros over core)
     - 87.6% of the core outside the lanes

Every item of the six groups passed at both levels.

Runs that decided the result
----------------------------

The first lane try missed setup by 0.4 ps, on
``u_su0.f6_q[10]`` to ``u_su0.gradient_q[25]``. The sign-off extraction reads
the slow corner about 0.2 ns below the flow's, so the flow now repairs setup
with a margin of 0.15 ns, which gave +0.186 ns and, after the last changes,
+0.355 ns.

At the top, the first split of the strips (north 140 um, south 276 um)
overflowed global routing by about 60,000 tracks. The router and decoder
hold 356,000 um2 of cells, and 7,000 of them spilled into the south strip.
A north strip of 193 um and a south strip of 223 um route cleanly, while a
smaller south share overflowed over the statistics macro. The decision pins
of lane 1 moved west of that macro, which blocks Metal1 to Metal4 under
lane 1's outputs.

Hold at the equalizer inputs missed by 0.19 ns with a hold margin of 0.1 ns
and by 0.045 ns with 0.25 ns. The margin is now 0.35 ns, at the cost of about
6,300 hold buffers. Capacitance and slew misses on long nets between the
strips were mended by leaving sg13g2_buf_1 out of repair, margins of 20% on
capacitance and 75% on slew, one more repair after global routing, and
keeping the port buffers.

The SRAM read pins drove up to 81 fF against their 64 fF limit, because
repair had moved the read registers away. Each read register is now placed
at its pin before the first repair.

Not checked
-----------

DRC, LVS, IR drop, power and a whole sign-off run were not made. The lanes'
antenna diodes at their edges are not seen by the command, and the stricter
antenna deck was not run. The top's margins of 0.5 ns on setup and 0.35 ns
on hold cover a difference between the flow's and the command's reading of
the long nets between the strips whose cause is not yet understood. Flat
timing across the hierarchy was not run.
