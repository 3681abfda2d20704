# Unit after its first metal-only change (version 2), built on the recovered
# unit's final database with spare cells and wires alone
include = ["signoff/ewu.limits.toml", "signoff/ewu_power.toml"]
design = "build/ewu_eco/design.json"

# The flow's own targets, inside the specification's limits (Timing margins
# in the specification): clock-pin edges at TT and every other edge
limits.clock_slew_ps = 54
timing.max_slew_ns = 0.29

# The patched RTL's own synthesis, which the change must equal
[files]
synth = "build/ewu_eco/synth.v"
odb = "build/ewu_eco/final.odb"
gds = "build/ewu_eco/final.gds"

# The change rewires spare cells and reroutes their nets. Every cell of the
# recovered unit, filler and ties included, keeps its master and place, the
# clock tree keeps its cells and sinks, since the spare flops were clocked in
# the base, and pins and outline stay.
[frozen]
start = "build/ewu_vt/final.odb"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only change on the recovered unit: spare gates and flops take the version 2 logic, and only the nets they join are rerouted"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# Hand-off views of the changed unit, which make handoff copies to views/
[[rebuilt]]
committed = "views/ewu_eco/ewu.lef"
built = "build/ewu_eco/ewu.lef"

[[rebuilt]]
committed = "views/ewu_eco/*.lib"
built = "build/ewu_eco/*.lib"

[[rebuilt]]
committed = "views/ewu_eco/*.sdc"
built = "build/ewu_eco/*.sdc"

[[macro]]
name = "fakeram_256x128"
model = ["build/ewu_eco/source/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/ewu_eco/source/rtl/models/fakeregfile_128x64.sv"]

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
reason = "no register is wider than 22 bits, and the ID value 0x45570204 has these bits at zero"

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
