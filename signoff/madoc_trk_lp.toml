include = "signoff/madoc_trk.limits.toml"
design = "eco/madoc_trk_lp.json"

[files]
synth = "build/lp/synth/madoc_trk/madoc_trk.v"
def = "build/lp/top/final/madoc_trk.def"
gds = "build/lp/top/final/madoc_trk.gds"

# a new implementation of the top, a drop-in for release 1.3's: same ports, pins, pin order and
# outline
[frozen]
start = "build/eco3/top/final/madoc_trk.def"
keep = ["ports", "pins", "pin_order", "outline"]

# goals from the estimate in the run record (runs, G9 and T10)
[[goal]]
figure = "power_mw"
max = 168.5

[[goal]]
figure = "cell_area_um2"
max = 660000

[[goal]]
figure = "placed_cells"
max = 32800

[[goal]]
figure = "setup_slack_ns"
min = 0.15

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
lef = "build/lp/group/abstract/trk_group.lef"
gds = "build/lp/group/final/trk_group.gds"
lib = { slow = "build/lp/group/abstract/trk_group_slow.lib", typical = "build/lp/group/abstract/trk_group_typ.lib", fast = "build/lp/group/abstract/trk_group_fast.lib" }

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

[decks]
extra_rules = false

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.drop_gray"]
reason = "the sample FIFO's Gray-coded write and read pointers and its Gray-coded overflow count, each through a two-flop synchroniser into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.memory"]
to = ["u_spine.sample_take_data"]
reason = "FIFO words, read only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_axi_reset_sync.stage1", "u_axi_reset_sync.stage2", "u_sample_fifo.u_read_reset_sync.stage1", "u_sample_fifo.u_read_reset_sync.stage2", "u_sample_fifo.u_write_reset_sync.stage1", "u_sample_fifo.u_write_reset_sync.stage2"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released through a two-flop station in each clock domain"

[[crossing]]
scheme = "reset"
from = ["samp_rst_n"]
to = ["u_sample_fifo.u_read_reset_sync.stage1", "u_sample_fifo.u_read_reset_sync.stage2", "u_sample_fifo.u_write_reset_sync.stage1", "u_sample_fifo.u_write_reset_sync.stage2"]
modes = ["func"]
reason = "the sample side's reset is joined with the chip reset and released through the FIFO's two stations, one for each clock"

# ports that the interface leaves unused

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every write and read answers OKAY, as the AXI4-Lite port of the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "protection and strobes are ignored and every write writes the whole register, and address bits 1:0 are ignored, as the interface specifies"
