09 Clock skew ECO on the routed top
===================================

The first flat timing of the block, with the four lanes' routed netlists
and parasitics under the top's, passed setup and hold at every corner and
mode, but its clock spread missed the specification's 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``u_merge``, ``u_stats`` (south strip)
     - 2,058
     - 1.748
     - 1.82
     - 1.935
   * - ``u_lane0`` to ``u_lane3``
     - 17,452
     - 1.945
     - 2.08
     - 2.147
   * - ``u_router``, ``u_decoder`` (north strip)
     - 3,867
     - 1.772
     - 2.21
     - 2.330

Slow corner, arrivals midway between the early and late edges. Right after
the tree was built, the same registers' late edges lay between 2.22 and
2.32 ns on the placement estimate, so the tree had been balanced. The whole south strip
hangs from one buffer (``clkbuf_leaf_0_clk``) at the foot of a trunk of
about 1.9 mm down a lane channel, and the estimate had priced that trunk
0.45 ns slower than it routed.

The new ECO stage reads the routed top, extracts it, takes the lanes'
registers at their clock pin's arrival plus the lane's own mean tree delay
(1.275 ns at slow), and finds the largest branch of the top's registers
whose mean runs 0.15 ns or more ahead of the lanes'. It puts buffers in
front of that branch's root one at a time until the branch meets the lanes,
places them with every other cell locked, and routes only the touched nets
again.

Log lines::

   eco: 5927 top registers 1.668 to 2.217 ns, lanes' registers at 2.115 ns on average
   eco: branch clkbuf_leaf_0_clk (sg13g2_buf_16) drives 2207 registers at 1.737 ns on average
   eco: 3 buffers added, top registers 2.050 to 2.244 ns, spread over all registers 0.194 ns

The router left no violation, and the stage took 8 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 09
   * - Flat clk spread, slow / fast (ns)
     - 0.582 / 0.218
     - 0.401 / 0.156
   * - Flat clk insertion, slow (ns)
     - 2.330
     - 2.346
   * - Flat setup and hold, worst (ns)
     - +0.271 / +0.033
     - +0.271 / +0.033
   * - Sign-off setup / hold (ns)
     - +0.474 / +0.101
     - +0.474 / +0.161
   * - Sign-off clock skew / port skew (ns)
     - 0.563 / 0.329
     - 0.236 / 0.073

The flat worst paths lie inside the lanes, and are those of the lane's own
run. The sign-off figures of run 09 come from ``--only`` with every check but
the bench group, the decks and the project checks, all of which passed. The
scan shift and reset runs pass on the netlist after the ECO.
