include = "signoff/vtx_fitter.limits.toml"
design = "design.json"
patience = 4

# the lane views of the routed lane; CI, which takes the lane through global
# placement only, names the views of that database
[vars]
lane_views = "build/views/6_final"

[files]
synth = "build/vtx_fitter/results/ihp-sg13g2/vtx_fitter/base/1_2_yosys.v"
odb = "build/vtx_fitter/results/ihp-sg13g2/vtx_fitter/eco/6_final.odb"
gds = "build/vtx_fitter/results/ihp-sg13g2/vtx_fitter/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_fitter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_fitter_shift.sdc"]

# The top's own layout, 15 mm2 of die, is checked with the kit's main DRC
# rules as a release run of this size is; the extra rules alone would take
# over two hours. The lanes' GDS is judged with the extra rules in the lane's
# own run.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "vtx_lane"
lef = "$lane_views/vtx_lane.lef"
gds = "build/vtx_lane/results/ihp-sg13g2/vtx_lane/eco/6_final.gds"
lib = { slow = "$lane_views/vtx_lane_slow.lib", typical = "$lane_views/vtx_lane_typ.lib", fast = "$lane_views/vtx_lane_fast.lib" }

# every writable register field lies in bits 15:0 of the register map; the
# 32-bit registers are read-only counters
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
    "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
    "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
    "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 31:16 of a register write are not stored, as the register map specifies"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle_q", "u_reg_port.reply_toggle_q"]
reason = "toggle handshake of the register port, each toggle through a two-stage synchronizer in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr_q", "u_reg_port.hold_wdata_q", "u_reg_port.hold_write_q"]
reason = "held request, loaded a clk_sc cycle before the request toggle and taken in clk_core only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold_q"]
reason = "held read data, loaded in clk_core before the reply toggle and taken in clk_sc only when the synchronized reply toggle arrives"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ro_n", "rst_sc_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ro_n", "rst_sc_n"]
modes = ["shift"]
reason = "test_mode drives every reset from its pin so that scan controls it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"
