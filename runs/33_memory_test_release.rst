33 Release 1.2: both ECO levels signed off from a clean clone
=============================================================

This run built release 1.2 end to end from a clean clone of commit 48690d5
with an empty build folder and recorded its sign-off figures::

   make signoff-mbist SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record    # exit 0, 72 min

The target rebuilt release 1.1's lane and top through its own rules, with
final DEFs equal to run 25's (lane cb8d2325..., top bc79a611...), so both
ECO stages found their start databases as expected. It then built both ECO
levels, their views and hand-off, ran the sign-off command on each, every
own check and the worst paths. The figures were committed in 197c6fb.

.. image:: 33_mawenzi_icf_su2_mbist_block.png
   :alt: The ECO'd block from its merged GDS, with the cells that the ECO added in red

Verdict
-------

.. code-block:: text

   SIGNOFF PASS icf_lane_su2_mbist: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS mawenzi_icf_su2_mbist: 31 passed; not applicable: lock, faults, record

``record`` wrote 19 figures for the lane and 18 for the top. ``lock`` had
nothing to compare, because the clone stood where no lock folder is beside
it. ``rebuilt`` held the committed views equal to the built ones (6 of 6 at
each level), ``frozen`` passed 4 of 4 items against release 1.1's DEFs,
``equiv`` 6 of 6, the lane's DRC passed with the kit's extra rules (2,499
s) and the top's with the main rules. The own checks passed: flat timing at
every corner and mode, scan shift through every chain, reset in four
states, TopMetal2 spacing, supply feed, the targets with the ECO's outline
and added area, the memory table and the hold cells by class.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Lane added
     - Top added
   * - Stage unit 0, stage unit 1
     - 202, 203
     - -
   * - Scheduler, slicer
     - 4, 2
     - -
   * - Router, merge, statistics
     - -
     - 8, 8, 117
   * - Controller
     - 416
     - 259
   * - Glue, new clock leaves, diodes
     - 26
     - 12, 8, 12
   * - Repair on global routes and routed wires
     - 202
     - 103
   * - Whole ECO, by name against the start
     - 1,055
     - 527

Each level removes 4 cells, the old clock-gate enable gates and at the top
their buffer, and resizes or moves none of release 1.1's. The lane's change list holds 743 cells and
100 tie cells against the plan's 600 to 900, and the top's 373 cells before
its ties against the plan's 300, mostly the controller and the statistics
unit's 72 test multiplexers. The lane adds 15,375 um2, 0.741% of its core
(at most 1%), and the top 9,330 um2. The ECO reroutes 1,746 nets in the lane
and 1,207 at the top as sign-off counts them.

Timing
------

.. list-table:: Sign-off figures against release 1.1 (run 25)
   :header-rows: 1

   * - Figure
     - Lane, run 25
     - Lane, run 33
     - Top, run 25
     - Top, run 33
   * - Setup slack, slow (ns)
     - +0.163
     - +0.133
     - +0.587
     - +0.441
   * - Hold slack, fast (ns)
     - +0.086
     - +0.092
     - +0.096
     - +0.089
   * - Port skew, slow (ns)
     - -
     - 0.137
     - 0.138
     - 0.126
   * - Clock-pin slew, typical (ps)
     - 90
     - 105
     - 98
     - 106
   * - Power, workload (mW)
     - 75.9
     - 76.8
     - 348.8
     - 352.9
   * - Static IR drop
     - 0.040%
     - 0.041%
     - 0.141%
     - 0.135%

The lane's worst setup path is release 1.1's, stage unit 1's
``pipe_first[5]`` to ``term_re[26]`` (6.47 ns of cells, 0.03 ns of wire),
30 ps slower from the clock load of the new registers. Its worst hold
paths are the macros' address pins (+0.092 ns) and the scan inputs.

The top's worst setup path is the bound of 5 ns on the raw reset into
``u_lane0/rst_n`` (+0.441 ns). The top's own part of it is run 25's (1.107
ns), but the ECO'd lane's view asks 3.468 ns of setup at ``rst_n``
against 3.323 ns. In the lane's view session at the slow corner, the
latest reset recovery is now at ``u_sched.issue_ctx[0]`` and the
controller's registers, 4.40 ns after ``rst_n`` against 4.17 ns for
release 1.1's latest register. The ECO joins the new registers' reset pins
to the nearest net of the reset tree, the end of a branch of sg13g2_buf_1
cells, and its repair splits that net with two buffers that
``u_sched.issue_ctx[0]`` now sits behind. Next come the decision outputs
``dec0_data[7]`` (+0.619 ns) and the decoder's owner table (+0.809 ns). The
top's worst hold paths are in the statistics unit, from
``u_stats.b_address_q[6]`` to the new read enable register (+0.089 ns) and
into the macro's data and address pins.

Flat, with the lanes' routed netlists and parasitics, the block has setup
+0.065 ns and hold +0.052 ns over every corner and mode (run 25: +0.097 and
+0.056), and its ``clk`` spread is 0.449 ns at slow, 0.312 ns at typical
and 0.238 ns at fast (run 25: 0.346, 0.268, 0.215), with the largest
arrival 2.271 ns (2.159) in lane 3's controller. The ECO's new registers
arrive at the top at 1.997 to 2.200 ns (release 1.1's registers 1.140 to
2.206 ns) and in the lane at 1.410 to 1.570 ns (1.254 to 1.545 ns).

.. list-table:: Hold cells by class, release 1.1 and ECO
   :header-rows: 1

   * - Class
     - Lane
     - Top
   * - Memory pins
     - 372, all kept
     - 39, all kept
   * - Scan
     - 4 and 2 added
     - 102 and 9 added
   * - Output ports
     - -
     - 38 and 5 added
   * - Input ports
     - 0 and 1 added
     - 174
   * - Other
     - -
     - 77 and 1 added
   * - All
     - 376 to 379
     - 430 to 445

Mutants and coverage
--------------------

The sign-off benches count every macro's reads and writes through the
project's model of the macro (commit 71d3b0f). The lane catches 28 of 30
mutants and 20 of 20 in control logic, the top 29 of 30 and 19 of 20. The
survivors are answered in the testbench's notes: the lane's clock gate with
its test enable stuck at 0 (8) and a ``narrow_used`` bit (13), the top's
scheduler ``clear_carry`` (1) and slicer ``corrected_marker`` (91) without
reset, as in release 1.1. Lines and branches are covered to 99.7% and
99.6% in the lane and 99.5% and 98.8% at the top.

Beside the run
--------------

These ran on the working build, whose lane and top DEFs are run 33's byte
for byte (lane 3a8e5836..., top cdbf873b...):

* ``make eco-bench-gate``: all 16 memory test runs pass on both ECO'd
  routed netlists, with the access counts.
* The strict antenna reading of the ECO'd top's merged GDS passes with no
  net over 200 (43.4 minutes, 4.77 GB). Its largest ratios are release
  1.1's, on cells that the ECO left alone: Metal2 190.26, Metal3 195.37,
  Metal4 199.60, Metal5 to TopMetal2 199.85, vias at most 2.94.
* Release 1.1's own checks (``make own-checks STAGE_UNITS=2``) pass on its
  rebuilt layouts. Release 1.0's layout was rebuilt from a clean clone of
  48690d5 with ``make -f flow.mk routed``, its top's DEF equal to run 26's
  (MD5 44cbfe8c...), and its own checks pass.

A trial on the reset
--------------------

In a working copy, the lane's ECO put the new registers' reset pins on a
net of their own, driven by one sg13g2_buf_8 beside the reset tree's root
(the test bypass multiplexer's output), and let the repair buffer it. The
ECO'd lane's view then asked 3.330 ns of setup at ``rst_n`` (release 1.1:
3.323 ns, run 33: 3.468 ns), and the changed reset paths had 1.93 ns to
spare. But a partial sign-off run of that lane (``--only
slack,electrical,clocks``) read its setup slack as +0.089 ns against run
33's +0.133 ns, on a path not yet traced, so the trial was not taken.

Not checked
-----------

The kit's extra DRC rules on the ECO'd top, and ``make signoff`` of
releases 1.0 and 1.1 in full at this commit. The release bars on the ECO
levels are left to a run of their own from a clean clone of the record
commit.
