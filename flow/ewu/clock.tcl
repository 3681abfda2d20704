# Unit clock trees

# Clock nets run on M4 to M7, well below the platform's estimated resistance
set_wire_rc -clock -layer M7

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of their registers, which costs hold buffers at every SRAM input.
# Their clock pins are taken off the net for the build and then joined to the
# leaf net of the nearest register of the same clock.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# RVT buffers, like the flip-flops
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets

# The net above a leaf net, through the tree's buffers
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set roots {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [tree_root $net]
    }
    lappend leaves([dict get $roots [$net getName]]) $inst
}
foreach entry $sram_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0
    foreach inst $leaves($root) {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    $iterm connect [[$nearest findITerm CLK] getNet]
}
