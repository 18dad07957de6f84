include = "signoff/icf_lane.limits.toml"
design = "designs/icf_lane.json"

[files]
synth = "build/icf_lane/synth.v"
def = "build/icf_lane/final.def"
gds = "build/icf_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/icf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icf_lane_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"
