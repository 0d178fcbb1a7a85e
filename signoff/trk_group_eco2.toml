include = "signoff/trk_group.limits.toml"
design = "designs/trk_group.json"

[files]
synth = "build/synth/trk_group/trk_group.v"
def = "build/eco2/group/final/trk_group.def"
gds = "build/eco2/group/final/trk_group.gds"

# release 1.0's routed partition, to which release 1.2 adds only spare clusters
[frozen]
start = "build/group/final/trk_group.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare clusters and their tie cells are new cells with open outputs, placed in free sites, for a later metal-only change"

# goals of the spare stage, from the estimate in its run record
[[goal]]
figure = "cells_added"
max = 720

[[goal]]
figure = "cells_removed"
max = 850

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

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
