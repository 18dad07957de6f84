include = "signoff/mawenzi_icf.limits.toml"
design = "design.json"

[files]
synth = "build/mawenzi_icf/synth.v"
def = "build/mawenzi_icf/final.def"
gds = "build/mawenzi_icf/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "icf_lane"
lef = "build/icf_lane/views/icf_lane.lef"
gds = "build/icf_lane/final.gds"
lib = { slow = "build/icf_lane/views/icf_lane_slow.lib", typical = "build/icf_lane/views/icf_lane_typ.lib", fast = "build/icf_lane/views/icf_lane_fast.lib" }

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
