include = "signoff/madoc_trk.limits.toml"
design = "design.json"

[files]
synth = "build/synth/madoc_trk/madoc_trk.v"
def = "build/top/final/madoc_trk.def"
gds = "build/top/final/madoc_trk.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "trk_group"
lef = "build/group/abstract/trk_group.lef"
gds = "build/group/final/trk_group.gds"
lib = { slow = "build/group/abstract/trk_group_slow.lib", typical = "build/group/abstract/trk_group_typ.lib", fast = "build/group/abstract/trk_group_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/madoc_trk.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/madoc_trk.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis"
