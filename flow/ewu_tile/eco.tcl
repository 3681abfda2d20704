# Tile timing repair, at SS and FF together

# Electrical limits
# Only before the tree, since afterwards repair_design would buffer the clock
# root as a long wire.
if {$stage eq "place"} {
    repair_design -slew_margin 10 -cap_margin 10
}

# Setup
# LVT and SLVT are open to the resizer here. Flip-flops and clock gates stay
# RVT through the dont_use list.
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold, once the tree is built
if {$stage eq "cts"} {
    repair_timing -hold -hold_margin 5
}
