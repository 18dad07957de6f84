Runs
====

Each row is one run of the flow or of the sign-off command. The RTL column
names the last commit that changed ``rtl/``. Slack figures are in ns at the
slow corner, with 5% OCV and the specification's uncertainty, unless the
record says otherwise. Overflow is the global route's at its end, in tracks
over the layers' real capacity. The records also give the tracks over the
capacity that the layer adjustments leave, which need not be 0 for a
routable design. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 01
     - ca3a9a0
     - lane
     - synthesis
     - (estimate met)
     - 0
     - -
     - -
     - -
     - 50,435
     - 1,089,062
   * - 01
     - ca3a9a0
     - top
     - synthesis
     - (estimate met)
     - 0
     - -
     - -
     - -
     - 22,084
     -
   * - 02
     - ca3a9a0
     - lane
     - global placement and repair
     - 0.000 (worst +0.498)
     - 0.000
     - 0.000 (worst +0.101, fast +0.021)
     - -
     - -
     - 50,435 before repair
     - core 1104.00 x 1840.86
   * - 02
     - ca3a9a0
     - top
     - global placement and repair
     - 0.000 (worst +0.340)
     - 0.000
     - 0.000 (worst +0.208, fast +0.085)
     - -
     - -
     - 22,084 before repair
     - die 4593.12 x 2296.56
   * - 03
     - f497e2e
     - lane
     - routed, GDS
     - 0.000 (worst +0.355)
     - 0.000
     - 0.000 (worst +0.039, fast)
     - 0
     - 0 (router)
     - 56,228 placed
     - cells 755,901
   * - 03
     - f497e2e
     - top
     - routed, GDS
     - 0.000 (worst +0.474)
     - 0.000
     - 0.000 (worst +0.101)
     - 0
     - 0 (router)
     - 38,938 placed
     - cells 743,443
   * - 08
     - f497e2e
     - top
     - routed, GDS, read nets held
     - -0.402 at sign-off (flow +0.049)
     - -0.402
     - 0.000 (worst +0.049)
     - 0
     - 0 (router)
     - 38,916 placed
     - not measured
   * - 09
     - f497e2e
     - top
     - run 03 with the clock skew ECO
     - 0.000 (worst +0.474)
     - 0.000
     - 0.000 (worst +0.161)
     - 0
     - 0 (router)
     - 38,941 placed
     - cells 743,487
   * - 12
     - b94ac9e
     - lane
     - synthesis, one stage unit
     - (estimate)
     - -
     - -
     - -
     - -
     - 30,748
     - 803,069
   * - 12
     - b94ac9e
     - top
     - synthesis
     - (estimate)
     - -
     - -
     - -
     - -
     - 22,764
     -
   * - 13
     - b94ac9e
     - lane
     - routed, GDS, corner wire models
     - 0.000 (worst +0.150 at sign-off)
     - 0.000
     - 0.000 (worst +0.082 at sign-off)
     - 0
     - 0 (router), 0 (sign-off deck)
     - 35,656 placed
     - 898,977 (57%)
   * - 13
     - b94ac9e
     - top
     - routed, GDS, skew ECO
     - 0.000 (worst +0.713 at sign-off)
     - 0.000
     - 0.000 (worst +0.052 at sign-off)
     - 0
     - 0 (router), 0 (sign-off deck)
     - 32,453 placed with the lanes
     - 7,161,640 with the lanes (84%)

   * - 14
     - cef2431
     - lane
     - make signoff from a clean clone, SIGNOFF PASS
     - 0.000 (worst +0.150)
     - 0.000
     - 0.000 (worst +0.082)
     - 0
     - 0 in 862 rules
     - 29,778 at sign-off
     - 513,911
   * - 14
     - cef2431
     - top
     - make signoff from a clean clone, SIGNOFF PASS
     - 0.000 (worst +0.713)
     - 0.000
     - 0.000 (worst +0.052)
     - 0
     - 0 in 590 rules
     - 21,397 at sign-off
     - 636,954
   * - 15
     - cef2431
     - top
     - DRC with the kit's extra rules on the layout of run 13, not ended
     - -
     - -
     - -
     - -
     - 0 in the three groups that ended
     - -
     - -
   * - 16
     - cef2431
     - lane
     - make signoff from a clean clone of the release commit f62293b,
       SIGNOFF PASS
     - 0.000 (worst +0.150)
     - 0.000
     - 0.000 (worst +0.082)
     - 0
     - 0 in 862 rules
     - 29,778 at sign-off
     - 513,911
   * - 16
     - cef2431
     - top
     - make signoff from a clean clone of the release commit f62293b,
       SIGNOFF PASS
     - 0.000 (worst +0.713)
     - 0.000
     - 0.000 (worst +0.052)
     - 0
     - 0 in 590 rules
     - 21,397 at sign-off
     - 636,954
   * - 17
     - cef2431
     - lane
     - release sign-off, SIGNOFF PASS with the release bars
     - 0.000 (worst +0.150)
     - 0.000
     - 0.000 (worst +0.082)
     - 0
     - 0 in 590 rules
     - 29,778 at sign-off
     - 513,911
   * - 17
     - cef2431
     - top
     - release sign-off, SIGNOFF PASS with the release bars
     - 0.000 (worst +0.713)
     - 0.000
     - 0.000 (worst +0.052)
     - 0
     - 0 in 590 rules
     - 21,397 at sign-off
     - 636,954

   * - 18
     - cef2431
     - lane, two units
     - synthesis
     - (estimate met, +0.15)
     - 0
     - -
     - -
     - -
     - 51,885
     - 1,053,648 with macros
   * - 18
     - cef2431
     - top, two units
     - synthesis
     - (estimate met, +0.04)
     - 0
     - -
     - -
     - -
     - 22,749
     -
   * - 19
     - cef2431
     - lane, two units, whole pairs with unit regions
     - placement and repair, global route stopped
     - 0.000 (worst +0.186 placed)
     - 0.000
     - 0.000
     - 4,442 after 18 passes
     - -
     - -
     - core 1125.60 x 1844.64
   * - 19
     - cef2431
     - lane, two units, split pairs
     - placement and repair, global route
     - 0.000 (worst +0.449 placed)
     - 0.000
     - 0.000
     - 0
     - -
     - 57,443 placed
     - core 1125.60 x 1844.64
   * - 20
     - cef2431
     - lane
     - routed, read registers sized, sign-off timing groups
     - 0.000 (worst +0.250 at sign-off)
     - 0.000
     - 0.000 (worst +0.080 at sign-off)
     - 0
     - 0 (router)
     - 35,615 placed
     - 512,708 cells
   * - 20
     - cef2431
     - top
     - routed, ECO with hold repair, sign-off timing groups
     - 0.000 (worst +0.600 at sign-off)
     - 0.000
     - 0.000 (worst +0.020 at sign-off; -0.113 before the hold repair)
     - 0
     - 0 (router)
     - 32,908 placed with the lanes
     - 642,162 cells
   * - 21
     - cef2431
     - lane
     - make signoff from a clean clone of 9c285c2, SIGNOFF PASS
     - 0.000 (worst +0.250)
     - 0.000
     - 0.000 (worst +0.080)
     - 0
     - 0 with the extra rules
     - 29,778 at sign-off
     - 512,708
   * - 21
     - cef2431
     - top
     - make signoff from a clean clone of 9c285c2, SIGNOFF PASS
     - 0.000 (worst +0.600)
     - 0.000
     - 0.000 (worst +0.020)
     - 0
     - 0, main rules
     - 21,486 at sign-off
     - 642,162

   * - 22
     - cef2431
     - lane, two units
     - routed, GDS, SIGNOFF PASS
     - 0.000 (worst +0.163)
     - 0.000
     - 0.000 (worst +0.086)
     - 0
     - 0 with the extra rules
     - 50,830 at sign-off
     - 790,347
   * - 22
     - cef2431
     - top, two units
     - routed, GDS, skew and hold ECO, SIGNOFF PASS
     - 0.000 (worst +0.538)
     - 0.000
     - 0.000 (worst +0.087)
     - 0
     - 0, main rules
     - 21,708 at sign-off
     - 643,029

   * - 23
     - cef2431
     - lane
     - release sign-off of run 21's build, SIGNOFF PASS with the release bars
     - 0.000 (worst +0.250)
     - 0.000
     - 0.000 (worst +0.080)
     - 0
     - 0, main rules
     - 29,778 at sign-off
     - 512,708
   * - 23
     - cef2431
     - top
     - release sign-off of run 21's build, SIGNOFF PASS with the release bars
     - 0.000 (worst +0.600)
     - 0.000
     - 0.000 (worst +0.020)
     - 0
     - 0, main rules
     - 21,486 at sign-off
     - 642,162

   * - 24
     - cef2431
     - top, two units
     - trials of the tree, hold margin and capture placement, routed (build at 273159c)
     - 0.000 (worst +0.532, flow)
     - 0.000
     - 0.000 (worst +0.035, flow, fast)
     - 0
     - -
     - -
     - -
   * - 25
     - cef2431
     - lane, two units
     - release 1.1: make signoff from a clean clone, SIGNOFF PASS, then the release bars
     - 0.000 (worst +0.163)
     - 0.000
     - 0.000 (worst +0.086)
     - 0
     - 0 with the extra rules
     - 50,830 at sign-off
     - 790,347
   * - 25
     - cef2431
     - top, two units
     - release 1.1: make signoff from a clean clone, SIGNOFF PASS, then the release bars
     - 0.000 (worst +0.587)
     - 0.000
     - 0.000 (worst +0.096)
     - 0
     - 0, main rules
     - 21,708 at sign-off
     - 639,643
   * - 26
     - cef2431
     - lane
     - release 1.0 again: make signoff from a clean clone, SIGNOFF PASS, then the release bars
     - 0.000 (worst +0.250)
     - 0.000
     - 0.000 (worst +0.080)
     - 0
     - 0 with the extra rules
     - 29,778 at sign-off
     - 512,708
   * - 26
     - cef2431
     - top
     - release 1.0 again: make signoff from a clean clone, SIGNOFF PASS, then the release bars
     - 0.000 (worst +0.943)
     - 0.000
     - 0.000 (worst +0.066)
     - 0
     - 0, main rules
     - 21,486 at sign-off
     - 630,439
   * - 27
     - cef2431
     - top
     - derivative top of run 25: DRC with the kit's extra rules, with the machine to itself
     - -
     - -
     - -
     - -
     - 0 with the extra rules, every group
     - -
     - -
   * - 28
     - cef2431
     - top
     - release 1.0's top of run 26: DRC with the kit's extra rules
     - -
     - -
     - -
     - -
     - 0 with the extra rules, every group
     - -
     - -
   * - 29
     - cef2431
     - top
     - released tops of runs 25 and 26: strict antenna reading of the merged GDS
     - -
     - -
     - -
     - -
     - 0 nets over 200 at either top
     - -
     - -
   * - 30
     - cef2431
     - lane
     - memory test ECO on run 25's routed lane, first pass: routed, own checks
     - +0.070 (ECO stage's timing)
     - 0.000
     - +0.065
     - 0
     - -
     - 1,041 added, 4 removed
     - +15,314
   * - 30
     - cef2431
     - top
     - memory test ECO on run 25's routed top, first pass: routed, own checks
     - +0.273 (ECO stage's timing)
     - 0.000
     - +0.046
     - 0
     - -
     - 557 added, 4 removed
     - +9,410
   * - 31
     - cef2431
     - both
     - release commit e4bcac9: make signoff without --record from clean clones, releases 1.1 and 1.0
     - as runs 25 and 26
     - 0.000
     - as runs 25 and 26
     - 0
     - 0, main rules
     - as runs 25 and 26
     - as runs 25 and 26
   * - 32
     - cef2431
     - lane
     - memory test ECO, first whole sign-off run (working build, commit a58f752): every design check passed, record missing
     - +0.133
     - 0.000
     - +0.092
     - 0
     - 0, with the extra rules
     - 1,055 added, 4 removed
     - +15,375
   * - 32
     - cef2431
     - top
     - the same; port skew 0.335 ns and clock slew 138.7 ps from late clock leaves, fixed in 338b5ae
     - +0.441
     - 0.000
     - +0.093
     - 0
     - 0, main rules
     - 532 added, 4 removed
     - +9,393
   * - 33
     - cef2431
     - lane
     - release 1.2: make signoff-mbist --record from a clean clone of 48690d5, SIGNOFF PASS
     - +0.133
     - 0.000
     - +0.092
     - 0
     - 0, with the extra rules
     - 1,055 added, 4 removed
     - +15,375
   * - 33
     - cef2431
     - top
     - the same, SIGNOFF PASS
     - +0.441
     - 0.000
     - +0.089
     - 0
     - 0, main rules
     - 527 added, 4 removed
     - +9,330
   * - 34
     - cef2431
     - both
     - release commit 197c6fb: make signoff-mbist without --record and the release bars from a clean clone, SIGNOFF PASS
     - as run 33
     - 0.000
     - as run 33
     - 0
     - as run 33
     - as run 33
     - as run 33
   * - 35
     - 3e8cf88
     - lane
     - release 1.0 laid out again: make signoff --record, SIGNOFF PASS
     - +0.442
     - 0.000
     - +0.069
     - 0
     - 0, with the extra rules
     - 30,987 synthesized
     - 1,614,003 die
   * - 35
     - 3e8cf88
     - top
     - the same, SIGNOFF PASS, after a first run found 88 lane strap crossings without a via
     - +0.689
     - 0.000
     - +0.076
     - 0
     - 0, main rules
     - 22,686 synthesized
     - 8,681,444 die
   * - 36
     - 3e8cf88
     - lane
     - release 1.1 laid out again: make signoff STAGE_UNITS=2 --record, SIGNOFF PASS
     - +0.339
     - 0.000
     - +0.069
     - 0
     - 0, with the extra rules
     - 51,601 synthesized
     - 2,103,345 die
   * - 36
     - 3e8cf88
     - top
     - the same, SIGNOFF PASS
     - +0.116
     - 0.000
     - +0.105
     - 0
     - 0, main rules
     - 22,699 synthesized
     - 10,913,044 die
   * - 37
     - 3e8cf88
     - lane
     - release 1.2: make signoff-mbist --record on run 36's layouts, SIGNOFF PASS, the ECO lane's equivalence undecided on one link
     - +0.326
     - 0.000
     - +0.081
     - 0
     - 0, with the extra rules
     - 1,013 added, 4 removed
     - +14,994
   * - 37
     - 3e8cf88
     - top
     - the same, SIGNOFF FAIL on [frozen] exceptions of run 25's layout; with those of run 36's, SIGNOFF PASS in a run of its own
     - +0.117
     - 0.000
     - +0.091
     - 0
     - 0, main rules
     - 541 added, 5 removed
     - +9,577

Records
-------

* `01 First synthesis <01_first_synthesis.rst>`_
* `02 First placement <02_first_placement.rst>`_
* `03 First routing <03_first_routing.rst>`_
* `04 First whole sign-off run of the lane <04_lane_signoff.rst>`_
* `05 Top checks without the decks <05_top_checks.rst>`_
* `06 Second whole sign-off run of the lane <06_lane_signoff.rst>`_
* `07 First whole sign-off run of the top <07_top_signoff.rst>`_
* `08 Top with its SRAM read nets held <08_top_read_registers.rst>`_
* `09 Clock skew ECO on the routed top <09_top_skew_eco.rst>`_
* `10 Whole sign-off run of the top's final layout <10_top_signoff.rst>`_
* `11 Top signed off <11_top_signoff.rst>`_
* `12 Synthesis with one stage unit <12_one_unit_synthesis.rst>`_
* `13 Layout with one stage unit and each corner's wires <13_one_unit_layout.rst>`_
* `14 make signoff from a clean clone <14_make_signoff.rst>`_
* `15 The top's DRC with the kit's extra rules <15_top_extra_drc.rst>`_
* `16 Release sign-off: make signoff from a clean clone <16_release_signoff.rst>`_
* `17 Release runs with the release bars <17_release_bars.rst>`_
* `18 Synthesis and outline with two stage units <18_two_unit_synthesis.rst>`_
* `19 First placement with two stage units <19_two_unit_placement.rst>`_
* `20 SRAM read registers sized after the clock tree <20_read_registers.rst>`_
* `21 Release 1.0 signed off again: make signoff from a clean clone <21_release_signoff.rst>`_
* `22 First full pass with two stage units: both derivative levels signed off <22_two_unit_signoff.rst>`_
* `23 Release 1.0 with the release bars <23_release_bars.rst>`_
* `24 The top's clock tree, hold cells and capture clock <24_tree_hold_capture.rst>`_
* `25 Release 1.1: the derivative signed off from a clean clone <25_derivative_release.rst>`_
* `26 Release 1.0 signed off again after the top's fixes <26_release_signoff.rst>`_
* `27 The derivative top's DRC with the kit's extra rules <27_top_extra_drc_su2.rst>`_
* `28 Release 1.0's top with the kit's extra DRC rules <28_top_extra_drc_release.rst>`_
* `29 Strict antenna reading of the released tops <29_strict_antenna_tops.rst>`_
* `30 Memory test ECO, first pass: both levels built, routed and checked <30_memory_test_eco.rst>`_
* `31 The release commits sign themselves off <31_release_commits.rst>`_
* `32 Memory test ECO: first whole sign-off run of both levels <32_memory_test_signoff.rst>`_
* `33 Release 1.2: both ECO levels signed off from a clean clone <33_memory_test_release.rst>`_
* `34 Release 1.2 from the record commit, with the release bars <34_memory_test_release_bars.rst>`_
* `35 Release 1.0 laid out again with the mended clock gates <35_release_mended_gates.rst>`_
* `36 Release 1.1 laid out again with the mended clock gates <36_derivative_mended_gates.rst>`_
* `37 Release 1.2: the memory test ECO on release 1.1's new layouts <37_memory_test_mended_gates.rst>`_
