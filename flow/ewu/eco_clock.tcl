# Clock fixes of the unit's routed ECO, on extracted parasitics at SS

source flow/lib/clock_edit.tcl
source flow/ewu/ports.tcl

# Worst setup slack at SS into a register's data and scan pins
proc input_slack {inst} {
    set worst 1e9
    foreach name {D SI SE} {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq ""} continue
        foreach path [find_timing_paths -path_delay max -corner ss -to $pin] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Clock-gate enables
# A clock gate is clocked one gated tree ahead of its registers, about
# 120 ps at SS, and the gate's own setup is about 70 ps, so an enable that
# a register at the bottom of the register tree launches has 200 ps less
# than a path between registers. In run 17 the register file's two gates
# missed by 35.5 ps on paths from u_feeder.vector_last, which drives
# comparators at both ends of the unit. Registers that launch a path to a
# gate's enable within the margin get their own copy of their leaf buffer,
# fed from the net above the leaf's parent, so that they are clocked a stage
# (about 60 to 80 ps) earlier, as long as the paths into them keep that
# much and the margin. Port registers are left alone, since they hold the
# port skew. Hold on the paths that they launch is repaired afterwards.
proc skew_gate_enables {margin} {
    set block [ord::get_db_block]
    set ports {}
    foreach inst [port_registers] {
        dict set ports [$inst getName] 1
    }
    set launchers {}
    foreach path [find_timing_paths -path_delay max -corner ss -slack_max $margin \
                      -group_path_count 2000 -endpoint_path_count 200 -unique_paths_to_endpoint] {
        set end_pin [get_property $path endpoint]
        if {[get_property $end_pin lib_pin_name] ne "ENA"} continue
        set gate [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set start_pin [get_property $path startpoint]
        set cells [get_cells -quiet -of_objects $start_pin]
        if {$cells eq ""} continue
        set register [sta::sta_to_db_inst $cells]
        if {![string match SDF* [[$register getMaster] getName]]} continue
        set name [$register getName]
        set slack [get_property $path slack]
        if {![dict exists $launchers $name] || $slack < [lindex [dict get $launchers $name] 1]} {
            dict set launchers $name [list $register $slack [$gate getName]]
        }
    }
    # By leaf buffer
    set groups {}
    dict for {name entry} $launchers {
        lassign $entry register slack gate
        if {[dict exists $ports $name]} {
            puts [format "eco gate enable: %s (%.1f ps to %s) is a port register, left alone" $name $slack $gate]
            continue
        }
        set leaf [net_driver [[$register findITerm CLK] getNet]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts [format "eco gate enable: %s (%.1f ps to %s) has no leaf buffer, left alone" $name $slack $gate]
            continue
        }
        dict lappend groups [$leaf getName] [list $register $slack $gate]
    }
    set moved 0
    dict for {leaf_name entries} $groups {
        set leaf [$block findInst $leaf_name]
        set input [$leaf findITerm A]
        set parent [net_driver [$input getNet]]
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
            puts "eco gate enable: leaf $leaf_name has no buffer above it, left alone"
            continue
        }
        set above [[$parent findITerm A] getNet]
        set shift [expr {[arrival $input] - [arrival [$parent findITerm A]]}]
        set chosen {}
        foreach entry $entries {
            lassign $entry register slack gate
            set room [input_slack $register]
            if {$room < $shift + $margin} {
                puts [format "eco gate enable: %s (%.1f ps to %s) has %.1f ps at its inputs, under %.1f, left alone" \
                    [$register getName] $slack $gate $room [expr {$shift + $margin}]]
                continue
            }
            lappend chosen $register
            puts [format "eco gate enable: %s, %.1f ps to %s, %.1f ps at its inputs" \
                [$register getName] $slack $gate $room]
        }
        if {![llength $chosen]} continue
        leaf_copy $leaf enable $above [lmap register $chosen {$register findITerm CLK}]
        incr moved [llength $chosen]
        puts [format "eco gate enable: %d registers of %s on a copy fed from %s, about %.1f ps earlier" \
            [llength $chosen] $leaf_name [$above getName] $shift]
    }
    return $moved
}

# Far clock loads
# The tree builder can hang a register far from its leaf buffer: in run 17
# clkbuf_2_0_0_hclk_regs drove hresp_reg and hreadyout_reg 142 um away, at
# 181 ps of slew at TT against 60 ps (190 ps at SS), and after run 18's
# reroute the reset capture register's own leaf, 116 um away, gave it 116 ps
# at TT, although it had less than 60 ps at SS on the routes before. Registers
# further than the reach from their leaf buffer, whose clock slew at SS
# exceeds the given slew, get a buffer of their own beside them, fed from the
# leaf's input, so that the long wire moves ahead of a buffer. A leaf whose
# loads are all that far is replaced by a buffer halfway to them, whatever
# their slew.
# The tree's upper levels and clock gates are left alone: moving their
# wires ahead of a buffer unbalanced the tree by over 100 ps, and a buffer
# ahead of u_tree's column gate made its 300 registers 70 ps late (trials on
# run 17's final database).
# A replaced leaf's buffer drives half the wire, and it is the stronger
# master given: a BUFx4 halfway left the reset capture register 51.0 ps after
# the port registers' mean at SS and at 62.1 ps of slew at TT in the
# clean-checkout run 19. On run 19's extracted wires a BUFx12 in its place
# came 11.3 ps earlier at SS, at 46.0 ps of slew at TT against 56.8.
proc split_far_clock_loads {reach slew master_name replace_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set replace_master [[ord::get_db] findMaster $replace_name]
    set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] driver_x driver_y
        set far {}
        set distant {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set load_master [[[$iterm getInst] getMaster] getName]
            if {![string match SDF* $load_master]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
            lappend distant $iterm
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set load_slew [get_property $pin slew_max]
            if {$load_slew > $slew} {
                lappend far $iterm
            } else {
                puts [format "eco far clock loads: %s is %.0f um from %s at %.1f ps of slew, left alone" \
                    [[$iterm getInst] getName] [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] \
                    [$driver getName] $load_slew]
            }
        }
        if {[llength $distant] == $loads} {
            set far $distant
        }
        if {![llength $far]} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $far]}]
        set y [expr {$sum_y / [llength $far]}]
        set name [$driver getName]
        set replace [expr {[llength $far] == $loads}]
        # A replaced leaf's buffer stands halfway between the leaf and its
        # loads, so that the wire's delay is about halved. Beside the loads,
        # the reset capture register came out 49 ps after the port
        # registers' mean at SS (run 18's fifth try), since the whole wire
        # then lay ahead of the new buffer. Fed a level further up, its wire
        # loaded a net of the upper tree and made 52 port registers late
        # (sixth try).
        set feed [[$driver findITerm A] getNet]
        if {$replace} {
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        clock_buffer [expr {$replace ? $replace_master : $master}] [list $x $y] $feed $far clkbuf_far_$name clknet_far_$name
        set names [lmap iterm $far {[$iterm getInst] getName}]
        incr split
        if {$replace} {
            # The emptied leaf goes. Moved beside its loads instead, it was
            # left on top of them by the legalization (DPL-0033, run 18).
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            puts [format "eco far clock loads: %s drove only %s, over %.0f um away; replaced by a buffer halfway to them at %.1f, %.1f um" \
                $name [join $names {, }] $reach [microns $x] [microns $y]]
        } else {
            puts [format "eco far clock loads: %s drove %s over %.0f um away and %.0f ps of slew; a buffer of their own at %.1f, %.1f um" \
                $name [join $names {, }] $reach $slew [microns $x] [microns $y]]
        }
    }
    return $split
}

# Tiles' clock pins
# The clock stage balances the tiles' pins on placement estimates; on the
# routed wires of run 17 they lay 435.0 to 494.1 ps at SS, u_tile_7 32.4 ps
# ahead of their mean against the 30 ps of the specification's clock tree
# targets. A pin that is early by more than the given offset gets delay
# buffers ahead of its pin buffer, as the clock stage gives them, as long as
# setup through the tile's outputs keeps their delay and the margin. Hold
# into the tile is repaired afterwards.
proc trim_tile_pins {offset_limit margin} {
    global link_delay delay_master
    set block [ord::get_db_block]
    set pins {}
    set values {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ewu_tile"} continue
        set clock_pin [$inst findITerm clk]
        lappend pins $clock_pin
        lappend values [arrival $clock_pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set added 0
    foreach clock_pin $pins value $values {
        set tile [$clock_pin getInst]
        set name [$tile getName]
        set offset [expr {$mean - $value}]
        puts [format "eco tile pin: %s at %.1f ps, mean %.1f ps" $name $value $mean]
        if {$offset <= $offset_limit} continue
        set links [expr {max(1, int(round($offset / $link_delay)))}]
        set outputs [get_pins $name/* -filter "direction == output"]
        set paths [find_timing_paths -through $outputs -path_delay max -corner ss]
        set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
        if {$room < $links * $link_delay + $margin} {
            puts [format "eco tile pin: %s %.1f ps early, but its outputs have only %.1f ps, left alone" $name $offset $room]
            continue
        }
        set buffer [net_driver [$clock_pin getNet]]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            puts "eco tile pin: $name has no pin buffer, left alone"
            continue
        }
        delay_chain [$buffer findITerm A] [$buffer getLocation] $links $delay_master trim $name
        incr added $links
        puts [format "eco tile pin: %s %.1f ps early, %d delay buffers ahead of its pin buffer (outputs %.1f ps)" \
            $name $offset $links $room]
    }
    return $added
}
