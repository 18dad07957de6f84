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

**Status: both levels are signed off with one stage unit a lane.** `make signoff`,
run end to end from a clean clone of commit 463d8fd (run 14), rebuilt both
levels from the RTL, gave SIGNOFF PASS on the lane (29 checks) and on the top
(30 checks), and passed every own check. The top's DRC ran the kit's main
rules, as a release of over 10,000 cells does; its extra rules stay on the
pending list, and the lane passes them in its own run.

**RTL freeze.** The RTL is frozen at commit cef2431. A later change to
`rtl/` needs a reason from a report, a review or a failing test, written in
its commit message.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Loop, decision to next slicer input, every 5.12 Msym/s channel | at most 27 clocks | 26 | bench, run 14 |
| Lane rate, sustained narrow workload over a backlog window | at least 8,640 ksym/s | 8,640 | bench, run 14 |
| Capture bus latency | exactly 2 cycles | 2 | bench, run 14 |
| Lane rate and loop of the two-unit variant | at least 17,280 ksym/s, at most 27 clocks | 17,280, 26 | `make bench` |
| Lane setup, slow corner, extracted | slack not negative | +0.150 ns | 14 |
| Lane hold, extracted | slack not negative | +0.082 ns | 14 |
| Top setup, slow corner, extracted | slack not negative | +0.713 ns | 14 |
| Top hold, extracted | slack not negative | +0.052 ns | 14 |
| Top port skew, slow corner | at most 0.5 ns | 0.190 ns | 14 |
| Block flat, setup and hold, every corner and mode | slack not negative | +0.129 ns, +0.085 ns | 13, flat timing |
| Block flat clock spread, slow and fast | at most 0.5 ns | 0.433 ns, 0.215 ns | 13, flat timing |
| Block flat clock insertion | at most 3.0 ns | 2.323 ns | 13, flat timing |
| Clock-pin slew at typical, lane and top | sign-off bar of 150 ps | 98 ps, 87 ps | 14 |
| Lane utilization, synthesized cells with scan flops and macros | 54% | 53.98% | 13, own targets check |
| Lane die | from 54% | 1005.12 x 1598.94 um, 1.607 mm2 | 13 |
| Block die | 2:1, long side east-west | 4159.20 x 2079.60 um, 8.649 mm2 | 13, own targets check |
| Channels between lanes | at most 40 um | 39.84 um | 13, own targets check |
| Lane cells | 38,000, 1.5 times at sign-off | 30,748 synthesized | 12, 14 |
| Top cells, without the lanes | 26,000, 1.5 times at sign-off | 22,764 synthesized | 12, 14 |
| Macros | released shapes only | 17 of RM_IHPSG13_2P_256x32_c2_bm_bist | own targets check |
| SRAM read registers at the macros' pins | every one | 128 of 128 a lane, 32 of 32 at the top | 13 |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um | no line wider than 5 um | own TopMetal2 check |
| Lane static IR drop | 2% | 0.041% | 14 |
| Lane DRC with the extra rules, LVS | clean, no waiver | 0 markers in 862 rules, LVS clean | 14 |
| Top static IR drop | 1% | 0.039% | 14 |
| Top DRC, main rules, and LVS | clean, no waiver | 0 markers in 590 rules, LVS clean | 14 |
| Block power, sustained workload | not bounded | 241.1 mW, each lane at 50.2 mW | 14 |
| Hold buffers, lane and top | as few as sign-off allows | 129 and 708 (386 and 6,956 before) | 13 |

Every figure comes from the RTL of commit cef2431 and the layout that the
flow of commit 97cd4e3 builds, which later commits left unchanged. Run 14
judged it on a clean clone of commit 463d8fd. The two-unit variant's
figures come from `make bench` at that commit. The block's flat timing and
the layout targets are run 13's figures, which run 14's own checks read
again on the rebuilt layouts.

## What is closed and what is open

Closed: the specification, interface specification, integration notes and
design review (doc/), with the one-stage-unit review's cases D1 to D5 each
covered by a run; the reference model; the RTL of both levels, frozen, with
`STAGE_UNITS` working at 1 and 2; the top-level testbench with the three
figures at both values and a lane-port check; the lane-level bench, which
the lane's sign-off runs as an extra bench; unit testbenches at both values;
constraints by mode; the flow of both levels to routed GDS with scan chains,
each corner's wire model in timing and repair, the SRAM read registers fixed
at the pins, and the top's clock skew ECO, which reads the lane's tree
delay from the lane's own view; the hand-off files of both levels (`make -f
flow.mk handoff`); the project's own checks (flat timing, scan shift,
four-state reset, TopMetal2 spacing and the layout targets, described in
[checks/README.rst](checks/README.rst)); `make signoff`, run end to end from
a clean clone (run 14, 44 minutes from an empty build folder); the equivalence of the placed lane with
the RTL; the early sign-off checks; coverage, mutants and both bench values
in the landing checks.

Open:

* The kit's extra DRC rules at the top. Two of their six groups run flat on
  one core and met the command's three-hour time-out on the larger two-unit
  top (run 10); the other four found no marker there. The one-unit top
  (8.65 mm2 against 10.55) has not been run with them, which needs a run of
  about four hours with a larger `patience`. The lane passes them all in run
  14.
* Mutants: the lane's sign-off catches 26 of 30, exactly its bar, and 19 of
  20 in control logic; the top's 29 of 30 and 18 of 20. The survivors and
  their answers are in [tb/README.rst](tb/README.rst). One lane survivor (a
  slot counted as owned in the clock of its release) is neither reached by
  a test nor proved equivalent.
* The slicer's marker register without its reset breaks the lane port's
  rule of one word for each marker. The lane-level bench (tests/lane, an
  extra bench of the lane's sign-off) and the lane-port check of `make
  bench` catch it, but the block's sign-off bench may not look inside the
  block, so the top's run still lists it as a survivor.
* The flow's hold margin at the SRAM write clock pins is 0.15 ns above the
  clock's own, in layout only, because those nets read slower at the fast
  corner on global routes than once routed (run 13). Sign-off hold is
  +0.082 ns in the lane and +0.052 ns at the top.
* The north and south strips take 458 um together against the plan's first
  300 um, because the router, decoder and statistics logic did not fit in
  less on the narrower die (specification, Outline).
* Own checks: the gate-level runs have no delays and do not run capture
  mode; flat timing uses the flow's extraction, whose resistance on short
  nets is below sign-off's; the TopMetal2 check measures parallel run one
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
| `make -f flow.mk handoff` | the hand-off files of both levels in `build/handoff` |
| `make own-checks` | the project's own checks on the routed levels |
| `make signoff` | every level from the RTL, the sign-off command's whole run on each, then the own checks (`SIGNOFF_FLAGS=--record` records the figures) |

Build results go to `build/`. The documents are in `doc/`: the
specification (the plan), the interface specification, the integration
notes and the design review. Runs are recorded in
[runs/README.rst](runs/README.rst).
