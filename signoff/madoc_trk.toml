include = "signoff/madoc_trk.limits.toml"
design = "design.json"

[files]
synth = "build/synth/madoc_trk/madoc_trk.v"
def = "build/top/final/madoc_trk.def"
gds = "build/top/final/madoc_trk.gds"

# ports
# Chain 16 runs on the samp_clk flops, so its pins keep the sample bus budget. The other scan pins
# keep the acquisition link's 3.0 ns in func, where they are idle. In scan shift a tester owns 16 ns.

[[timing.port]]
name = ["scan_in[16]"]
modes = ["func"]
input_ns = [2.0, 11.0]

[[timing.port]]
name = ["scan_out[16]"]
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["samp_i*", "samp_q*", "s_axi_*", "acq_*", "scan_in*"]
modes = ["scan_shift"]
input_ns = [1.0, 16.0]

[[timing.port]]
name = ["s_axi_*", "acq_ready", "scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 16.0]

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
