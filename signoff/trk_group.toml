include = "signoff/trk_group.limits.toml"
design = "designs/trk_group.json"

[files]
synth = "build/synth/trk_group/trk_group.v"
def = "build/group/final/trk_group.def"
gds = "build/group/final/trk_group.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/trk_group.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/trk_group.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis"
