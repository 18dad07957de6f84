30 Memory test ECO, first pass: both levels built, routed and checked
=====================================================================

Release 1.2 adds the memory test of the specification (Memory test) to the
derivative as a functional ECO on release 1.1's routed lane and top. This
run built the patch, the bench and both ECO levels from the committed
scripts and judged them with the project's own checks. The sign-off
command did not run on the ECO levels in this run. The figures are those of
the levels as built at commit 2c1c5e5 (lane DEF SHA-256 e33bcd78..., top
DEF 99587f4a...)::

   make eco-bench                 # patched RTL, every run
   make eco-lane-mbist views-lane-mbist eco-top-mbist
   make check-lane-mbist check-top-mbist equiv-lane-mbist equiv-top-mbist
   make own-checks-mbist eco-bench-gate

.. image:: 30_mawenzi_icf_su2_mbist_block.png
   :alt: The ECO'd block from its merged GDS, with the cells that the ECO added in red

The cells that the ECO added are drawn in red on the block's merged GDS:
each lane's controller at the east end of its middle banks, with the test
multiplexers along the register channels, and the top's controller beside
the statistics macro.

Start databases
---------------

Each ECO stage starts from release 1.1's routed database in release 1.1's
own folders and stops unless its checksums are run 25's: the lane's
``6_final.odb`` (3f5a5982...) and final DEF (cb8d2325...), and the top's
filled and final databases and final DEF (62e8a7c6..., b6afcd4a...,
bc79a611...). The ECO levels write only to folders of their own.

The patch and the bench
-----------------------

The patched RTL puts 264 test multiplexers in a lane (131 in stage unit 0,
130 in stage unit 1, ``in_ready`` and ``issue_start`` in the scheduler,
``out_valid`` in the slicer) and 80 at the top (4 in the router, 4 in the
merge, 72 in the statistics unit), each one kept ``sg13g2_mux2_1`` at an
existing register's D pin. The controller has 58 registers in a lane and
57 at the top, and the top registers its ports. The test takes 5,634
access clocks, and ``mbist_done`` rises exactly 5,643 clocks after the
top's edge 0 (40.82 us at 138.24 MHz), each lane's 5,641 clocks after its
own.

``make eco-bench`` passes all 32 runs on the patched RTL: the 19 frozen
runs at both unit counts with their INFO and FIGURE lines unchanged, the
model self-test, and 12 memory test runs. These cover the test with no
fault and no traffic before it, a stuck bit of the read data, of a
write-data pin and of a read and a write address pin, and a read-write
coupling on each of the 17 macros (each sets its own flag and
``mbist_fail`` bit and no other), a start mid-traffic, a sweep of 24
starts, stops and restarts, resets mid-test, a start held through reset
and a start in the first clock after it, and the function after a test and
a reset (loop 26 clocks, 17,280 ksym/s, capture latency 2). The same runs
pass on both ECO'd routed netlists in four states from a random start
(``make eco-bench-gate``), the netlist fault runs on two macros only, at 10
to 25 minutes a run. The checks were seen to fail on 25 bad inputs. The
lane-port bench's memory test run (``+mbist``) passes on the patched lane
and fails with a read bit forced high.

The bench first read the top's ``mbist_done`` to fall one clock after the
top's start register and saw ``dec*_data`` change while ``dec*_valid`` was
held low. The RTL now holds the top's outputs at the merge's lane-word and
the statistics unit's offer valid registers, so the data stay zero, and the
interface states that the port falls two clocks after the start register,
as it is registered once more.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Lane added
     - Lane removed
     - Top added
     - Top removed
   * - Stage unit 0, stage unit 1
     - 202, 203
     - 2, 2
     - -
     - -
   * - Scheduler, slicer
     - 4, 2
     - 0
     - -
     - -
   * - Router, merge, statistics
     - -
     - -
     - 8, 8, 117
     - 0, 0, 2
   * - Controller
     - 409
     - 0
     - 259
     - 0
   * - Glue
     - 23
     - 0
     - 12
     - 2
   * - Change list
     - 843
     - 4
     - 404
     - 4
   * - Repair, clock leaves, diodes
     - 199
     - -
     - 153
     - -
   * - Whole ECO
     - 1,041 and 1 diode
     - 4
     - 537 and 20 diodes
     - 4

The lane's change list is within the plan's 600 to 900 cells; the top's is
over its 300, mostly for the controller (259 cells against the plan's whole
300) and the statistics unit's 72 multiplexers. No cell of either start
moved or was resized. The lane adds 15,313.5 um2 net, 0.738% of its core
(at most 1%), and the top 9,409.5 um2. The macros' enable nets keep their
drivers and hold cells: each gets a gate with ``scan_en`` where its net
leaves logic shared with other loads (5 gates in the lane, 2 at the top).
The stage unit 0 bank B read enable and the statistics macro's write enable
are driven by their new gate directly, because their routed nets also fed
other logic; neither had a hold cell.

Clocks, scan and pins
---------------------

Each new register hangs on a leaf of its own clock net that arrives near the
median of the ten nearest leaves, or on a new leaf beside them, and its
clock source is checked against the patched netlist before routing. Two top
registers (``u_mbist.start_q``, ``mbist_fail[3]``) still take a leaf 452
and 637 um from its parent. The chains keep their count: the lane's are
1,135, 1,192, 1,136 and 1,136 flops (1,135, 1,135, 1,135 and 1,136 before),
and the top's own 2,023, 2,076 and 2,022 (2,019, 2,019 and 2,020), with
chain 19 at 210. Nearly all of the lane's new flops went onto chain 1, which
is now the longest. The new pins are on Metal4: in the lane ``mbist_start``
at x = 742.56 um on the north edge and ``mbist_done`` and ``mbist_fail`` at
722.40 and 717.60 um on the south edge; at the top ``mbist_start`` at
2347.20 um north, ``mbist_done`` at 1709.76 um and ``mbist_fail[0]`` to
``[4]`` at 735.36, 1910.40, 3085.44, 4260.48 and 1936.80 um south. No
existing pin moved.

Timing and hold
---------------

.. list-table:: The ECO stages' own timing after routing, ns
   :header-rows: 1

   * - Figure
     - Lane start
     - Lane ECO
     - Top start
     - Top ECO
   * - Setup, slow
     - +0.097
     - +0.070
     - +0.453
     - +0.273
   * - Hold, fast
     - +0.052
     - +0.065
     - +0.046
     - +0.046
   * - Changed paths, setup slow
     -
     - +0.340
     -
     - +0.273
   * - Changed paths, hold fast
     -
     - +0.125
     -
     - +0.116

The stages' timer reads the starts 0.05 to 0.13 ns lower than sign-off did
in run 25 (lane +0.163 and +0.086, top +0.587 and +0.096). The lane's worst
path is unchanged logic, stage unit 1's ``pipe_first[5]`` to
``term_re[26]``, which lost 27 ps to the clock load that the new registers
add. The top's is the new comparator, ``u_mbist.expect_odd[5]`` to
``u_mbist.flag``, across the statistics macro's width. Its first build
reached only +0.001 ns there on weak drivers, and the top's repair now
keeps a setup margin of 0.2 ns.

.. list-table:: Flat, the whole block with the ECO'd lanes, ns
   :header-rows: 1

   * - Figure
     - Run 25
     - ECO
   * - Setup, worst of every corner and mode
     - +0.097
     - +0.070
   * - Hold, worst
     - +0.056
     - +0.054
   * - ``clk`` spread, slow, typical, fast (at most 0.5)
     - 0.346, 0.268, 0.215
     - 0.493, 0.337, 0.249
   * - ``clk`` insertion, slow (at most 3.0)
     - 2.159
     - 2.328

The first build hung several new registers on leaves near the clock root
and reached a spread of 1.426 ns. Chosen by arrival, the new registers land
within 0.1 ns of their neighbours, but the lanes' new leaves still arrive
up to 48 ps after the lane's latest register, which leaves 7 ps of the
spread limit.

Hold cells by class: the lane keeps the start's 376 (all 372 at the SRAM
pins, name for name) and adds one at ``mbist_start``; the top keeps its 430
(all 39 at the SRAM pins) and adds five on the new output nets. The first
build had put 27 hold cells on the statistics macro's pin paths and removed
six on the lane's enable nets; the ECO's repair now holds every net from a
macro input pin back to its registers.

Strict antenna reading
----------------------

The strict antenna reading of the ECO'd top's merged GDS (``make
check-antenna-strict`` on ``build/mawenzi_icf_su2_mbist/final.gds``, 43.8
minutes, 4.78 GB) finds no net over 200. Its largest ratios by layer are
release 1.1's (Metal1 47.37, Metal2 190.26, Metal3 195.37, Metal4 199.60,
Metal5 to TopMetal2 199.85, vias at most 2.94), all on cells that the ECO
left alone, so the new nets across the lanes' edges, each with its diode
beside the lane pin or the gate that a lane drives (12 placed by the ECO,
8 more by its repair), stay below them.

Own checks and equivalence
--------------------------

Every own check of the ECO levels passes (``make own-checks-mbist``): flat
timing as above, scan shift through every chain at its counted length,
reset-X (``mbist_done`` and ``mbist_fail`` known after reset too),
TopMetal2 spacing, the supply feed (9,400 fed crossings), the targets with
the outline equal to each start's and the added area within 1% of the lane
core, the memory table and the hold cells. Each ECO level matches the
patched synthesis at every endpoint on 20,480 random patterns, and every
register's clock source is the patched netlist's.

At the top, the equivalence check proves the routed ECO netlist equal to the patched
synthesis and that synthesis equal to the patched RTL. In the lane it
proves the patched synthesis equal to the patched RTL in 20 s, but the
routed ECO netlist against the patched synthesis ends without an answer,
at 600 and 3,600 s, on 92 points: the products ``term_im`` and ``back_im``
of stage unit 1, which the ECO did not touch but which synthesis of the
patched RTL built anew. Hints from either synthesis's stages did not help.
The frozen synthesis proves equal to the routed start in about 4 minutes.

Not checked
-----------

The sign-off command on either ECO level, so no LVS, DRC, power, IR drop,
mutants or coverage: the ECO levels are not signed off. The sign-off bench cannot force a fault, so a controller mutant that
never sets a flag can survive it. The [frozen] table counts start cells
removed, and the ECO renames the filler cells that it takes out and puts
back, which the sign-off command may read as removed cells.
