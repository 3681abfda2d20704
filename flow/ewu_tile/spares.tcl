# Tile spare cells

source flow/lib/spare_group.tcl

# Places: name, group count, where the groups stand (grid, spine, or among
# the registers that the patterns match) and the flops' clock port
set spare_places {
    {grid 20 grid clk}
}
