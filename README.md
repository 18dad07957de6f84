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
RTL as levels of its own, `icf_lane_su2` and `mawenzi_icf_su2`, and its
first full pass is signed off at both levels (run 22). Its closure and
release follow once its die-area goals join the limits.

![The block from its merged GDS, lanes with their macros and cells, run 21](runs/21_mawenzi_icf_block.png)

## Release 1.0

**Release 1.0 is signed off at commit 9c285c2.** The repair after the
clock tree now sizes the lane's SRAM read registers, which it had left at
the smallest drive because they stand fixed at the macros' pins, and the
top's ECO stage repairs hold on the routed wires (run 20). That moved the
layout, so release 1.0 was signed off again. `make signoff
SIGNOFF_FLAGS=--record`, run end to end from a clean clone of that commit
(run 21, 57 minutes), rebuilt both levels from the RTL, gave SIGNOFF PASS on
the lane (30 checks) and on the top (31 checks), passed every own check and
wrote the worst paths of both levels. `signoff run --release` then gave
SIGNOFF PASS on both levels in the same build (run 23). Later commits keep
the release layout byte for byte. The top's signal pins moved with the new
layout (the integration notes give them), so an earlier pin plan is out of
date. The hand-off document is the integration notes (doc/), and
`make handoff` builds every file that they list.

**RTL freeze.** The RTL is frozen at commit cef2431. A later change to
`rtl/` needs a reason from a report or a failing test, written in its commit
message. None was needed for this release or the derivative.

## Targets and results

Every figure of the release comes from the RTL of commit cef2431 and the
layout that the flow builds at commit 9c285c2 and since. Run 21 built and
judged it on a clean clone of that commit, and run 23 applied the release
bars to the same build. The derivative's figures come from run 22, on the
layout scripts of commit d1c3425, which a clean clone of commit 9f1252e
rebuilt byte for byte.

| Target | Specification | Release 1.0 | Run | Derivative, two units (run 22) |
|---|---|---|---|---|
| Loop, decision to next slicer input, every 5.12 Msym/s channel | at most 27 clocks | 26 | 21 (bench) | 26, over every run |
| Lane rate, sustained narrow workload over a backlog window | at least 8,640 ksym/s, 17,280 with two units | 8,640 | 21 (bench) | 17,280 |
| Capture bus latency | exactly 2 cycles | 2 | 21 (bench) | 2 |
| Lane setup, slow corner, extracted | slack not negative | +0.250 ns | 21 | +0.163 ns |
| Lane hold, fast corner, extracted | slack not negative | +0.080 ns | 21 | +0.086 ns |
| Top setup, slow corner, extracted | slack not negative | +0.600 ns | 21 | +0.538 ns |
| Top hold, fast corner, extracted | slack not negative | +0.020 ns | 21 | +0.087 ns |
| Top port skew, slow corner | at most 0.5 ns | 0.250 ns | 21 | 0.210 ns |
| Block flat, setup and hold, every corner and mode | slack not negative | +0.201 ns, +0.042 ns | 21 (flat timing) | +0.097 ns, +0.075 ns |
| Block flat clock spread, slow and fast | at most 0.5 ns | 0.464 ns, 0.234 ns | 21 (flat timing) | 0.490 ns, 0.221 ns |
| Block flat clock insertion | at most 3.0 ns | 2.425 ns | 21 (flat timing) | 2.296 ns |
| Clock-pin slew at typical, lane and top | sign-off bar of 150 ps | 97 ps, 86 ps | 21 | 90 ps, 93 ps |
| Lane utilization, synthesized cells with scan flops and macros | 54% | 53.98% | 21 (own targets check) | 53.93% |
| Lane die | release at most 1,615,000 um2 | 1005.12 x 1598.94 um, 1.607 mm2 | 21 (goal) | 1135.20 x 1859.76 um, 2.111 mm2 (no goal yet) |
| Block die | 2:1, release at most 8,693,000 um2 | 4159.20 x 2079.60 um, 8.649 mm2 | 21 (goal, own targets check) | 4679.52 x 2339.76 um, 10.949 mm2 (no goal yet) |
| Channels between lanes | at most 40 um | 39.84 um | 21 (own targets check) | 39.84 um |
| Lane cells | 38,000, 1.5 times at sign-off | 30,744 synthesized, 29,778 at sign-off | 21 | 51,881 synthesized, 50,830 at sign-off |
| Top cells, without the lanes | 26,000, 1.5 times at sign-off | 22,739 synthesized, 21,486 at sign-off | 21 | 23,014 synthesized, 21,708 at sign-off |
| Macros | released shapes only | 17 of RM_IHPSG13_2P_256x32_c2_bm_bist | 21 (own targets check) | the same |
| SRAM read registers at the macros' pins | every one | 128 of 128 a lane, 32 of 32 at the top | 21 (own targets check) | the same |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um | no line wider than 5 um | 21 (own TopMetal2 check) | the same |
| Lane supply fed by the top | every lane strap | 7,040 fed crossings, 40 um apart | 21 (own supply feed check) | 9,400 fed crossings, 40 um apart |
| Lane static IR drop | 2% | 0.042% | 21 | 0.040% |
| Lane DRC, LVS | clean, no waiver | 0 markers with the extra rules, LVS clean | 21 | the same |
| Top static IR drop | 1% | 0.044% | 21 | 0.085% |
| Top DRC, main rules, and LVS | clean, no waiver | 0 markers, LVS clean | 21 | the same |
| Top DRC, extra rules | clean, no waiver | not ended on the layout of run 13 (run 15), not run since | 15 | not run |
| Block power, sustained workload | not bounded | 241.5 mW, each lane at 50.2 mW | 21 | 348.7 mW, each lane at 75.9 mW |
| Feed pitch the chip must give the TopMetal2 straps | top's 1% | 2.3 mm | specification, Power | 1.7 mm |
| Mutants caught, lane, all and control, by the block's own bench as a release counts | at least 85% and 70% | 26 of 30 and 18 of 20 | 21, 23 | 29 of 30 and 19 of 20 |
| Mutants caught, lane, with the lane-level bench | at least 85% and 70% | 26 of 30 and 20 of 20 | 21 | 29 of 30 and 19 of 20 |
| Mutants caught, top, all and control | at least 85% and 70% | 29 of 30 and 18 of 20 | 21, 23 | 29 of 30 and 18 of 20 |
| Line and branch coverage, lane and top | sign-off bars | 100% and 100%, 99.5% and 98.2% | 21 | 100% and 100%, 99.5% and 98.7% |
| Hold buffers, lane and top | as few as sign-off allows | 133 and 825 | 21 | 376 and 1,334 |

## Worst paths

The records of runs 21 and 22 list the five worst setup paths of each
level at the slow corner and the five worst hold paths at the fast corner,
as sign-off timed them, split into cell delay, wire delay and clock skew
(`make worst-paths`, with `STAGE_UNITS=2` for the derivative).

The release lane's setup (+0.250 ns) is limited inside the stage unit:
the five worst paths run from `u_su0.read_pick[0]`, the register that
selects the pass of each read, to the early products `u_su0.early_re[*]`,
with 6.34 ns of cells and 0.07 ns of wire. The read register that limited
the lane at +0.150 ns in run 16 is now an x2 flop. The lane's hold
(+0.080 ns) is limited by the scan inputs into the first flop of each
chain, which have no minimum input delay against the mean clock arrival.

The release top's setup (+0.600 ns) is limited in the statistics unit,
from `u_stats.b_address_q[5]` to `u_stats.c_word_valid_q`, with 5.88 ns
of cells and the launch clock 0.20 ns late. Its hold (+0.020 ns) is limited
by the `eq*_data` inputs into the router's input registers, which have no
minimum input delay against a capture clock 0.12 ns late. A real minimum
input delay from the receiver's side, or a hold buffer on those inputs,
would gain margin.

The derivative lane's setup (+0.163 ns) is limited inside stage unit 1,
from `g_second.u_su1.pipe_first[5]` to its early products, and its hold
(+0.086 ns) at the macros' address pins. The stage-8 hand-off between the
units is no longer among the worst paths, because each unit sits between
its own banks (run 19). The derivative top's setup (+0.538 ns) is limited
by the router's word registers in the late north strip.

## What is closed and what is open

Closed:

* Release 1.0 signed off again after its layout moved: `make signoff`
  end to end from a clean clone (run 21) and the release bars (run 23),
  with every own check. Its limits, with the goals on `die_area_um2`, are
  met.
* The cause of run 16's worst lane path: the repair never resized the read
  registers, which stand fixed at the macros' pins. The repair after the
  clock tree now sizes them in place, in both configurations (run 20).
* The top's hold on the routed wires, repaired in its ECO stage (run 20).
* The derivative's first full pass: its configurations and limits, the
  function checks of both levels on every landing, synthesis with cells by
  unit, the outline (run 18), both floorplans placed with the hand-off and
  issue paths reported and the split pairs taken (run 19), both levels
  routed to GDS with the top's ECO, every own check, and SIGNOFF PASS on
  both levels with the worst paths and the feed pitch (run 22). The design
  review has rows V1 to V4 for it.
* The lane-level bench, which now knows the three-slot calendar of two
  stage units and runs at both sizes.
* The hand-off views of the release: `make handoff` builds the GDS (the
  block's merged with the lanes and the SRAM macros), LEF, Liberty at each
  corner, netlist, SPEF of each corner and SDC of each mode of both levels,
  with a manifest of sizes and checksums. The LEF, Liberty and SDC are
  committed in `tools/views`, and each level's sign-off holds them equal to
  the built ones. The integration notes are the hand-off document.
* Everything closed before: the specification, interface specification,
  design review with a test or run for every finding, the reference model,
  the frozen RTL with `STAGE_UNITS` working at 1 and 2, the testbench at
  both values with its lane-port check, the unit testbenches, constraints
  by mode, the supply feed of the lanes, the project's own checks
  ([checks/README.rst](checks/README.rst)), and the landing checks.

Open:

* The derivative's closure: its die-area goals (run 18's lane and block
  dies) are not yet in its limits, so its `goals` check holds only the bench
  figures, and it has no release run and no committed views.
* The kit's extra DRC rules at the top, in both configurations. Run 15 ran
  them on the layout of run 13 with a patience of 5: extra groups 1 and 2
  and the wells group ended with no marker, groups 0 and 5 were killed for
  memory while a sign-off ran beside them, and group 4 had not ended after
  303 minutes. They have not run on the tops of runs 21 and 22. A whole run
  needs the machine to itself and over five hours. The row `extra_drc_top`
  stays on signoff/pending. The lanes pass them (runs 21 and 22).
* Memory test. The 17 macros' BIST ports are tied inactive in the SRAM
  wrapper and scan does not reach the arrays, so the block offers no memory
  test. A march test needs the BIST ports brought out, which changes the RTL
  and both layouts (integration notes, Memory test).
* Supply at the chip. The top's sign-off applies the supply along its
  TopMetal2 straps. Fed only at their ends, the release's straps drop about
  0.66% at the workload and 3% at the lanes' vectorless slow-corner
  current, the derivative's 0.98% and 7%, so the chip must feed them at
  least every 2.3 mm (release) or 1.7 mm (derivative) if it can draw that
  much (specification, Power).
* Mutants. By the block's own bench, as a release counts, the release lane
  catches 26 of 30, exactly its bar, and 18 of 20 (runs 21 and 23). Its
  survivors are four mutants with no effect at one stage unit or at the
  ports (0, 11, 20, 24) and the lane's reset synchronizer bypassed or
  without its first reset (104, 105), which the lane-level bench catches
  but a release does not count. The tops catch 29 of 30 and 18 of 20, and
  their survivors include the slicer's marker register without reset, which
  only the lane-level bench and the lane-port check of `make bench` see.
  The answers are in [tb/README.rst](tb/README.rst).
* The repair on global routes still leaves the read registers fixed.
  Releasing them there too gained about 0.2 ns on the release lane in the
  flow, at 0.05 ns less hold at the SRAM write pins, and was not taken.
* The derivative top's flat clock spread is 0.490 ns at the slow corner, of
  0.5 ns, after its ECO delayed the early branches and the lanes' pins. The
  router's FIFO registers in the north strip are the latest sinks, and a
  tree built to bring them earlier would gain margin.
* The release top's `cap_clk` insertion rose from 0.57 ns (run 16) to
  1.33 ns at the slow corner (run 21), within the 3.0 ns and with the
  capture bus's budgets met; its cause was not analysed.
* The flow's hold margin at the SRAM write clock pins is 0.15 ns above the
  clock's own, in layout only, because those nets read slower at the fast
  corner on global routes than once routed (run 13).
* The north and south strips take about 458 um together against the plan's
  first 300 um (specification, Outline).
* Own checks. The gate-level runs have no delays and do not run the capture
  mode. Flat timing uses the flow's extraction, whose resistance on short
  nets is below sign-off's. The TopMetal2 check measures parallel run one
  edge pair at a time, as the kit's deck does.
* When a map command that needs no drain waits in the map queue behind
  others, the specification leaves its admission time free, and the bench
  does not time it.

## Using the repository

The tools are listed in [tools/README.rst](tools/README.rst). The project
also needs the installed sign-off command `signoff`, which judges the
design at both levels from `signoff/icf_lane.toml` and
`signoff/mawenzi_icf.toml`, and the derivative from
`signoff/icf_lane_su2.toml` and `signoff/mawenzi_icf_su2.toml`. Only its
SIGNOFF PASS counts as signed off. Every make target below builds release
1.0, and builds the derivative instead with `STAGE_UNITS=2` on the command
line, in build folders of its own.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks, the test command of this repository |
| `make ci` | the same, without installing packages |
| `make bench` | every run of the top-level testbench, at one and at two stage units |
| `make units` | the unit testbenches and the lane-level bench at one and at two stage units |
| `make layout` | both levels through placement, lane first, with the placed unit paths and a picture of the lane's units |
| `make -f flow.mk routed` | both levels to routed GDS with the top's ECO, the files that sign-off reads, and the block picture |
| `make handoff` | the hand-off files of both levels in `build/handoff`, with a manifest of sizes and checksums |
| `make release-views` | the committed LEF, Liberty and SDC views in `tools/views`, written again from a build |
| `make own-checks` | the project's own checks on the routed levels |
| `make signoff` | every level from the RTL, the sign-off command's whole run on each, the own checks and the worst paths (`SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own) |
| `make worst-paths` | the worst setup and hold paths of both levels from their last sign-off runs |
| `make extra-drc-top` | the top's DRC with the kit's extra rules and a raised patience, over five hours, with the machine to itself (run 15) |

Build results go to `build/`. The documents are in `doc/`: the
specification (the plan), the interface specification, the integration
notes and the design review. Runs are recorded in
[runs/README.rst](runs/README.rst).
