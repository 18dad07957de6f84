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

![Routed block, run 03](runs/03_mawenzi_icf_routed.png)

**Status: the block is not signed off.** The lane is signed off: its
whole sign-off run gave SIGNOFF PASS (run 06). Both levels are routed to GDS
at full size (run 03). The top has not had a whole run: its DRC, LVS and
record are still to be judged, and its levels check needs that run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Loop, decision to next slicer input, every 5.12 Msym/s channel | at most 27 clocks | 26 | bench, runs 04 and 06 |
| Lane rate, sustained narrow workload | at least 17,280 ksym/s | 17,280 | bench, runs 04 and 06 |
| Capture bus latency | exactly 2 cycles | 2 | bench, runs 04 and 06 |
| Lane setup, slow corner, extracted | slack not negative | +0.355 ns | 06 |
| Lane hold, fast corner, extracted | slack not negative | +0.039 ns | 06 |
| Top setup, slow corner, extracted | slack not negative | +0.474 ns | 03 |
| Top hold, extracted | slack not negative | +0.101 ns | 03 |
| Lane clock-pin slew at typical | at most 150 ps | 93 ps | 03 |
| Lane utilization | 54% | 54.0% at floorplan, 56.1% routed | 02, 03 |
| Outline | 2:1, long side east-west | 4593.12 x 2296.56 um | 02 |
| Channels between lanes | at most 40 um | 39.84 um | 02 |
| Lane cells | 38,000, 1.5 times at sign-off | 50,430 synthesized | 06 |
| Top cells, without the lanes | 26,000, 1.5 times at sign-off | 22,090 synthesized | 03 |
| Macros | released shapes only | 17 of RM_IHPSG13_2P_256x32_c2_bm_bist | memory check |
| Lane static IR drop | 2% | 0.053% | 06 |
| Lane DRC and LVS | clean, no waiver | clean | 06 |
| Top DRC, LVS and IR drop | clean, 1% | not yet run | |

Figures of runs 03 to 06 come from the RTL of commit f497e2e and the layout
files of commit 05f7e3a; run 06 judged them with the testbench and
configuration of commit c729a99.

## What is closed and what is open

Closed: the specification, interface specification, integration notes and
design review (doc/); the reference model; the RTL of both levels; the
top-level testbench with the three figures, which passes at both levels
with the mutant and coverage bars met; unit testbenches; constraints by
mode; the flow of both levels to routed GDS with scan chains; the
equivalence of the placed lane with the RTL; the early sign-off checks.

Open:

* A whole sign-off run of the top, and the levels check that follows the
  lane's.
* The project's own scripts for flat timing across the hierarchy, the scan
  shift simulation through every chain, the four-state reset simulation and
  the TopMetal2 spacing on the final top.
* The hand-off views as a make target, and `make signoff`.
* The top's setup and hold margins of 0.5 ns and 0.35 ns, which cover a
  difference between the flow's and the command's reading of the long nets
  between the strips, whose cause is not yet known.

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
| `make -f flow.mk routed` | both levels to routed GDS and the files that sign-off reads |

Build results go to `build/`. The documents are in `doc/`: the
specification (the plan), the interface specification and the design
review.
