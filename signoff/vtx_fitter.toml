include = "signoff/vtx_fitter.limits.toml"
design = "design.json"
patience = 4

# the lane views of the routed lane; CI, which takes the lane through global
# placement only, names the views of that database
[vars]
lane_views = "build/views/6_final"
# the top's database: its ECO's, or the routed one before it (base)
top_variant = "eco"

[files]
synth = "build/vtx_fitter/results/ihp-sg13g2/vtx_fitter/base/1_2_yosys.v"
odb = "build/vtx_fitter/results/ihp-sg13g2/vtx_fitter/$top_variant/6_final.odb"
gds = "build/vtx_fitter/results/ihp-sg13g2/vtx_fitter/$top_variant/6_final.gds"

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

# feed points at both ends of the TopMetal2 straps, written by make power-sources
[power]
sources.VDD = [
    ["TopMetal2", 2.000, 51.340],
    ["TopMetal2", 2.000, 126.940],
    ["TopMetal2", 2.000, 202.540],
    ["TopMetal2", 2.000, 278.140],
    ["TopMetal2", 2.000, 353.740],
    ["TopMetal2", 2.000, 429.340],
    ["TopMetal2", 2.000, 504.940],
    ["TopMetal2", 2.000, 580.540],
    ["TopMetal2", 2.000, 656.140],
    ["TopMetal2", 2.000, 731.740],
    ["TopMetal2", 2.000, 807.340],
    ["TopMetal2", 2.000, 882.940],
    ["TopMetal2", 2.000, 958.540],
    ["TopMetal2", 2.000, 1034.140],
    ["TopMetal2", 2.000, 1109.740],
    ["TopMetal2", 2.000, 1185.340],
    ["TopMetal2", 2.000, 1260.940],
    ["TopMetal2", 2.000, 1336.540],
    ["TopMetal2", 2.000, 1412.140],
    ["TopMetal2", 2.000, 1487.740],
    ["TopMetal2", 2.000, 1563.340],
    ["TopMetal2", 2.000, 1638.940],
    ["TopMetal2", 2.000, 1714.540],
    ["TopMetal2", 2.000, 1790.140],
    ["TopMetal2", 2.000, 1865.740],
    ["TopMetal2", 2.000, 1941.340],
    ["TopMetal2", 2.000, 2016.940],
    ["TopMetal2", 2.000, 2092.540],
    ["TopMetal2", 2.000, 2168.140],
    ["TopMetal2", 2.000, 2243.740],
    ["TopMetal2", 2.000, 2319.340],
    ["TopMetal2", 2.000, 2394.940],
    ["TopMetal2", 2.000, 2470.540],
    ["TopMetal2", 2.000, 2546.140],
    ["TopMetal2", 2.000, 2621.740],
    ["TopMetal2", 2.000, 2697.340],
    ["TopMetal2", 2.000, 2772.940],
    ["TopMetal2", 2.000, 2848.540],
    ["TopMetal2", 2.000, 2924.140],
    ["TopMetal2", 2.000, 2999.740],
    ["TopMetal2", 2.000, 3075.340],
    ["TopMetal2", 2.000, 3150.940],
    ["TopMetal2", 2.000, 3226.540],
    ["TopMetal2", 2.000, 3302.140],
    ["TopMetal2", 2.000, 3377.740],
    ["TopMetal2", 4241.200, 51.340],
    ["TopMetal2", 4241.200, 126.940],
    ["TopMetal2", 4241.200, 202.540],
    ["TopMetal2", 4241.200, 278.140],
    ["TopMetal2", 4241.200, 353.740],
    ["TopMetal2", 4241.200, 429.340],
    ["TopMetal2", 4241.200, 504.940],
    ["TopMetal2", 4241.200, 580.540],
    ["TopMetal2", 4241.200, 656.140],
    ["TopMetal2", 4241.200, 731.740],
    ["TopMetal2", 4241.200, 807.340],
    ["TopMetal2", 4241.200, 882.940],
    ["TopMetal2", 4241.200, 958.540],
    ["TopMetal2", 4241.200, 1034.140],
    ["TopMetal2", 4241.200, 1109.740],
    ["TopMetal2", 4241.200, 1185.340],
    ["TopMetal2", 4241.200, 1260.940],
    ["TopMetal2", 4241.200, 1336.540],
    ["TopMetal2", 4241.200, 1412.140],
    ["TopMetal2", 4241.200, 1487.740],
    ["TopMetal2", 4241.200, 1563.340],
    ["TopMetal2", 4241.200, 1638.940],
    ["TopMetal2", 4241.200, 1714.540],
    ["TopMetal2", 4241.200, 1790.140],
    ["TopMetal2", 4241.200, 1865.740],
    ["TopMetal2", 4241.200, 1941.340],
    ["TopMetal2", 4241.200, 2016.940],
    ["TopMetal2", 4241.200, 2092.540],
    ["TopMetal2", 4241.200, 2168.140],
    ["TopMetal2", 4241.200, 2243.740],
    ["TopMetal2", 4241.200, 2319.340],
    ["TopMetal2", 4241.200, 2394.940],
    ["TopMetal2", 4241.200, 2470.540],
    ["TopMetal2", 4241.200, 2546.140],
    ["TopMetal2", 4241.200, 2621.740],
    ["TopMetal2", 4241.200, 2697.340],
    ["TopMetal2", 4241.200, 2772.940],
    ["TopMetal2", 4241.200, 2848.540],
    ["TopMetal2", 4241.200, 2924.140],
    ["TopMetal2", 4241.200, 2999.740],
    ["TopMetal2", 4241.200, 3075.340],
    ["TopMetal2", 4241.200, 3150.940],
    ["TopMetal2", 4241.200, 3226.540],
    ["TopMetal2", 4241.200, 3302.140],
    ["TopMetal2", 4241.200, 3377.740]
]
sources.VSS = [
    ["TopMetal2", 2.000, 31.340],
    ["TopMetal2", 2.000, 106.940],
    ["TopMetal2", 2.000, 182.540],
    ["TopMetal2", 2.000, 258.140],
    ["TopMetal2", 2.000, 333.740],
    ["TopMetal2", 2.000, 409.340],
    ["TopMetal2", 2.000, 484.940],
    ["TopMetal2", 2.000, 560.540],
    ["TopMetal2", 2.000, 636.140],
    ["TopMetal2", 2.000, 711.740],
    ["TopMetal2", 2.000, 787.340],
    ["TopMetal2", 2.000, 862.940],
    ["TopMetal2", 2.000, 938.540],
    ["TopMetal2", 2.000, 1014.140],
    ["TopMetal2", 2.000, 1089.740],
    ["TopMetal2", 2.000, 1165.340],
    ["TopMetal2", 2.000, 1240.940],
    ["TopMetal2", 2.000, 1316.540],
    ["TopMetal2", 2.000, 1392.140],
    ["TopMetal2", 2.000, 1467.740],
    ["TopMetal2", 2.000, 1543.340],
    ["TopMetal2", 2.000, 1618.940],
    ["TopMetal2", 2.000, 1694.540],
    ["TopMetal2", 2.000, 1770.140],
    ["TopMetal2", 2.000, 1845.740],
    ["TopMetal2", 2.000, 1921.340],
    ["TopMetal2", 2.000, 1996.940],
    ["TopMetal2", 2.000, 2072.540],
    ["TopMetal2", 2.000, 2148.140],
    ["TopMetal2", 2.000, 2223.740],
    ["TopMetal2", 2.000, 2299.340],
    ["TopMetal2", 2.000, 2374.940],
    ["TopMetal2", 2.000, 2450.540],
    ["TopMetal2", 2.000, 2526.140],
    ["TopMetal2", 2.000, 2601.740],
    ["TopMetal2", 2.000, 2677.340],
    ["TopMetal2", 2.000, 2752.940],
    ["TopMetal2", 2.000, 2828.540],
    ["TopMetal2", 2.000, 2904.140],
    ["TopMetal2", 2.000, 2979.740],
    ["TopMetal2", 2.000, 3055.340],
    ["TopMetal2", 2.000, 3130.940],
    ["TopMetal2", 2.000, 3206.540],
    ["TopMetal2", 2.000, 3282.140],
    ["TopMetal2", 2.000, 3357.740],
    ["TopMetal2", 4241.200, 31.340],
    ["TopMetal2", 4241.200, 106.940],
    ["TopMetal2", 4241.200, 182.540],
    ["TopMetal2", 4241.200, 258.140],
    ["TopMetal2", 4241.200, 333.740],
    ["TopMetal2", 4241.200, 409.340],
    ["TopMetal2", 4241.200, 484.940],
    ["TopMetal2", 4241.200, 560.540],
    ["TopMetal2", 4241.200, 636.140],
    ["TopMetal2", 4241.200, 711.740],
    ["TopMetal2", 4241.200, 787.340],
    ["TopMetal2", 4241.200, 862.940],
    ["TopMetal2", 4241.200, 938.540],
    ["TopMetal2", 4241.200, 1014.140],
    ["TopMetal2", 4241.200, 1089.740],
    ["TopMetal2", 4241.200, 1165.340],
    ["TopMetal2", 4241.200, 1240.940],
    ["TopMetal2", 4241.200, 1316.540],
    ["TopMetal2", 4241.200, 1392.140],
    ["TopMetal2", 4241.200, 1467.740],
    ["TopMetal2", 4241.200, 1543.340],
    ["TopMetal2", 4241.200, 1618.940],
    ["TopMetal2", 4241.200, 1694.540],
    ["TopMetal2", 4241.200, 1770.140],
    ["TopMetal2", 4241.200, 1845.740],
    ["TopMetal2", 4241.200, 1921.340],
    ["TopMetal2", 4241.200, 1996.940],
    ["TopMetal2", 4241.200, 2072.540],
    ["TopMetal2", 4241.200, 2148.140],
    ["TopMetal2", 4241.200, 2223.740],
    ["TopMetal2", 4241.200, 2299.340],
    ["TopMetal2", 4241.200, 2374.940],
    ["TopMetal2", 4241.200, 2450.540],
    ["TopMetal2", 4241.200, 2526.140],
    ["TopMetal2", 4241.200, 2601.740],
    ["TopMetal2", 4241.200, 2677.340],
    ["TopMetal2", 4241.200, 2752.940],
    ["TopMetal2", 4241.200, 2828.540],
    ["TopMetal2", 4241.200, 2904.140],
    ["TopMetal2", 4241.200, 2979.740],
    ["TopMetal2", 4241.200, 3055.340],
    ["TopMetal2", 4241.200, 3130.940],
    ["TopMetal2", 4241.200, 3206.540],
    ["TopMetal2", 4241.200, 3282.140],
    ["TopMetal2", 4241.200, 3357.740]
]
# end of the feed points
