include = "signoff/mawenzi_icf_su2_mbist.limits.toml"
design = "designs/mawenzi_icf_su2_mbist.json"

[files]
synth = "build/mawenzi_icf_su2_mbist/synth.v"
def = "build/mawenzi_icf_su2_mbist/final.def"
gds = "build/mawenzi_icf_su2_mbist/final.gds"

# The ECO'd top leaves the kit's extra rules out, as the released top does,
# and runs them on its own with the machine to itself. The ECO'd lane runs
# them in its own sign-off.
[decks]
extra_rules = false

# The bench reads each macro's accesses from this model's counts, because
# its build for the block's ports alone binds no monitor
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "eco/memory_test/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"

[[macro]]
name = "icf_lane"
lef = "build/icf_lane_su2_mbist/views/icf_lane.lef"
gds = "build/icf_lane_su2_mbist/final.gds"
lib = { slow = "build/icf_lane_su2_mbist/views/icf_lane_slow.lib", typical = "build/icf_lane_su2_mbist/views/icf_lane_typ.lib", fast = "build/icf_lane_su2_mbist/views/icf_lane_fast.lib" }

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Memory test ports, with the eq and dec budgets
[[timing.port]]
name = "mbist_start"
input_ns = [0.0, 3.25]

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 2.9]

# Capture chain on the capture bus's edges and budget
[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 4.9]

# Core chains on the equalizer and decision edges and budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.9]

# Shift mode keeps the functional budgets, and the chains get 10 ns
[[timing.port]]
name = "eq*"
modes = ["shift"]
input_ns = [0.0, 3.25]

[[timing.port]]
name = "dec*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "cap_in*"
modes = ["shift"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = "cap_out*"
modes = ["shift"]
output_ns = [0.0, 4.9]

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
sdc = ["build/eco-memory-test/src/constraints/mawenzi_icf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco-memory-test/src/constraints/mawenzi_icf_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Raw reset into the lanes, each of which synchronizes it behind its pin
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "each lane releases rst_n through its own two-flop synchronizer, which the lane's own run checks as a reset crossing"

# Reset releases through the top's synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cap_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through a two-flop synchronizer on its own clock"

# Committed hand-off views, held equal to the ones just built
[[rebuilt]]
committed = "tools/views/mawenzi_icf_su2_mbist/*.lef"
built = "build/handoff-su2-mbist/mawenzi_icf/*.lef"

[[rebuilt]]
committed = "tools/views/mawenzi_icf_su2_mbist/*.lib"
built = "build/handoff-su2-mbist/mawenzi_icf/*.lib"

[[rebuilt]]
committed = "tools/views/mawenzi_icf_su2_mbist/*.sdc"
built = "build/handoff-su2-mbist/mawenzi_icf/*.sdc"

# The ECO on release 1.1's routed top keeps its outline, every pin and every
# cell that the patch leaves, in place
[frozen]
start = "build/mawenzi_icf_su2/final.def"
keep = ["outline", "pins", "placement"]
except = ["u_stats.u_gate._05_", "u_stats.u_gate._06_", "u_stats.u_gate._07_", "u_stats.u_gate._08_", "u_stats._3087_",
          "mbist_start", "mbist_done", "mbist_fail*"]
reason = "the statistics unit's datapath gate enable also takes the test's active, so the gates of that enable are built again from the patched netlist and the old ones drive nothing; the memory test's ports (mbist_start, mbist_done and the five bits of mbist_fail) are new pins, which the ECO adds on free tracks of the north and south edges, and every pin of the start keeps its shape"

# ECO's own targets. The cells added, with the repair buffers, clock leaves
# and diodes, and the nets rerouted are recorded; the run record sets the
# change list's cells against the plan's 300 cells at the top. No start cell
# may move.
[[goal]]
figure = "eco_cells_added"
value = "cells_added"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
