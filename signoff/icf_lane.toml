include = "signoff/icf_lane.limits.toml"
design = "designs/icf_lane.json"

[files]
synth = "build/icf_lane/synth.v"
def = "build/icf_lane/final.def"
gds = "build/icf_lane/final.gds"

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

# Lane-level bench on the lane's own ports: one word for each symbol and
# marker, also across resets, which the block's bench cannot see
[[extra_bench]]
top = "icf_lane_tb"
files = ["tests/lane/icf_lane_tb.sv"]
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
reason = "the rtl check pairs none of the scheduler's slot and recent-start registers with the netlist's flops, though synthesis keeps every register name, because its reading of the RTL numbers the bits of each array of words flat (slot_owner[4] for slot_owner[0][4], slot_owned for slot_owned[0]); it then cannot match the next state of the narrow FIFO, the start age, in_ready, the issue registers, the clear flags and the wide settings that read them. make equiv-lane-routed proves the routed lane equal to the RTL"

# Committed hand-off views, held equal to the ones just built
[[rebuilt]]
committed = "tools/views/icf_lane/*.lef"
built = "build/handoff/icf_lane/*.lef"

[[rebuilt]]
committed = "tools/views/icf_lane/*.lib"
built = "build/handoff/icf_lane/*.lib"

[[rebuilt]]
committed = "tools/views/icf_lane/*.sdc"
built = "build/handoff/icf_lane/*.sdc"
