include = "signoff/trk_group.limits.toml"
design = "eco/trk_group_lp.json"

[files]
synth = "build/lp/synth/trk_group/trk_group.v"
def = "build/lp/group/final/trk_group.def"
gds = "build/lp/group/final/trk_group.gds"

# a new implementation of the partition, a drop-in for release 1.2's: same ports, pins, pin order
# and outline
[frozen]
start = "build/eco2/group/final/trk_group.def"
keep = ["ports", "pins", "pin_order", "outline"]

# goals from the estimate in the run record, which misses the aim of 34.5 mW in the partition (runs,
# G9 and T10)
[[goal]]
figure = "power_mw"
max = 36.3

[[goal]]
figure = "cell_area_um2"
max = 526500

[[goal]]
figure = "placed_cells"
max = 20950

[[goal]]
figure = "setup_slack_ns"
min = 0.15

# ports
# The spine's station registers own 5.0 ns of each boundary cycle, which leaves the group 2.29 ns
# from pin to pin register after uncertainty (plan, Budgets). In scan shift a tester owns 16 ns.

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["smp_*", "cw_*", "dr_valid", "dr_addr*", "scan_in*"]
modes = ["func"]
input_ns = [0.3, 5.0]

[[timing.port]]
name = ["ev_*", "dr_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["smp_*", "cw_*", "dr_valid", "dr_addr*", "scan_in*"]
modes = ["scan_shift"]
input_ns = [1.0, 16.0]

[[timing.port]]
name = ["ev_*", "dr_data*", "scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 16.0]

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

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the partition's reset is asserted asynchronously and released through its own two-flop station"

# partition bench

[[extra_bench]]
top = "trk_group_tb"
files = ["tb/trk_group_tb.sv"]
plusargs = ["+test=events", "+test=stops"]

