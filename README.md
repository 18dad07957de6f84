# Mawenzi-ICF

Mawenzi-ICF is the ingress canceller of a 12-channel DOCSIS upstream burst
receiver, on IHP SG13G2 at 138.24 MHz. Each of the chip's four RF ports feeds
one lane, a hard partition that predicts the narrowband noise on the next
symbol of a channel with an order-16 gradient adaptive lattice and subtracts
it before the slicer. The top routes 128 global contexts to the lanes,
decodes in-band configuration, merges the decisions with per-context error
statistics, and carries the 104-bit capture bus west to east through two
registers. The block has 17 two-port 256x32 SRAM macros, four in each lane
and one in the top.

The release builds each lane with one stage unit (`STAGE_UNITS` = 1), the
value nearest the size estimate. A lane cancels one 5.12 Msym/s channel, or
up to 8.64 Msym/s of narrow channels, so the block cancels four wide
channels in all against the twelve of the receiver at full wide load. While
a lane's wide channel runs, the lane's other symbols are sliced without
cancellation and leave as decisions of kind 3, which the status word counts.

The derivative with two stage units (`STAGE_UNITS=2` on any make command)
cancels three wide channels a lane, twelve in all. It is built from the same
RTL as levels of its own, `icf_lane_su2` and `mawenzi_icf_su2`, and is
released as release 1.1. Release 1.2 adds a memory built-in self-test to
the derivative as an ECO on release 1.1's layouts.

![The block from its merged GDS, lanes with their macros and cells, run 26](runs/26_mawenzi_icf_block.png)

## Release 1.0

**Release 1.0 is signed off at commit 539c00f.** The top's clock tree is
now built on wires estimated from the extraction rules, the capture
registers stand at the two ends of the south strip as the floorplan has
them, and the top's hold margin of 0.15 ns is kept for the port paths alone
(run 24). That moved the top's layout, so release 1.0 was signed off again.
`make signoff SIGNOFF_FLAGS=--record`, run end to end from a clean clone of
that commit (run 26), rebuilt both levels from the RTL, gave SIGNOFF PASS
on the lane (30 checks) and on the top (31
checks), passed every own check and wrote the worst paths of both levels.
`signoff run --release` then gave SIGNOFF PASS on both levels in the same
build (run 26). The lane's layout is that of run 21 byte for byte. 308
of the top's 550 signal pins moved: the capture pins to the south corners
of the west and east edges, and others within their groups' spans
(integration notes, Pins).
The hand-off document is the integration notes (doc/), and `make handoff`
builds every file that they list.

**Release commit e4bcac9.** It holds release 1.0's sources, equal to
539c00f's, and its sign-off record (run 26); between the two commits only
records, documents, the extra-DRC target and the locked limits of release
1.2's levels differ. `make signoff` without `--record`, from a clean clone
of e4bcac9 with an empty build folder, passes (run 31): SIGNOFF PASS on
both levels with the record check passing, every own check and the worst
paths, and the top's final DEF equal to run 26's.

## Release 1.1

**Release 1.1, the derivative with two stage units, is signed off at
commit 539c00f.** `make signoff STAGE_UNITS=2 SIGNOFF_FLAGS=--record`, run
end to end from a clean clone of that commit (run 25), gave SIGNOFF PASS on
`icf_lane_su2` (30 checks) and `mawenzi_icf_su2` (31 checks), with the
die-area goals of its locked limits met, every own check passing and the
worst paths written. `signoff run --release` then gave SIGNOFF PASS on both
levels in the same build. Its LEF, Liberty and SDC are committed in
`tools/views/icf_lane_su2` and `tools/views/mawenzi_icf_su2`, and
`make handoff STAGE_UNITS=2` builds every hand-off file of both levels with
its manifest. The integration notes give its hand-off in the section
Derivative with two stage units (release 1.1).

**Release commit e4bcac9.** It holds release 1.1's sources, equal to
539c00f's, and its sign-off record (run 25). `make signoff STAGE_UNITS=2`
without `--record`, from a clean clone of e4bcac9 with an empty build
folder, passes (run 31): SIGNOFF PASS on both levels with the record check
passing, every own check and the worst paths, and final DEFs equal to run
25's byte for byte.

Against the first pass (run 22), the top's tree now brings the strips and
the lanes together from the clock tree stage, so the ECO delays no branch
and the block's flat spread fell from 0.490 to 0.346 ns at the slow corner.
The top's hold cells fell from 1,334 to 430, and the capture registers
stand at the strip's ends (run 24).

**RTL freeze.** The RTL is frozen at commit cef2431. A later change to
`rtl/` needs a reason from a report or a failing test, written in its commit
message. None was needed for either release.

## Release 1.2

Release 1.2 adds a memory built-in self-test to the derivative: a March C-
with two backgrounds and a concurrent read-and-write element on all 17
macros at once, through their functional pins, in exactly 5,643 clocks
(40.82 us) from `mbist_start` to `mbist_done`, with a fail bit for each
lane and the statistics macro and a scan-readable flag for each macro
(specification, Memory test). It is built as a functional ECO on release
1.1's routed lane and top, so releases 1.0 and 1.1 keep their RTL,
testbench, constraints, flow and layouts. The patch to the RTL, testbench
and constraints is in `eco/memory_test/`, make applies it to a copy, and
the ECO stages edit release 1.1's routed databases into the levels
`icf_lane_su2_mbist` and `mawenzi_icf_su2_mbist`, each with its own
folders, views and sign-off configuration. The ECO adds 1,055 cells to
each lane and 527 at the top, moves no cell of release 1.1 and keeps its
outline, every pin and every hold cell at the macro pins.

**Both ECO levels are signed off (run 33).** `make signoff-mbist
SIGNOFF_FLAGS=--record`, run end to end from a clean clone of commit
48690d5, rebuilt release 1.1's layouts with their DEFs equal to run 25's,
built both ECO levels and gave SIGNOFF PASS on `icf_lane_su2_mbist` (30
checks passed) and `mawenzi_icf_su2_mbist` (31), with every own check
passing and the worst paths written. The record was being written, and
the clone had no lock beside it, so `record` and `lock` had nothing to
compare. Its record is committed in 197c6fb.
The committed views are in `tools/views/icf_lane_su2_mbist` and
`tools/views/mawenzi_icf_su2_mbist`, held equal by each level's sign-off,
and `make handoff-mbist` builds every hand-off file of both levels with its
manifest. The integration notes give the hand-off in the section Memory test
ECO (release 1.2).

Against release 1.1 (run 25), the lane's setup slack fell from +0.163 to
+0.133 ns on the unchanged stage unit 1 path, which the new registers' clock
load slowed, and its hold rose from +0.086 to +0.092 ns. The top's setup
slack fell from +0.587 to +0.441 ns on the bound of the raw reset into
`u_lane0/rst_n`, because the ECO'd lane's reset tree reaches its new
registers and one existing register 0.23 ns later (integration notes, Open
items of release 1.2), and its hold is +0.089 ns against +0.096 ns. The
flat `clk` spread at the slow corner is 0.449 ns against 0.346 ns.

**Release commit 197c6fb.** It holds release 1.2's sources and run 33's
record. From a clean clone of it with an empty build folder,
`make signoff-mbist` without `--record` passed with the record check, every
own check and the worst paths, and `signoff run --release` then gave
SIGNOFF PASS on both ECO levels in the same build, with every final DEF
equal to run 33's (run 34).

Open for release 1.2: the kit's extra DRC rules on the ECO'd top, the
lane's reset timing above, and `make signoff` of releases 1.0 and 1.1 in
full at the release commit. Both releases' layouts were rebuilt from the
current sources with their DEFs equal to runs 25 and 26 (run 33).

## Targets and results

Every figure comes from the RTL of commit cef2431 and the layout that the
flow builds at commit 539c00f, whose sources the release commit e4bcac9
holds unchanged, on clean clones of that commit: release 1.0
in run 26 and the derivative (release 1.1) in run 25, each judged by
`make signoff` with `--record` and then by the release bars. Release 1.2's
figures come from run 33, `make signoff-mbist` with `--record` on a clean
clone of commit 48690d5.

| Target | Specification | Release 1.0 (run 26) | Derivative, release 1.1 (run 25) | Release 1.2, memory test ECO (run 33) |
|---|---|---|---|---|
| Loop, decision to next slicer input, every 5.12 Msym/s channel | at most 27 clocks | 26 (bench) | 26, over every run | 26 |
| Lane rate, sustained narrow workload over a backlog window | at least 8,640 ksym/s, 17,280 with two units | 8,640 | 17,280 | 17,280 |
| Capture bus latency | exactly 2 cycles | 2 | 2 | 2 |
| Lane setup, slow corner, extracted | slack not negative | +0.250 ns | +0.163 ns | +0.133 ns |
| Lane hold, fast corner, extracted | slack not negative | +0.080 ns | +0.086 ns | +0.092 ns |
| Top setup, slow corner, extracted | slack not negative | +0.943 ns | +0.587 ns | +0.441 ns |
| Top hold, fast corner, extracted | slack not negative | +0.066 ns | +0.096 ns | +0.089 ns |
| Top port skew, slow corner | at most 0.5 ns | 0.143 ns | 0.138 ns | 0.126 ns |
| Block flat, setup and hold, every corner and mode | slack not negative | +0.201 ns, +0.095 ns | +0.097 ns, +0.056 ns | +0.065 ns, +0.052 ns |
| Block flat clock spread, slow and fast | at most 0.5 ns | 0.417 ns, 0.243 ns | 0.346 ns, 0.215 ns | 0.449 ns, 0.238 ns |
| Block flat clock insertion, `clk` and `cap_clk` at slow | at most 3.0 ns | 2.071 ns, 1.004 ns | 2.159 ns, 1.101 ns | 2.271 ns, 1.104 ns |
| Clock-pin slew at typical, lane and top | sign-off bar of 150 ps | 97 ps, 100 ps | 90 ps, 98 ps | 105 ps, 106 ps |
| Lane utilization, synthesized cells with scan flops and macros | 54% | 53.98% | 53.93% | outline held, ECO adds 0.741% of the lane core (at most 1%) |
| Lane die | release at most 1,615,000 um2, derivative at most 2,122,000 um2 | 1005.12 x 1598.94 um, 1,607,127 um2 | 1135.20 x 1859.76 um, 2,111,200 um2 | as release 1.1 |
| Block die | 2:1, release at most 8,693,000 um2, derivative at most 11,004,000 um2 | 4159.20 x 2079.60 um, 8,649,472 um2 | 4679.52 x 2339.76 um, 10,948,954 um2 | as release 1.1 |
| Channels between lanes | at most 40 um | 39.84 um | 39.84 um | 39.84 um |
| Lane cells | 38,000, 1.5 times at sign-off | 30,744 synthesized, 29,778 at sign-off | 51,881 synthesized, 50,830 at sign-off | 1,055 added, 4 removed, none moved |
| Top cells, without the lanes | 26,000, 1.5 times at sign-off | 22,739 synthesized, 21,486 at sign-off | 23,014 synthesized, 21,708 at sign-off | 527 added, 4 removed, none moved |
| Macros | released shapes only | 17 of RM_IHPSG13_2P_256x32_c2_bm_bist | the same | the same |
| SRAM read registers at the macros' pins | every one | 128 of 128 a lane, 32 of 32 at the top | the same | the same |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um | no line wider than 5 um | the same | the same |
| Lane supply fed by the top | every lane strap | 7,040 fed crossings, 40 um apart | 9,400 fed crossings, 40 um apart | 9,400 fed crossings, 40 um apart |
| Lane static IR drop | 2% | 0.042% | 0.040% | 0.041% |
| Lane DRC, LVS | clean, no waiver | 0 markers with the extra rules, LVS clean | the same | the same |
| Top static IR drop | 1% | 0.058% | 0.141% | 0.135% |
| Top DRC, main rules, and LVS | clean, no waiver | 0 markers, LVS clean | the same | the same |
| Top DRC, extra rules | clean, no waiver | 0 markers in every group, 190 min (run 28) | 0 markers in every group, 333 min (run 27) | not run |
| Top antennas, strict reading of the merged GDS | ratio at most 200, up to 220 may stand | largest 199.37, no net over 200 (run 29) | largest 199.85, no net over 200 (run 29) | largest 199.85, no net over 200 |
| Block power, sustained workload | not bounded | 240.7 mW, each lane at 50.2 mW | 348.8 mW, each lane at 75.9 mW | 352.9 mW, each lane at 76.8 mW |
| Feed pitch the chip must give the TopMetal2 straps | top's 1% | 2.3 mm | 1.7 mm | 1.7 mm |
| Mutants caught, lane, all and control, by the block's own bench as a release counts | at least 85% and 70% | 26 of 30 and 18 of 20 | 29 of 30 and 19 of 20 | 28 of 30 and 20 of 20 |
| Mutants caught, lane, with the lane-level bench | at least 85% and 70% | 26 of 30 and 20 of 20 | 29 of 30 and 19 of 20 | 28 of 30 and 20 of 20 |
| Mutants caught, top, all and control | at least 85% and 70% | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 | 29 of 30 and 19 of 20 |
| Line and branch coverage, lane and top | sign-off bars | 100% and 100%, 99.5% and 98.2% | 100% and 100%, 99.5% and 98.7% | 99.7% and 99.6%, 99.5% and 98.8% |
| Hold cells, lane and top | as few as sign-off allows | 133 and 438 | 376 and 430 | 379 and 445 |
| Memory test, `mbist_start` to `mbist_done` | 5,643 clocks | none | none | 5,643 clocks, 40.82 us (bench) |
| ECO's added area, lane | at most 1% of the lane core | - | - | 15,375 um2, 0.741% |

## Worst paths

The records of runs 25 and 26 list the five worst setup paths of each
level at the slow corner and the five worst hold paths at the fast corner,
as sign-off timed them, split into cell delay, wire delay and clock skew
(`make worst-paths`, with `STAGE_UNITS=2` for the derivative).

The release lane's setup (+0.250 ns) is limited inside the stage unit:
the five worst paths run from `u_su0.read_pick[0]`, the register that
selects the pass of each read, to the early products `u_su0.early_re[*]`,
with 6.34 ns of cells and 0.07 ns of wire. The lane's hold (+0.080 ns) is
limited by the scan inputs into the first flop of each chain, which have
no minimum input delay against the mean clock arrival.

The release top's setup (+0.943 ns) is limited in the router, from
`u_router.word_valid[1]` to `u_router.route_word_q[61]`, with 5.16 ns of
cells and the launch clock 0.25 ns late, and then by the statistics macro's
read data (+1.077 ns). Its hold (+0.066 ns) is limited at scan neighbours
among the router's FIFO registers, whose capture clock runs 0.13 ns late.

The derivative lane's setup (+0.163 ns) is limited inside stage unit 1,
from `g_second.u_su1.pipe_first[5]` to its early products, with 6.47 ns of
cells and 0.03 ns of wire, and its hold (+0.086 ns) at the macros' address
and enable pins. The stage-8 hand-off between the units is not among the
worst paths, because each unit sits between its own banks (run 19). The
derivative top's setup (+0.587 ns) is limited by the bound on the raw reset
to `u_lane0/rst_n`, then by the decisions into `dec0_data[7]` against their
output budget (+0.598 ns). Its hold (+0.096 ns) is limited at the
statistics macro's write data and at scan neighbours in the router.

Release 1.2's lane keeps the derivative lane's worst setup path (+0.133
ns), 30 ps slower from the clock load of the ECO's new registers, and its
hold (+0.092 ns) at the macros' address pins and the scan inputs. The ECO'd
top's setup (+0.441 ns) is limited by the same raw reset bound into
`u_lane0/rst_n`, which the ECO'd lane's reset tree slowed by 0.145 ns, then
by `dec0_data[7]` (+0.619 ns). Its hold (+0.089 ns) is limited in the
statistics unit, at the new read enable register and the macro's pins
(run 33, `make worst-paths-mbist`).

## What is closed and what is open

Closed:

* Release 1.2's ECO levels: both signed off from a clean clone with
  `--record` (run 33) and with the release bars from a clean clone of the
  record commit (run 34), with every own check, the committed views held equal,
  the hand-off built, the memory test runs passing on both ECO'd netlists,
  the strict antenna reading of the ECO'd top passing and the worst paths
  written. The top's late clock leaves that the first whole run found were
  fixed at their cause (run 32).
* The kit's extra DRC rules on both released tops: every group ended with
  no marker on release 1.0's top (run 28, 190 minutes) and on release
  1.1's (run 27, 333 minutes), so no row stays on signoff/pending. The
  configurations still leave them out of their own runs, because two
  groups take hours on a top.
* Antennas across the lanes' edges: the stricter reading of both released
  tops' merged GDS, which counts only a diode that a gate reaches without a
  higher metal, finds no net over 200 (run 29), so the diodes that the
  top's flow places beside the lane edges serve. The lanes' abstracts state
  their pins' antenna areas.
* Release 1.1, the derivative with two stage units: its die-area goals in
  the locked limits and met, `make signoff STAGE_UNITS=2` end to end from a
  clean clone with every own check and the worst paths, and the release
  bars (run 25), its committed views held equal at its sign-off, and its
  hand-off files built by `make handoff STAGE_UNITS=2` (run 25). The
  integration notes give its hand-off, and the design review's rows V1 to
  V4 point at the runs that closed them.
* Release 1.0 signed off again after its top's layout moved: `make signoff`
  end to end from a clean clone and the release bars (run 26), with every
  own check. Its limits, with the goals on `die_area_um2`, are met.
* The top's clock tree: the placement estimate priced the trunk to the south
  strip 0.3 ns slower than it routes. The tree is now built on wires
  estimated from the extraction rules, in both configurations, so the
  strips and the lanes arrive together from the clock tree stage and the
  ECO delays no branch (run 24). The derivative's flat spread is 0.346 ns
  at the slow corner, against 0.490 ns in run 22.
* The hold cells, traced by class and by the step that placed them
  (`make -f flow.mk hold-cells`). The ECO's over-fix on the inputs and the
  hold margin of the port paths applied to every endpoint came from the
  flow and were fixed at their cause: the derivative top has 430 hold cells
  against 1,334 (run 24). The lane's cells are the SRAM pins' own, and the
  input and output cells follow from the budgets' minimum delay of 0.
* The capture clock's insertion: the flow had left the capture registers
  free, and the placer put them in groups away from their pins, where the
  tree followed them (0.57 ns in run 16, 1.33 ns in run 21). They now stand
  at the two ends of the south strip, and the insertion, about 1.0 ns in
  the release and 1.1 ns in the derivative at slow, follows from the tree
  across the die (run 24, integration notes, Clocks).
* Everything closed before: the read registers sized after the clock tree
  (run 20), the derivative's first full pass (runs 18, 19 and 22), the
  lane-level bench at both sizes, the hand-off views of both levels, the
  specification, interface specification, design review with a test or run
  for every finding, the reference model, the frozen RTL with `STAGE_UNITS`
  working at 1 and 2, the testbench at both values with its lane-port
  check, the unit testbenches, constraints by mode, the supply feed of the
  lanes, the project's own checks ([checks/README.rst](checks/README.rst)),
  and the landing checks.

Open:

* Memory test. Releases 1.0 and 1.1 offer none: the 17 macros' BIST ports
  are tied inactive and scan does not reach the arrays. Release 1.2 adds one
  to the derivative, signed off at commit 197c6fb (runs 33 and 34). The
  kit's extra DRC rules on its top and the lane's reset timing are open
  (Release 1.2).
* Supply at the chip. The top's sign-off applies the supply along its
  TopMetal2 straps. Fed only at their ends, the release's straps drop about
  0.66% at the workload and 3% at the lanes' vectorless slow-corner
  current, the derivative's about 1% and 7%, so the chip must feed them at
  least every 2.3 mm (release) or 1.7 mm (derivative) if it can draw that
  much (specification, Power).
* Mutants. By the block's own bench, as a release counts, the release lane
  catches 26 of 30, exactly its bar, and 18 of 20. Its survivors are four
  mutants with no effect at one stage unit or at the ports (0, 11, 20, 24)
  and the lane's reset synchronizer bypassed or without its first reset
  (104, 105), which the lane-level bench catches but a release does not
  count. The tops catch 29 of 30 and 18 of 20, and their survivors include
  the slicer's marker register without reset, which only the lane-level
  bench and the lane-port check of `make bench` see. The answers are in
  [tb/README.rst](tb/README.rst).
* The repair on global routes still leaves the read registers fixed.
  Releasing them there too gained about 0.2 ns on the release lane in the
  flow, at 0.05 ns less hold at the SRAM write pins, and was not taken.
* The derivative lane keeps 376 hold cells, 372 of them at the SRAM pins,
  whose hold time at the fast corner is 0.32 to 0.38 ns. The flow's margins
  (0.1 ns, and 0.15 ns more at the write clock pins for the release's long
  write wires) account for about a third of them. Dropping the write-clock
  margin in the derivative removed 14 cells and left 0.034 ns of hold in
  the flow, so it was kept (run 24).
* The flow's hold margin at the SRAM write clock pins is 0.15 ns above the
  clock's own, in layout only, because those nets read slower at the fast
  corner on global routes than once routed (run 13).
* The north and south strips take about 458 um together against the plan's
  first 300 um (specification, Outline).
* Own checks. The gate-level runs have no delays and do not run the capture
  mode. Flat timing uses the flow's extraction, whose resistance on short
  nets is below sign-off's. The TopMetal2 check measures parallel run one
  edge pair at a time, as the kit's deck does. The hold-cell report reads
  the top's port paths with the layout's extra 0.05 ns.
* When a map command that needs no drain waits in the map queue behind
  others, the specification leaves its admission time free, and the bench
  does not time it.

## Using the repository

The tools are listed in [tools/README.rst](tools/README.rst). The project
also needs the installed sign-off command `signoff`, which judges the
design at both levels from `signoff/icf_lane.toml` and
`signoff/mawenzi_icf.toml`, the derivative from
`signoff/icf_lane_su2.toml` and `signoff/mawenzi_icf_su2.toml`, and release
1.2's ECO levels from `signoff/icf_lane_su2_mbist.toml` and
`signoff/mawenzi_icf_su2_mbist.toml`. Only its
SIGNOFF PASS counts as signed off. Every make target below builds release
1.0, and builds the derivative instead with `STAGE_UNITS=2` on the command
line, in build folders of its own.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks, the test command of this repository: the function checks of all six levels (the ECO levels' on the patched sources), the frozen and the patched testbench, the unit testbenches, the release lane through placement with its equivalence, and the early check of every level, several side by side (`CI_JOBS`) |
| `make ci` | the same, without installing packages |
| `make bench` | every run of the top-level testbench, at one and at two stage units |
| `make units` | the unit testbenches and the lane-level bench at one and at two stage units |
| `make layout` | both levels through placement, lane first, with the placed unit paths and a picture of the lane's units |
| `make -f flow.mk routed` | both levels to routed GDS with the top's ECO, the files that sign-off reads, and the block picture |
| `make handoff` | the hand-off files of both levels in `build/handoff`, with a manifest of sizes and checksums |
| `make release-views` | the committed LEF, Liberty and SDC views in `tools/views`, written again from a build |
| `make -f flow.mk hold-cells` | the hold cells of both routed levels by cause and by the step that placed them |
| `make own-checks` | the project's own checks on the routed levels |
| `make signoff` | every level from the RTL, the sign-off command's whole run on each, the own checks and the worst paths (`SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own) |
| `make worst-paths` | the worst setup and hold paths of both levels from their last sign-off runs |
| `make extra-drc-top` | the top's DRC with the kit's extra rules and a raised patience, three to five and a half hours with the machine to itself (runs 27 and 28) |
| `make check-antenna-strict` | the strict antenna reading of the top's merged GDS, half an hour on one core (run 29) |
| `make eco-bench` | the patched testbench of release 1.2, every run, beside the frozen bench |
| `make eco-lane-mbist eco-top-mbist` | the memory test ECO of both levels on release 1.1's routed databases, checked against run 25's by checksum |
| `make own-checks-mbist` | the project's own checks on both ECO levels |
| `make signoff-mbist` | both ECO levels end to end, the sign-off command on each, the own checks and the worst paths (`SIGNOFF_FLAGS` as for `make signoff`) |
| `make handoff-mbist` | the hand-off files of both ECO levels in `build/handoff-su2-mbist`, with a manifest of sizes and checksums |
| `make release-views-mbist` | the committed LEF, Liberty and SDC views of both ECO levels in `tools/views`, written again from a build |

Build results go to `build/`. The documents are in `doc/`: the
specification (the plan), the interface specification, the integration
notes and the design review. Runs are recorded in
[runs/README.rst](runs/README.rst).
