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

![Placed block, run 02](runs/02_mawenzi_icf_placed.png)

**Status: not signed off.** Both levels are placed at full size. Clock
trees, routing, GDS and a whole sign-off run are still to come.

## Targets and results

Figures come from the runs in [runs/](runs/README.rst), on the RTL of commit
ca3a9a0.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Loop, decision to next slicer input, every 5.12 Msym/s channel | at most 27 clocks | 26 | bench, `bench_loop_clocks` |
| Lane rate, sustained narrow workload | at least 17,280 ksym/s | 17,280 | bench, `bench_lane_rate_ksps` |
| Capture bus latency | exactly 2 cycles | 2 | bench, `bench_capture_latency_cycles` |
| Lane setup at the slow corner, placed | slack not negative | worst +0.498 ns (estimated wires, ideal clocks) | 02 |
| Top setup at the slow corner, placed | slack not negative | worst +0.340 ns (estimated wires, ideal clocks) | 02 |
| Hold at the fast corner, placed | not negative | lane +0.021 ns, top +0.085 ns | 02 |
| Lane utilization | 54% | 54.0% at floorplan, 56.0% placed | 02 |
| Outline | 2:1, long side east-west | 4593.12 x 2296.56 um | 02 |
| Channels between lanes | at most 40 um | 39.84 um | 02 |
| Lane cells | 38,000 ceiling, 1.5 times at sign-off | 50,435 | 01 |
| Top cells | 26,000 ceiling | 22,084 | 01 |
| Macros | released shapes only | 17 of RM_IHPSG13_2P_256x32_c2_bm_bist | 01 |
| Clocks | 138.24 MHz, 102.4 MHz, 25 MHz shift | constrained in both modes | early checks |
| Static IR drop | 2% lane, 1% top | not yet analysed | |
| DRC and LVS | clean, no waiver | not yet run | |

## What is closed and what is open

Closed: the specification and interface specification (doc/), the
reference model, the RTL of both levels, the top-level testbench with the
three figures, unit testbenches, constraints by mode, the flow through
placement of both levels with scan chains, and the early sign-off checks.

Open, each with a row in `signoff/pending` or listed here:

* Mutants: the testbench misses some mutants at both levels.
* Clock trees, routing, GDS, the lane's routed abstract and timing views,
  and every check that needs them.
* The flat timing, scan shift, four-state and TopMetal2 spacing scripts.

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

Build results go to `build/`. The documents are in `doc/`: the
specification (the plan), the interface specification and the design
review.
