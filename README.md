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
The variant with two stage units (three wide channels a lane) is tested at
every landing but is not laid out or signed off.

![The block from its merged GDS, lanes with their macros and cells, run 13](runs/13_mawenzi_icf_block.png)

## Release 1.0

**Release 1.0 is commit f62293b.** Both levels are signed off with the
release bars. `make signoff SIGNOFF_FLAGS=--record`, run end to end from a
clean clone of that commit (run 16, 47 minutes), rebuilt both levels from
the RTL, gave SIGNOFF PASS on the lane (30 checks) and on the top (31
checks), passed every own check and wrote the worst paths of both levels.
`signoff run --release` then gave SIGNOFF PASS on the lane (31 checks) and
on the top (32 checks) in the same build (run 17). Later commits change
only documents and records. The hand-off document is the integration notes
(doc/), and `make handoff` builds every file that they list.

**RTL freeze.** The RTL is frozen at commit cef2431. A later change to
`rtl/` needs a reason from a report or a failing test, written in its commit
message. None was needed for this release.

## Targets and results

Every figure comes from the RTL of commit cef2431 and the layout that the
flow builds unchanged since commit 97cd4e3. Run 16 built and judged it on a
clean clone of commit f62293b, and its DEFs are byte for byte those of runs
13 and 14. Run 17 applied the release bars to the same build. The two-unit
variant's figures come from `make bench` at commit f62293b.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Loop, decision to next slicer input, every 5.12 Msym/s channel | at most 27 clocks | 26 | 16, f62293b (bench) |
| Lane rate, sustained narrow workload over a backlog window | at least 8,640 ksym/s | 8,640 | 16, f62293b (bench) |
| Capture bus latency | exactly 2 cycles | 2 | 16, f62293b (bench) |
| Lane rate and loop of the two-unit variant | at least 17,280 ksym/s, at most 27 clocks | 17,280, 26 | `make bench`, f62293b |
| Lane setup, slow corner, extracted | slack not negative | +0.150 ns | 16, f62293b |
| Lane hold, fast corner, extracted | slack not negative | +0.082 ns | 16, f62293b |
| Top setup, slow corner, extracted | slack not negative | +0.713 ns | 16, f62293b |
| Top hold, fast corner, extracted | slack not negative | +0.052 ns | 16, f62293b |
| Top port skew, slow corner | at most 0.5 ns | 0.190 ns | 16, f62293b |
| Block flat, setup and hold, every corner and mode | slack not negative | +0.129 ns, +0.085 ns | 16, f62293b (flat timing) |
| Block flat clock spread, slow and fast | at most 0.5 ns | 0.433 ns, 0.215 ns | 16, f62293b (flat timing) |
| Block flat clock insertion | at most 3.0 ns | 2.323 ns | 16, f62293b (flat timing) |
| Clock-pin slew at typical, lane and top | sign-off bar of 150 ps | 98 ps, 87 ps | 16, f62293b |
| Lane utilization, synthesized cells with scan flops and macros | 54% | 53.98% | 16, f62293b (own targets check) |
| Lane die | at most 1,615,000 um2 | 1005.12 x 1598.94 um, 1.607 mm2 | 16, f62293b (goal) |
| Block die | 2:1, at most 8,693,000 um2 | 4159.20 x 2079.60 um, 8.649 mm2 | 16, f62293b (goal, own targets check) |
| Channels between lanes | at most 40 um | 39.84 um | 16, f62293b (own targets check) |
| Lane cells | 38,000, 1.5 times at sign-off | 30,744 synthesized, 29,778 at sign-off | 16, f62293b |
| Top cells, without the lanes | 26,000, 1.5 times at sign-off | 22,759 synthesized, 21,397 at sign-off | 16, f62293b |
| Macros | released shapes only | 17 of RM_IHPSG13_2P_256x32_c2_bm_bist | 16, f62293b (own targets check) |
| SRAM read registers at the macros' pins | every one | 128 of 128 a lane, 32 of 32 at the top | 16, f62293b (own targets check) |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um | no line wider than 5 um | 16, f62293b (own TopMetal2 check) |
| Lane supply fed by the top | every lane strap | 7,040 fed crossings, 40 um apart | 16, f62293b (own supply feed check) |
| Lane static IR drop | 2% | 0.041% | 16, f62293b |
| Lane DRC, LVS | clean, no waiver | 0 markers in 862 rules with the extra rules, LVS clean | 16, f62293b |
| Top static IR drop | 1% | 0.039% | 16, f62293b |
| Top DRC, main rules, and LVS | clean, no waiver | 0 markers in 590 rules, LVS clean | 16, f62293b |
| Top DRC, extra rules | clean, no waiver | not ended: 0 markers in the three groups that ended, the rest stopped | 15, layout of run 13 |
| Block power, sustained workload | not bounded | 241.1 mW, each lane at 50.2 mW | 16, f62293b |
| Mutants caught, lane, all and control, release bars | at least 85% and 70% | 26 of 30 and 18 of 20 | 17, f62293b |
| Mutants caught, lane, with the lane-level bench | at least 85% and 70% | 26 of 30 and 20 of 20 | 16, f62293b |
| Mutants caught, top, all and control | at least 85% and 70% | 29 of 30 and 18 of 20 | 16 and 17, f62293b |
| Line and branch coverage, lane and top | sign-off bars | 100% and 100%, 99.5% and 98.2% | 16, f62293b |
| Hold buffers, lane and top | as few as sign-off allows | 129 and 708 | 16, f62293b |

## Worst paths

The record of run 16 lists the five worst setup paths of each
level at the slow corner and the five worst hold paths at the fast corner,
as sign-off timed them, split into cell delay, wire delay and clock skew
(`make worst-paths`).

The lane's setup (+0.150 ns) is limited by one register. All five worst
paths start at `u_su0.pin_data[1][43]`, a scan flop of the smallest drive
whose output net runs about 350 um to its loads, and pass through about 30
levels of the stage unit's arithmetic to `u_su0.early_re[*]`. Of about
6.35 ns of data path, 6.25 ns is cell delay (1.11 ns of it the flop's own
clock-to-output into 178 fF) and 0.10 ns is wire, and the launch clock
comes 0.29 ns after the capture clock, because the launching leaf of the
stage unit's gated clock sits 420 um from its driver. A larger flop or a
buffer on that net, the flop placed nearer its loads, and a tighter skew
bound on the gated clock are each worth a few hundred picoseconds, and
would be tried next.

The lane's hold (+0.082 ns) is limited by the scan inputs into the first
flop of each chain. They have no minimum input delay against the mean
clock arrival, the capturing clock comes 0.04 to 0.12 ns late, and the data
path is about 0.1 ns of cells. A hold buffer on those inputs, or a minimum
input delay from the top's side, would gain margin.

The top's setup (+0.713 ns) is limited by the configuration decoder. Three
of the five worst paths run from `u_decoder.command_global_q[2]` to
`u_decoder.owner_global_q[*]`, about 6.0 ns of which 5.9 ns is cell delay
in the search of the routing table for a global context's owner, with the
launch clock 0.13 ns late. The other two run in the statistics unit from
`u_stats.c_forward_e_q` to `u_stats.d_sum_q[*]` through the forwarding of
sums in flight (+0.900 ns). Splitting the owner search over two clocks would
gain most. That is an RTL change, so it waits for a later release.

The top's hold (+0.052 ns) is limited by the `eq*_data` inputs into the
router's input registers `u_router.word_data[*]`, for the same reason as in
the lane: no minimum input delay, a capture clock 0.09 to 0.14 ns late and
about 0.12 ns of cells between. A real minimum input delay from the
receiver's side, or a hold buffer on those inputs, would gain margin.

## What is closed and what is open

Closed:

* The limits, copied again with their goals on `die_area_um2`, which both
  levels meet (run 16).
* The release sign-off of both levels with the release bars (run 17), and
  `make signoff` end to end from a clean clone of the release commit
  (run 16), with every own check.
* The hand-off views: `make handoff` builds the GDS (the block's merged with
  the lanes and the SRAM macros), LEF, Liberty at each corner, netlist, SPEF
  of each corner and SDC of each mode of both levels, with a manifest of
  sizes and checksums. The LEF, Liberty and SDC are committed in
  `tools/views`, and each level's sign-off holds them equal to the built
  ones. The integration notes are the hand-off document.
* The scheduler mutant that kept a slot owned in the clock of its release
  is caught by the handover run, which now sends another context's symbol
  into the scheduler in that clock.
* The feed of each lane's supply from the top's TopMetal2 straps, held by
  the supply feed check and stated in the integration notes and the
  specification (Power).
* The worst paths of both levels, in the release record.
* Everything closed before: the specification, interface specification,
  design review with a test or run for every finding, the reference model,
  the frozen RTL with `STAGE_UNITS` working at 1 and 2, the testbench at
  both values with its lane-port check, the lane-level bench, the unit
  testbenches, constraints by mode, the flow of both levels to routed GDS,
  the project's own checks ([checks/README.rst](checks/README.rst)), and the
  landing checks.

Open:

* The kit's extra DRC rules at the top. Run 15 ran them on the layout of
  run 13 with a patience of 5. Extra groups 1 and 2 and the wells group
  ended with no marker, after 81, 65 and 21 minutes. Groups 0 and 5 were
  killed for memory while the release sign-off ran beside them, and the
  others were stopped to give that run its memory. Group 4 ran on alone and
  had not ended after 303 minutes. A whole run needs the machine to itself
  and over five hours. The row `extra_drc_top` stays on
  signoff/pending. The lane passes all of them (run 16).
* Memory test. The 17 macros' BIST ports are tied inactive in the SRAM
  wrapper and scan does not reach the arrays, so the block offers no memory
  test. The arrays and the logic between the macro pins and their scan
  registers can be tested only functionally through the block's ports, and
  no pattern set for that is released. A march test needs the BIST ports
  brought out, which changes the RTL and both layouts (integration notes,
  Memory test).
* Supply at the chip. The top's sign-off applies the supply along its
  TopMetal2 straps. Fed only at their east and west ends, the straps drop
  about 0.66% at the workload, inside the top's 1%, but about 3% at the
  lanes' vectorless slow-corner current, so the chip must feed them at
  least every 2.3 mm if it can draw that much (specification, Power).
* Mutants. With the release bars the lane catches 26 of 30, exactly its
  bar, and 18 of 20 in control logic (run 17). Its survivors are four
  mutants with no effect at one stage unit or at the ports (0, 11, 20, 24)
  and the lane's reset synchronizer bypassed or without its first reset
  (104, 105), which the lane-level bench and the lane-port check of
  `make bench` catch but a release does not count. The top catches 29 of
  30 and 18 of 20, and its survivors include the slicer's marker register
  without reset, which only those two benches see. The answers are in
  [tb/README.rst](tb/README.rst).
* The flow's hold margin at the SRAM write clock pins is 0.15 ns above the
  clock's own, in layout only, because those nets read slower at the fast
  corner on global routes than once routed (run 13).
* The north and south strips take 458 um together against the plan's first
  300 um, because the router, decoder and statistics logic did not fit in
  less on the narrower die (specification, Outline).
* Own checks. The gate-level runs have no delays and do not run the capture
  mode. Flat timing uses the flow's extraction, whose resistance on short
  nets is below sign-off's. The TopMetal2 check measures parallel run one
  edge pair at a time, as the kit's deck does.
* The two-unit variant is tested in every landing but its lane (about 50,000
  cells) is over the lane's ceiling and is not laid out or signed off.
* When a map command that needs no drain waits in the map queue behind
  others, the specification leaves its admission time free, and the bench
  does not time it.

## Using the repository

The tools are listed in [tools/README.rst](tools/README.rst). The project
also needs the installed sign-off command `signoff`, which judges the
design at both levels from `signoff/icf_lane.toml` and
`signoff/mawenzi_icf.toml`. Only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks, the test command of this repository |
| `make ci` | the same, without installing packages |
| `make bench` | every run of the top-level testbench, at one and at two stage units |
| `make units` | the unit testbenches and the lane-level bench |
| `make layout` | both levels through placement, lane first |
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
