# Tile timing repair, at SS and FF together

# Electrical limits
# On placement estimates before the tree, and again on the global routes with
# a wider margin, since routed nets came out up to 8% slower. The
# clock nets are held for the second pass, since repair_design would buffer
# the clock root as a long wire.
if {$stage eq "place"} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$stage eq "grt"} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin 20 -cap_margin 20
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# Setup
# LVT and SLVT are open to the resizer here. Flip-flops and clock gates stay
# RVT through the dont_use list.
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold, once the tree is built
# The margin of 10 ps covers the 4 to 6 ps by which hold inside the tile
# reads worse in flat timing of the unit than alone, and the change from
# estimated to extracted wires.
if {$stage in {cts grt}} {
    repair_timing -hold -hold_margin 10
}
