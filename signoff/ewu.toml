# Unit sign-off configuration
include = "signoff/ewu.limits.toml"
design = "design.json"

[files]
synth = "build/ewu/synth.v"
odb = "build/ewu/final.odb"
gds = "build/ewu/final.gds"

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

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ewu_tile"
lef = "build/ewu_tile/ewu_tile.lef"
gds = "build/ewu_tile/final.gds"
lib = { slow = "build/ewu_tile/ewu_tile_ss.lib", typical = "build/ewu_tile/ewu_tile_tt.lib", fast = "build/ewu_tile/ewu_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and stitched after it by the flow"
