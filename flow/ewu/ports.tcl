# Registers on the unit's port paths, shared by the clock and ECO stages

# Registers that a port reaches through logic alone, forward from an input
# and backward from an output
proc port_cone {bterm} {
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL" || $master eq "ewu_tile"} {
                if {[string match SDF* $master] || [string match DFF* $master]} {
                    lappend found $inst
                }
                continue
            }
            foreach next [$inst getITerms] {
                if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $found
}

# Every port register of the core clock, the scan chains' ends among them
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] in {clk hclk scan_en}} continue
        foreach inst [port_cone $bterm] {
            if {[clock_source [[$inst findITerm CLK] getNet]] eq "clk"} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [dict values $found]
}

# Port registers by the cell that drives their clock pins, with their arrival
proc port_groups {registers} {
    set groups {}
    foreach inst $registers {
        set clock_pin [$inst findITerm CLK]
        dict lappend groups [net_driver [$clock_pin getNet]] [list $clock_pin [arrival $clock_pin]]
    }
    return $groups
}
proc port_spread {registers} {
    set values {}
    foreach inst $registers {
        lappend values [arrival [$inst findITerm CLK]]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Brings each leaf's group of port registers to the target arrival at SS.
# A late group gets its own copy of the leaf one level up, and then an early
# group gets its own copy behind a chain of delay buffers. Copies fed from
# two levels up through delay chains, or balanced in further rounds, loaded
# the nets above and drifted later each round (run 17 trials).
proc balance_port_groups {registers target update prefix} {
    global delay_master link_delay
    foreach pass {late early} {
        eval $update
        dict for {leaf entries} [port_groups $registers] {
            set values [lmap entry $entries {lindex $entry 1}]
            set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
            if {![string match BUF* [[$leaf getMaster] getName]]} continue
            set input [$leaf findITerm A]
            set name [$leaf getName]
            set pins [lmap entry $entries {lindex $entry 0}]
            if {$pass eq "early" && $offset < 0} {
                set links [expr {int(round(-$offset / $link_delay))}]
                if {$links == 0} continue
                set copy [leaf_copy $leaf $prefix "" {}]
                delay_chain [$copy findITerm A] [$leaf getLocation] $links $delay_master $prefix $name [$input getNet]
                move_pins $pins [[$copy findITerm Y] getNet]
                puts [format "%s: %d port registers %.1f ps early, own copy behind %d buffers" $name [llength $entries] [expr {-$offset}] $links]
            } elseif {$pass eq "late" && $offset > $link_delay / 2} {
                # A copy of the leaf fed from the net above its parent comes a
                # stage earlier. Hanging the registers themselves on the net
                # above put 80 of them on one branch and made the SRAM clock
                # fed from it 200 ps late (run 17 first start).
                set parent [net_driver [$input getNet]]
                if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
                set net [[$parent findITerm A] getNet]
                set stage_delay [expr {$offset + $target - [arrival $input]}]
                set predicted [expr {[arrival [$parent findITerm A]] + $stage_delay}]
                if {abs($predicted - $target) >= $offset} continue
                leaf_copy $leaf $prefix $net $pins
                puts [format "%s: %d port registers %.1f ps late, own copy fed from above its parent" $name [llength $entries] $offset]
            }
        }
    }
}
