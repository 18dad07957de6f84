include = "signoff/icf_lane_su2_mbist.limits.toml"
design = "designs/icf_lane_su2_mbist.json"

[files]
synth = "build/icf_lane_su2_mbist/synth.v"
def = "build/icf_lane_su2_mbist/final.def"
gds = "build/icf_lane_su2_mbist/final.gds"

# The bench reads each macro's accesses from this model's counts, because
# its build for the block's ports alone binds no monitor
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "eco/memory_test/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"

# Port budgets of the lane, derived from the top's in the specification
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mbist_start"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "in_ready"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "in_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[mode]]
name = "func"
sdc = ["build/eco-memory-test/src/constraints/icf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco-memory-test/src/constraints/icf_lane_shift.sdc"]

# Lane-level bench on the lane's own ports, built with two stage units
# because the bench takes the lane's size from the same define
[[extra_bench]]
top = "icf_lane_tb"
files = ["build/eco-memory-test/src/tests/lane/icf_lane_tb.sv"]
defines = { ICF_STAGE_UNITS = "2" }
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4", "+seed=5 +mbist"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Reset release through the lane's own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and releases through a two-flop synchronizer"

# Register pairing in the scheduler
[[retimed]]
registers = ["u_sched.slot_*", "u_sched.recent_*", "u_sched.narrow_*", "u_sched.start_age", "u_sched.in_ready", "u_sched.issue_*", "u_sched.clear_*", "u_sched.context_wide"]
reason = "the rtl check leaves the scheduler's slot and recent-start registers without a partner, because its reading of the patched RTL numbers the bits of each array of words flat (slot_owner[14] for slot_owner[2][4]) where synthesis and the ECO keep every register name; it then cannot match the next state of the narrow FIFO, the start age, in_ready, the issue registers, the clear flags and the wide settings that read them. make equiv-lane-mbist proves the patched synthesis equal to the patched RTL and the routed ECO lane equal to the ECO's synthesized netlist"

# Committed hand-off views, held equal to the ones just built
[[rebuilt]]
committed = "tools/views/icf_lane_su2_mbist/*.lef"
built = "build/handoff-su2-mbist/icf_lane/*.lef"

[[rebuilt]]
committed = "tools/views/icf_lane_su2_mbist/*.lib"
built = "build/handoff-su2-mbist/icf_lane/*.lib"

[[rebuilt]]
committed = "tools/views/icf_lane_su2_mbist/*.sdc"
built = "build/handoff-su2-mbist/icf_lane/*.sdc"

# The ECO on release 1.1's routed lane keeps its outline, every pin and
# every cell that the patch leaves, in place
[frozen]
start = "build/icf_lane_su2/final.def"
keep = ["outline", "pins", "placement"]
except = ["u_su0.u_gate._03_", "u_su0.u_gate._04_", "g_second.u_su1.u_gate._03_", "g_second.u_su1.u_gate._04_",
          "mbist_start", "mbist_done", "mbist_fail"]
reason = "the pipeline clock gates' enables also take the test's active, so their OR trees are built again from the patched netlist and the old ones drive nothing; the memory test's three ports are new pins, which the ECO adds on free tracks of the north and south edges, and every pin of the start keeps its shape"

# ECO's own targets. The cells added, with the repair buffers, clock leaves
# and diodes, and the nets rerouted are recorded; the run record sets the
# change list's cells against the plan's 600 to 900 cells a lane. No start cell
# may move.
[[goal]]
figure = "eco_cells_added"
value = "cells_added"

[[goal]]
figure = "cells_moved"
max = 0

# Added area within 1% of the lane core (2,068,538 um2), over the start's
# 791,316 um2 of cells (run 36)
[[goal]]
figure = "eco_added_area_um2"
value = "cell_area_um2 - 791316"
max = 20685

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
