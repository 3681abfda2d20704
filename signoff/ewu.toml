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
lib = { slow = "build/ewu_tile/ewu_tile_ss.lib", fast = "build/ewu_tile/ewu_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and stitched after it by the flow"
