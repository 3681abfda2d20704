# Tile timing repair, at SS and FF together

# Scan enable tree
# The resizer built scan_en from the placement estimates into leaf nets of up
# to 126 SE pins, and nets that large came out up to 1.9 times slower once
# extracted. The tree is rebuilt below the port buffer instead: the sinks are
# split by location into clusters of at most 24 pins, each driven by a BUFx4
# at its centre, those buffers into groups of 8 under a BUFx8, and those in
# turn under a BUFx12 for each part of the core.
proc split_by_location {members size} {
    if {[llength $members] <= $size} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

if {$stage eq "place"} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]
    set root_net [[[[lindex [$port_net getITerms] 0] getInst] findITerm Y] getNet]

    set sinks {}
    set old_buffers {}
    set nets [list $root_net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend old_buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lassign [$inst getLocation] x y
                lappend sinks [list $iterm $x $y]
            }
        }
    }
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach inst $old_buffers {
        odb::dbInst_destroy $inst
    }
    foreach net [lrange $nets 1 end] {
        odb::dbNet_destroy $net
    }

    set members $sinks
    set counts {}
    foreach {size cell level} {24 BUFx4_ASAP7_75t_R leaf 8 BUFx8_ASAP7_75t_R branch 8 BUFx12_ASAP7_75t_R trunk} {
        set master [[ord::get_db] findMaster $cell]
        set drivers {}
        foreach group [split_by_location $members $size] {
            set name scan_en_${level}_[llength $drivers]
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $net
            foreach member $group {
                [lindex $member 0] connect $net
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend drivers [list [$buffer findITerm A] $x $y]
        }
        lappend counts "[llength $drivers] $level"
        set members $drivers
    }
    foreach member $members {
        [lindex $member 0] connect $root_net
    }
    puts "scan enable tree: [llength $sinks] pins, [join $counts {, }] buffers, [llength $old_buffers] removed"
    estimate_parasitics -placement
}

# Electrical limits
# On placement estimates before the tree, and again on the global routes with
# a wider margin, since routed nets came out slower once extracted (up to 8%
# for most, 31% for the 96 loads of rst_n's last buffer). The clock nets are
# held for the second pass, since repair_design would buffer the clock root as
# a long wire.
proc repair_limits {margin} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin $margin -cap_margin 20
    foreach net $held {
        $net setDoNotTouch 0
    }
}
if {$stage eq "place"} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$stage eq "grt"} {
    repair_limits 30
}

# Setup
# LVT and SLVT are open to the resizer here. Flip-flops and clock gates stay
# RVT through the dont_use list. Once the tree is built the margin is 20 ps:
# with 10 ps the head's tile left the routed database at +6.9 ps at SS
# (bc_data[27] to its input register, behind five hold buffers), under the
# flow's goal of +10 ps.
repair_timing -setup -setup_margin [expr {$stage eq "place" ? 10 : 20}] -repair_tns 100

# Setup repair removes buffers, those that repair_design has just put on long
# nets among them, so the limits are repaired once more on the global routes.
if {$stage eq "grt"} {
    repair_limits 30
}

# Hold, once the tree is built
# The margin of 15 ps covers the change from estimated to extracted wires:
# with 10 ps the head's tile came out of routing at +4.2 ps at FF (a scan
# shift path into u_coefficients), under the flow's goal of +5 ps. The setup
# margin of 10 ps keeps hold buffers off paths that would fall under the
# setup goal.
if {$stage in {cts grt}} {
    repair_timing -hold -hold_margin 15 -setup_margin 10
}
