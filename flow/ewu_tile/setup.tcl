# Pair-force and wave-term tile

set design ewu_tile
set rtl_files [lsort [glob rtl/*.sv]]
set hardened_blocks {}

# Synthesis
set clock_period 943
set synth_flatten 1

# Floorplan and placement
set target_utilization 0.62
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set pin_layer M5
set place_density 0.70

# Scan chains: index and clock
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk}}
