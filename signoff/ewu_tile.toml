# Tile sign-off configuration
include = "signoff/ewu_tile.limits.toml"
design = "designs/ewu_tile.json"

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
