# Unit clock trees

# Clock nets run on M4 to M7, well below the platform's estimated resistance
set_wire_rc -clock -layer M7

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree with the tiles and the
# clock gates, clocked far ahead of their registers, which costs hold buffers
# at every SRAM input. Their clock pins are taken off the net for the build
# and get leaf buffers of their own afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [clock_source $net]]
        $iterm disconnect
    }
}

# RVT buffers, like the flip-flops
# The tiles' clock pins are balanced against the insertion delay of the tile
# that its Liberty view gives as clock tree path.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets

source flow/lib/balance.tcl

# Whether a clock net is reached from its port through buffers alone
proc ungated {net} {
    global ungated_nets
    set name [$net getName]
    if {![info exists ungated_nets($name)]} {
        set result 0
        if {[llength [$net getBTerms]]} {
            set result 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set result [ungated [[$driver findITerm A] getNet]]
            }
        }
        set ungated_nets($name) $result
    }
    return $ungated_nets($name)
}

# Clock pins of registers and clock gates on ungated nets, by clock
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {[ungated $net]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend sinks [clock_source $net] [list $x $y $net]
    }
}

# SRAM leaf buffers
# Each SRAM clock pin gets a buffer beside it, in the channel, fed from the
# net of the nearest ungated clock pin of its clock. Most registers next to
# the SRAMs are behind clock gates, so that pin is often a clock gate's, and
# the SRAM is then clocked a little ahead of its registers, which costs setup
# margin on its inputs but no hold buffers.
set channel_offset [expr {3 * [$block getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach entry $sram_clocks {
    lassign $entry iterm clock
    set sram [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0
    foreach sink [dict get $sinks $clock] {
        lassign $sink sink_x sink_y net
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    set name [$sram getName]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
    set net [odb::dbNet_create $block clk_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$sram getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - $channel_offset}]
    } else {
        set buffer_x [expr {[$box xMax] + $channel_offset}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: buffer beside the pin, fed from %s, whose nearest clock pin is %.1f um away" \
        $name [$nearest getName] [microns $best]]
}
global_connect
