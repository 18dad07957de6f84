include = "signoff/mawenzi_icf.limits.toml"
design = "design.json"

[files]
synth = "build/mawenzi_icf/synth.v"
def = "build/mawenzi_icf/final.def"
gds = "build/mawenzi_icf/final.gds"

# The extra rules run two of their groups flat on one core each, which take
# two and a half and three hours on this top with the machine nearly to
# itself, and pass with every other group. A release of over 10,000 cells
# leaves the extra rules out too, and the lane passes them in its own run.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "icf_lane"
lef = "build/icf_lane/views/icf_lane.lef"
gds = "build/icf_lane/final.gds"
lib = { slow = "build/icf_lane/views/icf_lane_slow.lib", typical = "build/icf_lane/views/icf_lane_typ.lib", fast = "build/icf_lane/views/icf_lane_fast.lib" }

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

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
sdc = ["constraints/mawenzi_icf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mawenzi_icf_shift.sdc"]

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
committed = "tools/views/mawenzi_icf/*.lef"
built = "build/handoff/mawenzi_icf/*.lef"

[[rebuilt]]
committed = "tools/views/mawenzi_icf/*.lib"
built = "build/handoff/mawenzi_icf/*.lib"

[[rebuilt]]
committed = "tools/views/mawenzi_icf/*.sdc"
built = "build/handoff/mawenzi_icf/*.sdc"
