# Tile in scan shift

set clk_period 10000
source constraints/ewu_tile_clocks.sdc

# Shift mode: every scan flip-flop takes SI and every clock gate is held open,
# so the chains shift on each clock edge.
set_case_analysis 1 [get_ports scan_en]

source constraints/ewu_tile_ports.sdc
