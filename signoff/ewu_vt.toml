# Unit after the Vt recovery, with the recovered tile
include = ["signoff/ewu.limits.toml", "signoff/ewu_power.toml"]
design = "design.json"

# The flow's own targets, inside the specification's limits (Timing margins
# in the specification): clock-pin edges at TT and every other edge
limits.clock_slew_ps = 54
timing.max_slew_ns = 0.29

# Folder of the closed unit, which the recovery starts from
[vars]
closed = "build/ewu"

[files]
synth = "$closed/synth.v"
odb = "build/ewu_vt/final.odb"
gds = "build/ewu_vt/final.gds"

# A Vt swap keeps the footprint and pins of each cell, so nothing moves and
# no wire changes. Only the masters differ, which logic allows as sizes.
[frozen]
start = "$closed/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "Vt recovery on the routed unit: its own LVT and SLVT cells off the clock tree move to a higher Vt of the same footprint, and the tiles are the recovered tile"

# Leakage at TT, 25 C below the closed unit's (1.3204 mW in run 17, with the
# tiles and memories). The Vt classes have no sign-off figure, so
# checks/vt_mix.tcl holds the mix.
[[goal]]
figure = "leakage_power_mw"
max = 1.320

[[mode]]
name = "func"
sdc = ["constraints/ewu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ewu_shift.sdc"]

# Core reset, scan and clock ports, which the specification's limits leave
# to the implementation (budgets derived in the unit's SDC)
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.236]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in[9]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1886]
output_ns = [0.0, 0.1886]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Data ports keep their functional budgets while shifting
[[timing.port]]
name = ["particle_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["force_*", "sf_*"]
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Hand-off views of the recovered unit, which make handoff copies to views/
[[rebuilt]]
committed = "views/ewu/ewu.lef"
built = "build/ewu_vt/ewu.lef"

[[rebuilt]]
committed = "views/ewu/*.lib"
built = "build/ewu_vt/*.lib"

[[rebuilt]]
committed = "views/ewu/*.sdc"
built = "build/ewu_vt/*.sdc"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ewu_tile"
lef = "build/ewu_tile_vt/ewu_tile.lef"
gds = "build/ewu_tile_vt/final.gds"
lib = { slow = "build/ewu_tile_vt/ewu_tile_ss.lib", typical = "build/ewu_tile_vt/ewu_tile_tt.lib", fast = "build/ewu_tile_vt/ewu_tile_ff.lib" }
report = "build/signoff/ewu_tile_vt/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and stitched after it by the flow"

# Unused bus bits
[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "htrans[0]", "hprot", "hburst"]
reason = "the register map decodes haddr[11:0] inside the select, no register is wider than 22 bits, BUSY and IDLE both get a zero-wait OKAY, and protection and burst hints change nothing (interface specification, AHB-Lite slave)"

[[allow]]
what = "constant_output"
names = ["hrdata[23]", "hrdata[25]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register is wider than 22 bits, and the ID value 0x45570104 has these bits at zero"

# Crossings between clk and hclk (interface specification, register access)
[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge_reg", "u_control.ahb_reset_ack_reg", "u_control.ahb_reset_flag_reg", "u_control.core_reset_ack_reg", "u_control.core_reset_flag_reg", "u_control.core_reset_pending_reg", "u_control.request_reg", "u_control.request_toggle_reg"]
reason = "request and acknowledge of the four-phase handshake, and each domain's reset pending notice, flag and acknowledge, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_address[*]_reg", "u_control.request_write_reg", "u_control.request_malformed_reg", "u_control.request_wdata[*]_reg"]
reason = "held request: loaded on hclk only when a request is sent, with the acknowledge low and the clk side idle, and taken on clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_rdata[*]_reg", "u_control.response_error_reg"]
reason = "held response: loaded on clk one cycle before the acknowledge rises, and taken on hclk when the synchronized acknowledge completes the transfer"

[[crossing]]
scheme = "qualified"
from = ["u_control.core_reset_toggle_reg"]
reason = "request toggle seen before a clk reset: held while the clk side's reset pending notice is up, and taken on hclk on the cycle that the synchronized notice is first seen"

# Setup at SS and hold at every corner keep the flow's margins
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
