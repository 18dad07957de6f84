include = "signoff/icf_lane_su2.limits.toml"
design = "designs/icf_lane_su2.json"

[files]
synth = "build/icf_lane_su2/synth.v"
def = "build/icf_lane_su2/final.def"
gds = "build/icf_lane_su2/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets of the lane, derived from the top's in the specification
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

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
sdc = ["constraints/icf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icf_lane_shift.sdc"]

# Lane-level bench on the lane's own ports, built with two stage units
# because the bench takes the lane's size from the same define
[[extra_bench]]
top = "icf_lane_tb"
files = ["tests/lane/icf_lane_tb.sv"]
defines = { ICF_STAGE_UNITS = "2" }
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]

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
reason = "the rtl check leaves the scheduler's slot and recent-start registers without a partner, because its reading of the RTL numbers the bits of each array of words flat (slot_owner[14] for slot_owner[2][4]) where synthesis keeps every register name, and with them the narrow FIFO's count and write pointer and the start age; it then cannot match the next state of the rest of the narrow FIFO, in_ready, the issue registers, the clear flags and the wide settings that read them. make equiv-lane-routed STAGE_UNITS=2 proves the routed lane equal to the RTL"

# Committed hand-off views, held equal to the ones just built
[[rebuilt]]
committed = "tools/views/icf_lane_su2/*.lef"
built = "build/handoff-su2/icf_lane/*.lef"

[[rebuilt]]
committed = "tools/views/icf_lane_su2/*.lib"
built = "build/handoff-su2/icf_lane/*.lib"

[[rebuilt]]
committed = "tools/views/icf_lane_su2/*.sdc"
built = "build/handoff-su2/icf_lane/*.sdc"
