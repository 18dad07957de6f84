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

![The block from its merged GDS, lanes with their macros and cells, run 35](runs/35_mawenzi_icf_block.png)

## Release 1.0

**Release 1.0 is signed off at commit 9b3e9ab (run 35).** Each clock gate
now takes its test enable from `scan_en` alone, so that in capture a gate
follows its enable as in functional operation (specification, Clocks, scan
and clock gating). Before, every gate passed every clock in capture, and
the router's skid FIFOs and the statistics unit's held updates and output
words lost what they held. Release 1.0 was laid out again from the mended
RTL. `make signoff SIGNOFF_FLAGS=--record` rebuilt both levels from the
RTL, gave SIGNOFF PASS on the lane (30 checks) and the top (31 checks),
passed every own check, among them the lane's equivalence from the RTL to
the routed netlist, and wrote the worst paths. The lane's outline follows
its synthesized area and is now 1007.04 x 1602.72 um, and the top's
TopMetal2 straps start at 11 um so that none lies across a lane edge (run
35). Its record is committed in e742de5. The hand-off document is the
integration notes (doc/), and `make handoff` builds every file that they
list.

Not run on this layout: a clean-clone run, the release bars and the kit's
extra DRC rules on the top (signoff/pending). The layouts of runs 25, 26
and 33, which carry the capture fault, build at the earlier release commits
e4bcac9 (releases 1.0 and 1.1) and 197c6fb (release 1.2). The mend needed
no ECO, so no ECO script or patch of those layouts is kept.

## Release 1.1

**Release 1.1, the derivative with two stage units, is signed off at
commit e742de5 (run 36).** `make signoff STAGE_UNITS=2 SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS on `icf_lane_su2` (30 checks) and `mawenzi_icf_su2` (31
checks), with the die-area goals of its locked limits met, every own check
passing, among them the two-unit lane's equivalence from the RTL read with
`ICF_STAGE_UNITS=2` to the routed netlist, and the worst paths written. Its
record is committed in c02832a. Its LEF, Liberty and SDC are committed in
`tools/views/icf_lane_su2` and `tools/views/mawenzi_icf_su2`, and
`make handoff STAGE_UNITS=2` builds every hand-off file of both levels with
its manifest. The integration notes give its hand-off in the section
Derivative with two stage units (release 1.1).

Not run on this layout: a clean-clone run, the release bars and the kit's
extra DRC rules on the top.

**RTL freeze.** The RTL is frozen at commit cef2431. A later change to
`rtl/` needs a reason from a report or a failing test, written in its commit
message. The clock gate's test enable (3e8cf88) is the one such change,
with the failing capture cases in its message.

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
folders, views and sign-off configuration. The ECO ran again on release
1.1's layouts of run 36. It adds 1,013 cells to each lane and
541 at the top, moves no cell of release 1.1 and keeps its outline,
every pin and every hold cell at the macro pins.

**Release 1.2 is not signed off.** `make signoff-mbist
SIGNOFF_FLAGS=--record` at commit 54fc051 built both ECO levels on run 36's
layouts and gave SIGNOFF PASS on `icf_lane_su2_mbist` (31 checks). The
ECO'd top failed its `[frozen]` check, whose exceptions still named the
cells that the ECO removed from run 25's layout. With the five gates that
it removes from run 36's layout named instead, the top's sign-off run gave
SIGNOFF PASS (32 checks) at commit 2a63afa (run 37). Every own check passed except
`equiv-lane-mbist`: it proves the patched RTL equal to the patched
synthesis and the ECO's synthesized netlist equal to the routed ECO lane,
but the link between the two netlists ends without an answer
(signoff/pending), so only a random simulation holds it. Its record is
committed in 2a4085c.

The committed views are in `tools/views/icf_lane_su2_mbist` and
`tools/views/mawenzi_icf_su2_mbist`, held equal by each level's sign-off,
and `make handoff-mbist` builds every hand-off file of both levels with its
manifest. The integration notes give the hand-off in the section Memory test
ECO (release 1.2).

Against release 1.1 (run 36), the lane's setup slack is +0.326 ns on stage
unit 1's path, 13 ps less, and its hold +0.081 ns against +0.069 ns. The
top keeps run 36's router path, and its hold is limited at the statistics
macro's pins. The flat `clk` spread at the slow corner is 0.370 ns against
0.316 ns. The lane's clock-pin slew at the typical corner is 132 ps at the
new register `u_mbist.write_address[0]`, within the bar of 150 ps. The ECO'd
lane's view asks 0.558 ns more setup at `rst_n` than release 1.1's, so the
top's bound on the raw reset into the lanes reads +0.429 ns against +0.987
ns, behind the router path (integration notes, Open items of release 1.2).

## Targets and results

Release 1.0's figures come from run 35 and release 1.1's from run 36, each
`make signoff` with `--record` on the layouts that the flow builds from the
mended RTL. Release 1.2's figures come from run 37, `make signoff-mbist`
with `--record` on the ECO of run 36's layouts.

| Target | Specification | Release 1.0 (run 35) | Derivative, release 1.1 (run 36) | Release 1.2, memory test ECO (run 37) |
|---|---|---|---|---|
| Loop, decision to next slicer input, every 5.12 Msym/s channel | at most 27 clocks | 26 (bench) | 26, over every run | 26 |
| Lane rate, sustained narrow workload over a backlog window | at least 8,640 ksym/s, 17,280 with two units | 8,640 | 17,280 | 17,280 |
| Capture bus latency | exactly 2 cycles | 2 | 2 | 2 |
| Lane setup, slow corner, extracted | slack not negative | +0.442 ns | +0.339 ns | +0.326 ns |
| Lane hold, fast corner, extracted | slack not negative | +0.069 ns | +0.069 ns | +0.081 ns |
| Top setup, slow corner, extracted | slack not negative | +0.689 ns | +0.116 ns | +0.117 ns |
| Top hold, fast corner, extracted | slack not negative | +0.076 ns | +0.105 ns | +0.091 ns |
| Top port skew, slow corner | at most 0.5 ns | 0.105 ns | 0.080 ns | 0.132 ns |
| Block flat, setup and hold, every corner and mode | slack not negative | +0.380 ns, +0.074 ns | +0.026 ns, +0.065 ns | +0.026 ns, +0.083 ns |
| Block flat clock spread, slow and fast | at most 0.5 ns | 0.283 ns, 0.130 ns | 0.316 ns, 0.148 ns | 0.370 ns, 0.158 ns |
| Block flat clock insertion, `clk` and `cap_clk` at slow | at most 3.0 ns | 2.278 ns, 0.979 ns | 2.034 ns, 1.081 ns | 2.101 ns, 1.093 ns |
| Clock-pin slew at typical, lane and top | sign-off bar of 150 ps | 95 ps, 92 ps | 89 ps, 97 ps | 132 ps, 127 ps |
| Lane utilization, synthesized cells with scan flops and macros | 54% | 53.98% | 53.93% | outline held, ECO adds 0.725% of the lane core (at most 1%) |
| Lane die | release at most 1,615,000 um2, derivative at most 2,122,000 um2 | 1007.04 x 1602.72 um, 1,614,003 um2 | 1133.28 x 1855.98 um, 2,103,345 um2 | as release 1.1 |
| Block die | 2:1, release at most 8,693,000 um2, derivative at most 11,004,000 um2 | 4166.88 x 2083.44 um, 8,681,444 um2 | 4671.84 x 2335.92 um, 10,913,044 um2 | as release 1.1 |
| Channels between lanes | at most 40 um | 39.84 um | 39.84 um | 39.84 um |
| Lane cells | 38,000, 1.5 times at sign-off | 30,987 synthesized, 30,198 at sign-off | 51,601 synthesized, 50,579 at sign-off | 1,013 added, 4 removed, none moved |
| Top cells, without the lanes | 26,000, 1.5 times at sign-off | 22,686 synthesized, 21,378 at sign-off | 22,699 synthesized, 21,567 at sign-off | 541 added, 5 removed, none moved |
| Macros | released shapes only | 17 of RM_IHPSG13_2P_256x32_c2_bm_bist | the same | the same |
| SRAM read registers at the macros' pins | every one | 128 of 128 a lane, 32 of 32 at the top | the same | the same |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um | no line wider than 5 um | the same | the same |
| Lane supply fed by the top | every lane strap | 7,040 fed crossings, 40 um apart | 9,300 fed crossings, 40 um apart | 9,300 fed crossings, 40 um apart |
| Lane static IR drop | 2% | 0.050% | 0.037% | 0.038% |
| Lane DRC, LVS | clean, no waiver | 0 markers with the extra rules, LVS clean | the same | the same |
| Top static IR drop | 1% | 0.058% | 0.045% | 0.047% |
| Top DRC, main rules, and LVS | clean, no waiver | 0 markers, LVS clean | the same | the same |
| Top DRC, extra rules | clean, no waiver | not run on this layout | not run on this layout | not run |
| Top antennas, strict reading of the merged GDS | ratio at most 200, up to 220 may stand | largest 199.87, no net over 200 | largest 199.99, no net over 200 | largest 199.99, no net over 200 |
| Block power, sustained workload | not bounded | 242.4 mW, each lane at 50.4 mW | 349.8 mW, each lane at 76.3 mW | 354.0 mW, each lane at 77.2 mW |
| Feed pitch the chip must give the TopMetal2 straps | top's 1% | 2.3 mm (run 26) | 1.7 mm (run 25) | 1.7 mm (run 25) |
| Mutants caught, lane, all and control, by the block's own bench as a release counts | at least 85% and 70% | 26 of 30 and 18 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 20 of 20 |
| Mutants caught, lane, with the lane-level bench | at least 85% and 70% | 26 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |
| Mutants caught, top, all and control | at least 85% and 70% | 29 of 30 and 18 of 20 | 28 of 30 and 18 of 20 | 28 of 30 and 19 of 20 |
| Line and branch coverage, lane and top | sign-off bars | 100% and 100%, 99.3% and 97.9% | 100% and 100%, 99.3% and 98.5% | 99.7% and 99.6%, 99.5% and 98.8% |
| Hold cells, lane and top | as few as sign-off allows | 147 and 380 | 419 and 357 | 421 and 364 |
| Memory test, `mbist_start` to `mbist_done` | 5,643 clocks | none | none | 5,643 clocks, 40.82 us (bench) |
| ECO's added area, lane | at most 1% of the lane core | - | - | 14,994 um2, 0.725% |

## Worst paths

`make worst-paths` (with `STAGE_UNITS=2` for the derivative, and
`make worst-paths-mbist` for release 1.2) lists the five worst setup paths
of each level at the slow corner and the five worst hold paths at the fast
corner, as sign-off timed them, split into cell delay, wire delay and clock
skew. The records of runs 35, 36 and 37 give the worst of each.

The release lane's setup (+0.442 ns) is limited inside the stage unit,
from `u_su0.read_pick[0]`, the register that selects the pass of each read,
to the early products `u_su0.early_im[*]`, with 6.07 ns of cells and 0.05
ns of wire. Its hold (+0.069 ns) is limited at scan neighbours in the stage
unit and at the scan inputs into the first flop of each chain, which have
no minimum input delay against the mean clock arrival.

The release top's setup (+0.689 ns) is limited in the decoder, from
`u_decoder.table_read_bank[1]` to `u_decoder.owner_global_q[*]`, with 5.80
ns of cells, and its hold (+0.076 ns) at the router's input registers.

The derivative lane's setup (+0.339 ns) is limited inside stage unit 1,
from `g_second.u_su1.k4_i[2]` to its back products, with 6.26 ns of cells
and 0.03 ns of wire, and its hold (+0.069 ns) at the macros' address pins.
The derivative top's setup (+0.116 ns) is limited in the router, from
`u_router.word_valid[3]` to `u_router.route_word_q[125]`, with 6.34 ns of
cells and the launch clock 0.17 ns late, and its hold (+0.105 ns) at scan
neighbours between the router and the statistics unit.

Release 1.2's lane keeps the derivative lane's worst setup path inside
stage unit 1 (+0.326 ns) and its hold at the macros' address pins (+0.081
ns). The ECO'd top's setup is limited by the same router path as release
1.1's, and its hold at the statistics macro's address and write data pins
(run 37, `make worst-paths-mbist`).

## What is closed and what is open

Closed:

* Capture mode. Each clock gate takes its test enable from `scan_en`
  alone, so that with `test_mode` high and `scan_en` low every gate follows
  its enable and the logic runs as in functional operation. The router's
  and the statistics unit's unit benches and the patched top-level bench
  of release 1.2 (`make eco-bench`) each run a capture test, which fails
  with the old gate and passes now: two inputs writing one lane in the same
  clock, and read-outs that meet decisions on busy streams, with every sum
  checked. Releases 1.0 and 1.1 were laid out again and signed off (runs 35
  and 36), and release 1.2's ECO ran again on them (run 37).
* The landing checks. `make ci` applies the memory test patches and fails
  if one does not apply, runs the function checks with mutants and coverage
  of all six levels, the ECO levels' on the patched copy, the frozen and
  the patched bench and the unit benches, the release lane through
  placement with its equivalence, and `signoff run --early` on each of the
  six levels (the placed DEF of the release lane, the synthesized netlist
  of the others). `.ci/run` passed on a clean clone of commit b8855e3 with
  an empty `HOME`, 21 steps in 1,142 s with three steps side by side and
  four jobs each.
* The scheduler's waiver. Each lane's `[[retimed]]` table now names only
  the scheduler registers that the sign-off `rtl` check cannot pair or
  match, and `make signoff` proves the lane from the RTL to the routed
  netlist at either stage unit count (`equiv-lane-routed`, runs 35 and 36).
* The ECO lane's lane-level sign-off bench is built from the patched copy,
  so its `+mbist` run drives the memory test.
* Antennas across the lanes' edges: the strict reading of all three tops'
  merged GDS finds no net over 200 (runs 35, 36 and 37), so the diodes that
  the top's flow places beside the lane edges serve. The lanes' abstracts
  state their pins' antenna areas.
* The top's TopMetal2 straps clear the lane edges at every lane outline, so
  every crossing of a lane strap has its via (runs 35 and 36).
* Everything closed before: the top's clock tree on wires estimated from
  the extraction rules (run 24), the hold cells traced by class and by the
  step that placed them (`make -f flow.mk hold-cells`), the capture
  registers at the south strip's ends (run 24), the read registers sized
  after the clock tree (run 20), the lane-level bench at both sizes, the
  hand-off views of every level, the specification, interface
  specification, design review with a test or run for every finding, the
  reference model, the frozen RTL with `STAGE_UNITS` working at 1 and 2, the
  testbench at both values with its lane-port check, the unit testbenches,
  constraints by mode, the supply feed of the lanes and the project's own
  checks ([checks/README.rst](checks/README.rst)).

Open:

* The ECO lane's equivalence (signoff/pending). `make equiv-lane-mbist`
  proves the patched RTL equal to the patched synthesis (15 s) and the
  ECO's synthesized netlist equal to the routed ECO lane (3 s), but the
  link between the patched synthesis and the ECO's synthesized netlist ends
  without an answer after 593 s, with 141 points open at the products of
  stage unit 1, whose cones the ECO keeps from the frozen synthesis where
  the patched synthesis maps them anew (run 37). A budget of 1,200 s, the
  synthesis stages as hints and a direct proof of the patched RTL against
  the ECO's netlist stayed open too. Only the random simulation of
  `check-lane-mbist` holds that link, so release 1.2 is not signed off.
* The ECO'd lane's reset tree. The new registers' reset pins join the
  nearest net of the lane's reset tree, and the lane's view asks 0.558 ns
  more setup at `rst_n` than release 1.1's (3.008 against 2.450 ns), which
  the top's raw reset bound loses (+0.429 against +0.987 ns, run 37). The
  branch that sets it has not been traced on this layout.
* The kit's extra DRC rules have not run on the tops laid out in runs 35,
  36 and 37 (signoff/pending). On the earlier layouts every group ended
  with no marker (runs 27 and 28), and the lanes pass them in their own
  runs. Two of their groups take hours on a top (`make extra-drc-top`).
* The release bars (`signoff run --release`) and a run from a clean clone
  have not been run on the new layouts.
* The ECO levels' sign-off benches do not run the capture test, because the
  sign-off bench takes at most twelve runs and the patched bench already
  has twelve. `make eco-bench` runs it. The locked top-level bench's
  test-mode run keeps at most one word in each router FIFO and reads out no
  statistics, so at releases 1.0 and 1.1 only the unit benches hold the
  FIFOs and the read-out in capture.
* The derivative top's setup slack is +0.116 ns, on the router's path from
  `u_router.word_valid[3]` to `u_router.route_word_q[125]`, against +0.587
  ns on the raw reset bound in run 25, and flat timing reads the same path
  at +0.026 ns with the flow's extraction.
* Memory test. Releases 1.0 and 1.1 offer none: the 17 macros' BIST ports
  are tied inactive and scan does not reach the arrays. Release 1.2 adds
  one to the derivative.
* Supply at the chip. The top's sign-off applies the supply along its
  TopMetal2 straps. Fed only at their ends, the release's straps drop about
  0.66% at the workload and 3% at the lanes' vectorless slow-corner
  current, the derivative's about 1% and 7% (runs 25 and 26), so the chip
  must feed them at least every 2.3 mm (release) or 1.7 mm (derivative) if
  it can draw that much (specification, Power).
* Mutants. By the block's own bench, as a release counts, the release lane
  catches 26 of 30, exactly its bar, and 18 of 20. Its survivors are four
  mutants with no effect at one stage unit or at the ports (0, 11, 20, 24)
  and the lane's reset synchronizer bypassed or without its first reset
  (104, 105), which the lane-level bench catches but a release does not
  count.
  The tops' survivors include the slicer's marker register without reset,
  which only the lane-level bench and the lane-port check of `make bench`
  see, and on the derivative and ECO tops `scan_en` inverted at a clock
  gate's test enable (12 and 14), which only a shift through the stitched
  chains shows. The answers are in [tb/README.rst](tb/README.rst).
* The repair on global routes still leaves the read registers fixed.
  Releasing them there too gained about 0.2 ns on the release lane in the
  flow, at 0.05 ns less hold at the SRAM write pins, and was not taken.
* The derivative lane keeps 419 hold cells, 415 of them at the SRAM pins
  (run 36), whose hold time at the fast corner is 0.32 to 0.38 ns. The
  flow's margins account for about a third of them (run 24).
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
| `make own-checks` | the project's own checks on the routed levels, among them the lane's equivalence from the RTL to the routed netlist |
| `make signoff` | every level from the RTL, the sign-off command's whole run on each, the own checks and the worst paths (`SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own) |
| `make worst-paths` | the worst setup and hold paths of both levels from their last sign-off runs |
| `make extra-drc-top` | the top's DRC with the kit's extra rules and a raised patience, three to five and a half hours with the machine to itself (runs 27 and 28) |
| `make check-antenna-strict` | the strict antenna reading of the top's merged GDS, half an hour on one core (run 29) |
| `make eco-bench` | the patched testbench of release 1.2, every run, beside the frozen bench |
| `make eco-lane-mbist eco-top-mbist` | the memory test ECO of both levels on release 1.1's routed databases, checked against run 36's by checksum |
| `make own-checks-mbist` | the project's own checks on both ECO levels |
| `make signoff-mbist` | both ECO levels end to end, the sign-off command on each, the own checks with the ECO lane's equivalence and the worst paths (`SIGNOFF_FLAGS` as for `make signoff`) |
| `make handoff-mbist` | the hand-off files of both ECO levels in `build/handoff-su2-mbist`, with a manifest of sizes and checksums |
| `make release-views-mbist` | the committed LEF, Liberty and SDC views of both ECO levels in `tools/views`, written again from a build |

Build results go to `build/`. The documents are in `doc/`: the
specification (the plan), the interface specification, the integration
notes and the design review. Runs are recorded in
[runs/README.rst](runs/README.rst).
