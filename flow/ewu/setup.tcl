# Unit: eight tiles, particle buffers, feeder, spine, sum banks and AHB slave

set design ewu
set rtl_files [lsort [glob rtl/*.sv]]
set hardened_blocks {ewu_tile}

# Synthesis
set clock_period 943
set synth_flatten 1

# Floorplan and placement
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.60

# Scan chains: index and clock
# Chains 0 to 7 run through the four chains of one tile each, as the RTL
# connects them, so only the unit's own flip-flops are stitched here.
set scan_chains {{8 clk} {9 hclk}}
