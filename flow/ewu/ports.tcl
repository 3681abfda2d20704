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
