include = "signoff/vtx_lane.limits.toml"
design = "designs/vtx_lane.json"

# one part of the kit's extra rules ran over its 180 minutes twice on the
# routed lane, with the rest of the run beside it, so every time-out is doubled
patience = 2

[files]
synth = "build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/1_2_yosys.v"
odb = "build/vtx_lane/results/ihp-sg13g2/vtx_lane/eco/6_final.odb"
gds = "build/vtx_lane/results/ihp-sg13g2/vtx_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_lane_shift.sdc"]

# lane port budgets, derived in the specification from the top's register-to-register paths
[[timing.port]]
name = ["in_*", "out_*", "stat_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the lane's own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode drives the lane's reset from the pin so that scan controls it"
