# Tile sign-off configuration
include = "signoff/ewu_tile.limits.toml"
design = "designs/ewu_tile.json"

# The flow's own targets, inside the specification's limits (Timing margins
# in the specification): clock-pin edges at TT and every other edge
limits.clock_slew_ps = 54
timing.max_slew_ns = 0.29

[files]
synth = "build/ewu_tile/synth.v"
odb = "build/ewu_tile/final.odb"
gds = "build/ewu_tile/final.gds"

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

# Hand-off views of the recovered tile (views/). A Vt swap leaves the
# abstract and the flat SDC as they are, and signoff/ewu_tile_vt.toml
# compares the recovered tile's Liberty views.
[[rebuilt]]
committed = "views/ewu_tile/ewu_tile.lef"
built = "build/ewu_tile/ewu_tile.lef"

[[rebuilt]]
committed = "views/ewu_tile/*.sdc"
built = "build/ewu_tile/*.sdc"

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
