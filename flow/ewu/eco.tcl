# Unit timing repair, at SS and FF together

# Electrical limits with the clock nets held, since repair_design would
# otherwise buffer the clock root as a long wire
proc repair_electrical {margin} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin $margin -cap_margin $margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# Reset capture register
# Its only loads are the reset copies all over the die, so global placement
# pulls it to the middle. It goes back beside the rst_n pin, east of the
# particle buffers, so that it stays with the west port registers on the
# clock tree, and the legalization below finds it a site.
if {$stage eq "place"} {
    set block [ord::get_db_block]
    set capture [$block findInst reset_capture_n_reg]
    if {$capture eq "NULL"} {
        error "reset capture register reset_capture_n_reg not found"
    }
    set column_east 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
        }
    }
    set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
    set x [expr {$column_east + round(4.0 * [$block getDbUnitsPerMicron])}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $capture setLocation $x $y
    puts [format "reset capture register moved to %.1f, %.1f um" [microns $x] [microns $y]]

}

# Electrical limits
# On placement estimates before the tree, and again on the global routes with
# a wider margin, since routed nets came out up to 8% slower.
if {$stage eq "place"} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$stage eq "grt"} {
    repair_electrical 20
}

# Setup
# LVT and SLVT are open to the resizer here. Flip-flops and clock gates stay
# RVT through the dont_use list.
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold, once the tree is built
# On the global routes the margin is 20 ps, since hold lost up to 24 ps from
# there to the extracted routes. The hold buffers can drive long wires, so
# they are legalized and their nets routed, and the electrical limits are
# repaired once more on those routes; the global routing stage then
# legalizes the new buffers. Repaired on placement estimates straight after
# hold repair instead, the legalization that followed crashed in the global
# router's net update (run 09).
# Ahead of it, the clock stage clocks the launching registers of tight
# clock-gate enables a stage earlier (skew_gate_enables in the clock script).
if {$stage eq "cts"} {
    if {[skew_gate_enables 20]} {
        estimate_parasitics -placement
        repair_timing -setup -setup_margin 10 -repair_tns 100
    }
    repair_timing -hold -hold_margin 5
}
# The repair of long wires can put a buffer over a tile, up to 45 um from
# the nearest row, beyond the legalizer's default reach of 27 um (DPL-0036 on
# one such buffer in run 10), so these legalizations may move a cell 100 um.
if {$stage eq "grt"} {
    repair_timing -hold -hold_margin 20
    global_route -start_incremental
    detailed_placement -max_displacement {100 100}
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_electrical 20
    global_route -start_incremental
    detailed_placement -max_displacement {100 100}
    global_route -end_incremental
}
