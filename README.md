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

![Routed block after the clock skew ECO, run 09](runs/10_mawenzi_icf_routed.png)

**Status: the block is signed off.** Both levels gave SIGNOFF PASS in whole
sign-off runs: the lane in run 06 and the top in run 11, on the final layout
of the top with its clock skew ECO (run 09). The top's DRC ran the kit's main
rules, as a release of over 10,000 cells does. Its extra rules met the
command's three-hour time-out in two groups at the top (run 10) and stay on
the pending list; the lane passed them all in its own run. The project's own
checks all pass on the final layouts.

**RTL freeze.** The RTL is frozen at commit f497e2e. A later change to
`rtl/` needs a reason from a report, a review or a failing test, written in
its commit message.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Loop, decision to next slicer input, every 5.12 Msym/s channel | at most 27 clocks | 26 | bench, runs 06 and 11 |
| Lane rate, sustained narrow workload | at least 17,280 ksym/s | 17,280 | bench, runs 06 and 11 |
| Capture bus latency | exactly 2 cycles | 2 | bench, runs 06 and 11 |
| Lane setup, slow corner, extracted | slack not negative | +0.355 ns | 06 |
| Lane hold, fast corner, extracted | slack not negative | +0.039 ns | 06 |
| Top setup, slow corner, extracted | slack not negative | +0.474 ns | 11 |
| Top hold, extracted | slack not negative | +0.161 ns | 11 |
| Block flat, setup and hold, every corner and mode | slack not negative | +0.271 ns, +0.033 ns | 09, flat timing |
| Block flat clock spread, slow and fast | at most 0.5 ns | 0.401 ns, 0.156 ns | 09, flat timing |
| Block flat clock insertion | at most 3.0 ns | 2.346 ns | 09, flat timing |
| Clock-pin slew at typical, lane and top | sign-off bar of 150 ps | 93 ps, 80 ps | 06, 11 |
| Lane utilization, synthesized cells with scan flops and macros | 54% | 53.96% | own targets check |
| Outline | 2:1, long side east-west | 4593.12 x 2296.56 um | own targets check |
| Channels between lanes | at most 40 um | 39.84 um | own targets check |
| Lane cells | 38,000, 1.5 times at sign-off | 50,430 synthesized | 06 |
| Top cells, without the lanes | 26,000, 1.5 times at sign-off | 22,090 synthesized | 11 |
| Macros | released shapes only | 17 of RM_IHPSG13_2P_256x32_c2_bm_bist | own targets check |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um | no line wider than 5 um | own TopMetal2 check |
| Lane static IR drop | 2% | 0.053% | 06 |
| Lane DRC and LVS | clean, no waiver | clean | 06 |
| Top static IR drop | 1% | 0.072% | 11 |
| Top LVS | clean | clean | 11 |
| Top DRC, main rules | clean, no waiver | clean | 11 |
| Block power, sustained workload | not bounded | 339.6 mW, each lane at 73.4 mW | 11 |

Every figure comes from the RTL of commit f497e2e. The lane's layout is that
of run 03 (layout files of commit 05f7e3a). The top's layout is run 03's with
the ECO of commit 2cf6fd4, which the flow of commit db7fc02 rebuilds exactly.
Run 11 judged it with the testbench of commit bdc3b36 and the configuration
of commit 643a4d5. The own checks' figures were read on those layouts with
the checks of commit 6afe66b.

## What is closed and what is open

Closed: the specification, interface specification, integration notes and
design review (doc/); the reference model; the RTL of both levels, frozen;
the top-level testbench with the three figures, which passes at both levels
with the mutant and coverage bars met (top 100% and 90%, lane 96.7% and
90%); unit testbenches; constraints by
mode; the flow of both levels to routed GDS with scan chains, and the top's
clock skew ECO as a scripted stage on its routed database; the hand-off files
of both levels (`make -f flow.mk handoff`); the project's own checks (flat
timing, scan shift, four-state reset, TopMetal2 spacing and the layout
targets, described in [checks/README.rst](checks/README.rst)); `make
signoff`; the equivalence of the placed lane with the RTL; the early
sign-off checks; coverage and mutants in CI.

Open:

* The kit's extra DRC rules at the top. Two of their six groups run flat on
  one core and met the command's three-hour time-out (run 10); the other
  four found no marker in run 07. The lane passed them all in run 06.
* `make signoff` has not been run end to end. Its build part, from a clean
  clone, gave layouts equal to the signed-off ones (run 10's record), and
  each of its checks has been run.
* The top's flow keeps setup and hold margins of 0.5 ns and 0.35 ns. Their
  cause is now known: the flow times both corners on nominal wires, while
  sign-off extracts the slow corner at maximum RC and the fast corner at
  minimum RC (run 08). The flow does not model the corners yet.
* The timing views of both levels are written from nominal wires at every
  corner. Flat timing, at the corners' wire models, covers the lane's views
  inside the top.
* The skew ECO aims at the lane's mean tree delay at the slow corner, a set
  value of 1.275 ns from the routed lane, which must follow the lane if it
  is routed again.
* In each lane, 62 of the 128 SRAM read registers are fed through a buffer
  in the routed netlist, and 27 of the 32 read registers of the top's
  statistics macro sit up to 65 um from its pins behind a buffer that
  timing-driven placement kept. The specification wants them at the pins.
  Holding the top's read nets unbuffered cost 0.4 ns of setup elsewhere
  (run 08) and was dropped.
* The north strip is 193 um high against the plan's first 140 um, because
  the router and decoder did not fit (specification, Outline).
* Five mutants survive the bench (listed with their reasons in
  [tb/README.rst](tb/README.rst)). Four change nothing at the block's ports.
  The fifth, the slicer's marker register without reset, would break the
  lane port's rule of one word for each marker after a reset in the clock
  after a marker, which no top port shows and no lane-level check catches
  yet.

## Using the repository

The tools are listed in [tools/README.rst](tools/README.rst). The project
also needs the installed sign-off command `signoff`, which judges the
design at both levels from `signoff/icf_lane.toml` and
`signoff/mawenzi_icf.toml`. Only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks, the test command of this repository |
| `make ci` | the same, without installing packages |
| `make bench` | every run of the top-level testbench |
| `make units` | the unit testbenches |
| `make layout` | both levels through placement, lane first |
| `make -f flow.mk routed` | both levels to routed GDS with the top's ECO, and the files that sign-off reads |
| `make -f flow.mk handoff` | the hand-off files of both levels in `build/handoff` |
| `make own-checks` | the project's own checks on the routed levels |
| `make signoff` | every level from the RTL, the sign-off command's whole run on each, then the own checks |

Build results go to `build/`. The documents are in `doc/`: the
specification (the plan), the interface specification, the integration
notes and the design review. Runs are recorded in
[runs/README.rst](runs/README.rst).
