# Tile after the Vt recovery
include = "signoff/ewu_tile.limits.toml"
design = "designs/ewu_tile.json"

# The flow's own targets, inside the specification's limits (Timing margins
# in the specification): clock-pin edges at TT and every other edge
limits.clock_slew_ps = 54
timing.max_slew_ns = 0.29

# Folder of the closed tile, which the recovery starts from
[vars]
closed = "build/ewu_tile"

[files]
synth = "$closed/synth.v"
odb = "build/ewu_tile_vt/final.odb"
gds = "build/ewu_tile_vt/final.gds"

# A Vt swap keeps the footprint and pins of each cell, so nothing moves and
# no wire changes. Only the masters differ, which logic allows as sizes.
[frozen]
start = "$closed/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
reason = "Vt recovery on the routed tile: LVT and SLVT cells off the clock tree and the port paths move to a higher Vt of the same footprint"

# Leakage at TT, 25 C below the closed tile's (0.0438 mW in run 14). The Vt
# classes have no sign-off figure, so checks/vt_mix.tcl holds the mix.
[[goal]]
figure = "leakage_power_mw"
max = 0.0437

[[mode]]
name = "func"
sdc = ["constraints/ewu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ewu_tile_shift.sdc"]

# Tile pins: every input goes straight into a register and every output
# leaves one, so the top's spine takes most of the cycle (see the tile's SDC)
[[timing.port]]
name = ["bc_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["term_*", "force_*"]
modes = ["func"]
output_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["bc_*", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["term_*", "force_*"]
modes = ["shift"]
output_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The unit drives the pin from a BUFx12 beside it, which a BUFx6f bounds
# (see the tile's SDC)
[[timing.port]]
name = ["clk"]
driver = "BUFx6f_ASAP7_75t_R"
load_ff = 5.0

# Hand-off views of the recovered tile, which make handoff copies to views/
[[rebuilt]]
committed = "views/ewu_tile/ewu_tile.lef"
built = "build/ewu_tile_vt/ewu_tile.lef"

[[rebuilt]]
committed = "views/ewu_tile/*.lib"
built = "build/ewu_tile_vt/*.lib"

[[rebuilt]]
committed = "views/ewu_tile/*.sdc"
built = "build/ewu_tile_vt/*.sdc"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and stitched after it by the flow"

# Setup at SS and hold at every corner keep the flow's margins
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
