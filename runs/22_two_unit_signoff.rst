22 First full pass with two stage units: both derivative levels signed off
==========================================================================

Both derivative levels went from the placement of run 19 through scan
chains, clock trees, routing, the top's ECO and GDS, with the read
registers sized after the clock tree (run 20), and then through the own
checks and the sign-off command's whole run on each level::

   make -f flow.mk route-lane STAGE_UNITS=2 THREADS=8 FROM=4_1_cts
   make -f flow.mk flow-top route-top picture-block STAGE_UNITS=2 THREADS=8
   make own-checks STAGE_UNITS=2
   signoff run signoff/icf_lane_su2.toml -j 8 --record
   signoff run signoff/mawenzi_icf_su2.toml -j 8 --record
   make worst-paths STAGE_UNITS=2

The RTL is that of commit cef2431 and the layout scripts those of commit
d1c3425. Both whole runs ended in SIGNOFF PASS, the lane with 29 checks and
the top with 30 (frozen, rebuilt, faults and record not applicable, levels
not applicable at the lane). Every own check passed. A clean clone of
commit 9f1252e then built both derivative levels again with
``make -f flow.mk routed handoff STAGE_UNITS=2 THREADS=8`` in 8 minutes,
and its DEFs and synthesized netlists are byte for byte those judged here.

After run 22 a dry run of ``make signoff STAGE_UNITS=2`` (``make -n``)
started a real sign-off run of the lane, because make runs every recipe
line that calls a sub-make even under ``-n``, and the target's sign-off
runs shared such a line. It was stopped at once, but it had emptied the
lane's report folder, so the lane's whole run was repeated without
``--record``: SIGNOFF PASS again, 30 checks, with ``record`` holding all 18
figures to the row that run 22 wrote. The target now keeps its sign-off
runs on a line of their own (commit 1ca4c01).

.. image:: 22_mawenzi_icf_su2_block.png

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Global route, tracks over the adjusted capacity: first pass, last
       pass of the first route, and after the last repair
     - 5,421, 32, 17
     - 11,110, 540, 537
   * - Global route, tracks over the real capacity (overflow) at the end
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Wire length
     - 2.32 m
     - 3.32 m
   * - Flow's last slack at slow, setup and hold
     - +0.097 ns, +0.302 ns
     - +0.551 ns, +0.300 ns
   * - Flow's last hold at fast
     - +0.052 ns
     - +0.070 ns
   * - Hold buffers
     - 376
     - 1,334
   * - Read registers at their pins, at x2
     - 128 of 128, 8
     - 32 of 32
   * - Synthesized cells, cells at sign-off
     - 51,881, 50,830
     - 23,014, 21,708
   * - Placed cells
     - 59,021
     - 33,376 with the lanes as macros

The global route's figures count tracks over the capacity that the layer
adjustments leave, which keep a share of each layer free for pin access and
the grid's vias. Every gcell edge over it still had free tracks (GRT-9010),
so neither level had overflow, and detailed routing ended with no
violation.

The top's tree needed more than the release's ECO. With one branch delayed,
as in the release, the spread of ``clk`` over all registers came out at
0.615 ns, with the south strip's merge registers early and the router's
FIFO registers in the north strip late::

   eco: 6060 top registers 1.679 to 2.294 ns, lanes' registers at 1.935 ns on average
   eco: branch clkbuf_5_5_0_clk (sg13g2_buf_8) drives 859 registers at 1.780 ns on average
   eco: spread over all sinks 0.615 ns, lanes' trees from their views

The ECO now takes several branches in turn. With up to four branches 0.15
ns ahead of the lanes the spread was 0.564 ns, and with twelve, 0.511 ns,
because many small branches stayed just inside the gap while the lanes'
own earliest registers and the router's latest did not move. With the gap
at 0.1 ns for the derivative, the largest such branch holds 2,293 registers,
and after it the lanes' clock pins could be delayed as well::

   eco: branch clkbuf_2_1_0_clk (sg13g2_buf_4) drives 2293 registers at 1.807 ns on average
   eco: spread over all sinks 0.504 ns, lanes' trees from their views
   eco: 1 buffers at each lane's clock pin, spread over all sinks 0.493 ns
   eco: 407 cells added by hold repair
   eco: 412 buffers added, top registers 1.805 to 2.296 ns, spread over all registers 0.490 ns

The release keeps one branch at 0.15 ns, and its ECO writes the same DEF
as before, byte for byte.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, setup and hold, every corner and mode
     - pass; worst setup +0.097 ns (slow, inside ``u_lane3``), worst hold
       +0.075 ns (fast)
   * - Flat ``clk`` spread and insertion, slow, typical, fast
     - 0.490, 0.301, 0.221 ns; largest 2.296 ns at slow
   * - Scan shift
     - pass, every chain of both levels (4 a lane, 20 at the top)
   * - Four-state reset
     - pass, no control output unknown at either level
   * - TopMetal2 spacing
     - pass, no line wider than 5 um; the lane has no TopMetal2
   * - Supply feed
     - pass, 9,400 fed crossings over the four lanes, 47 TopMetal2
       straps across each lane strap, at most 40 um apart and 18.08 um
       from a strap end
   * - Layout targets
     - pass: lane 53.93% as specified, banks split round their units with a
       register channel of 48.25 um between the middle banks, 128 of 128
       read registers at their pins, block 2:1 with channels of 39.84 um

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``icf_lane_su2``
     - ``mawenzi_icf_su2``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, slow corner
     - +0.163 ns
     - +0.538 ns
   * - Hold, fast corner
     - +0.086 ns
     - +0.087 ns
   * - Clock-pin slew at typical
     - 90 ps
     - 93 ps
   * - Port skew at slow
     - 0.057 ns
     - 0.210 ns
   * - Power on the workload
     - 75.9 mW
     - 348.7 mW, each lane at 75.9 mW
   * - Static IR drop
     - 0.040%
     - 0.085%
   * - DRC, LVS
     - clean, with the extra rules
     - clean, main rules
   * - Lane rate, loop, capture latency
     - 17,280 ksym/s, 26 clocks, 2 cycles
     - 17,280 ksym/s, 26 clocks, 2 cycles
   * - Mutants, all and control
     - 29 of 30 and 19 of 20
     - 29 of 30 and 18 of 20
   * - Lines and branches covered
     - 100% and 100%
     - 99.5% and 98.7%

No check failed in these runs. An earlier whole run of the lane, on the
layout before the read registers were sized and with the lane-level bench
as the release had it, failed two classes: ``coverage`` and ``mutants``
ended in ERROR, because the lane-level bench, which knew one wide slot,
failed every seed at two units (``ERROR clock 223: word 06c4065ee8 for
context 13 of kind 0, symbol taken at clock 198 should be uncancelled beside
owner 28``). Its other 25 checks that ended passed, and it was stopped in
the extra DRC groups when the read-register fix moved the layout. The
bench now knows the three-slot calendar (tests/lane). The top's DRC leaves the
kit's extra rules out, as the release's does (``extra_drc_top`` on the
pending list). The die-area goals are not yet in the derivative's limits,
so ``goals`` held the lane rate, the loop over every run and the capture
latency.

Worst paths
-----------

``make worst-paths STAGE_UNITS=2`` timed each path again from sign-off's
inputs, to within 0.05 ps.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Path
     - Slack
     - Cells, wire
     - Clock skew
   * - Lane, setup
     - ``g_second.u_su1.pipe_first[5]`` to ``g_second.u_su1.term_re[26]``,
       and to ``term_re[23]``, ``[28]``, ``[22]``
     - +0.163 to +0.243 ns
     - 6.47 ns, 0.03 ns
     - launch 0.07 ns late
   * - Lane, setup
     - ``g_second.u_su1.bd6_q[1]`` to ``g_second.u_su1.gradient_q[24]``
     - +0.208 ns
     - 6.38 ns, 0.04 ns
     - launch 0.15 ns late
   * - Lane, hold
     - ``g_second.u_su1.read_stage[1]`` to the pass 1 bank B's
       ``A_ADDR[6]``, ``u_su0.read_ctx[0]`` and ``read_stage[0]`` to the
       pass 0 banks, ``u_su0.next_valid`` to the pass 1 bank A's ``A_MEN``,
       ``scan_in[2]`` into the first flop of a chain
     - +0.087 to +0.093 ns
     - 0.10 to 0.46 ns
     - capture 0.01 to 0.05 ns late
   * - Top, setup
     - ``u_router.word_data[126]`` to ``u_router.route_word_q[121]`` and
       ``[124]``, ``word_data[31]`` to ``route_word_q[27]``
     - +0.538 to +0.625 ns
     - 5.72 ns, 0.20 ns
     - launch 0.27 ns late
   * - Top, setup
     - ``rst_n`` to ``u_lane0/rst_n`` and ``u_lane3/rst_n``, under the raw
       reset's delay bound
     - +0.683 and +0.712 ns
     - 0.91 ns, 0.06 ns
     -
   * - Top, hold
     - within ``u_merge`` and ``u_stats``, the statistics macro's
       ``B_DIN[9]``, ``scan_in[10]`` into ``u_lane2``
     - +0.087 to +0.098 ns
     - 0.07 to 0.55 ns
     - capture 0.08 to 0.21 ns late, but for the scan input

The hand-off between the units, the worst placed path of the release's
arrangement in run 19, is no longer among the worst. The lane is limited
inside stage unit 1, by the early products of its pipeline, where nearly
all of the data path is cells. The top is limited by the router's word
registers, launched from the late north strip.

Power and the chip's feed
-------------------------

Each TopMetal2 strap of the block is 4679.52 um long and 4.0 um wide,
16.96 ohm at the kit's 0.0145 ohm a square, one of each net every 40 um, 58
of each across the die and 47 across the lanes. With the block's current
taken at the slow corner's 1.08 V and shared evenly along the straps, a
strap fed only at its two ends drops I R / 8 in its middle:

.. list-table::
   :header-rows: 1

   * - Load
     - Current
     - A strap's share
     - Drop, fed at both ends
   * - Workload, 348.7 mW (this run)
     - 323 mA
     - 5.6 mA over 58 straps
     - 11.8 mV, 0.98%
   * - Lanes' vectorless slow-corner power, 4 x 504 mW (the flow's
       ``6_report``)
     - 1.87 A
     - 39.7 mA over 47 straps
     - 84 mV, 7.0%

The drop falls with the square of the span between feed points, so the
top's 1% holds at the vectorless current with a feed point at least every
1.7 mm along each strap (4679.52 um times the square root of 12 mV over
84 mV). On the same reckoning the release's straps need one about every
2.4 mm, within the 2.3 mm that its specification asks of the chip.

Not checked
-----------

The top's extra DRC rules were not run. The die-area goals are not yet in
the limits. The gate-level runs of the own checks have no delays and no
capture mode, as in the release. The lane's read registers are released
for the repair after the tree only, not for the repair on global routes.
