# Unit clock trees

# Clock wires are estimated as M5, the middle of the clock layers, as in the
# tile. Estimated as M7, the long gated branches came out 50 to 100 ps later
# on the global routes than the short delay chains ahead of the register tree.
set_wire_rc -clock -layer M5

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

# Clock root
# repair_clock_nets buffers the long wire from the west pin to the root, but
# legalization left those buffers where they fell, and the wire zigzagged
# over some 850 um. They are spread evenly along the line from the pin to the
# loads of the root net instead, the first one beside the pin.
set net [[$block findBTerm clk] getNet]
set chain {}
while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} break
    set inst [lindex $loads 0]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
}
if {[llength $chain]} {
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set start_x [[$block getCoreArea] xMin]
    set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set end_x 0
    set end_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr end_x $x
        incr end_y $y
        incr loads
    }
    set end_x [expr {$end_x / $loads}]
    set end_y [expr {$end_y / $loads}]
    set index 0
    foreach inst $chain {
        set fraction [expr {double($index) / [llength $chain]}]
        incr index
        $inst setLocation [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
            [expr {round($start_y + $fraction * ($end_y - $start_y))}]
    }
    puts "clock root: [llength $chain] buffers spread from the pin to [microns $end_x], [microns $end_y] um"
}

source flow/lib/balance.tcl

# Register tree leaves
# The gate balance leaves the ungated registers alone, and a few leaves of
# their tree came out 100 ps late, on long wires. A leaf buffer whose
# registers are off the mean of their clock by more than the margin is
# delayed or moved up the tree like a gate.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [net_driver [$clock_pin getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set net [[$leaf findITerm A] getNet]
    set gated 0
    while {[set driver [net_driver $net]] ne ""} {
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gated 1
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {!$gated} {
        dict lappend leaves $leaf [list [clock_source [$clock_pin getNet]] [arrival $clock_pin]]
    }
}
set means [gate_groups]
dict for {leaf entries} $leaves {
    set clock [lindex $entries 0 0]
    set values [lmap entry $entries {lindex $entry 1}]
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [lindex [dict get $means [list $clock all]] 0]}]
    set links [expr {int(round(abs($offset) / $link_delay))}]
    if {abs($offset) < $balance_margin || $links == 0} continue
    set input [$leaf findITerm A]
    set net [$input getNet]
    set name [$leaf getName]
    if {$offset < 0} {
        lassign [$leaf getLocation] x y
        $input disconnect
        for {set link 0} {$link < $links} {incr link} {
            set buffer [odb::dbInst_create $block $delay_master clkbuf_leaf_${link}_$name]
            set next [odb::dbNet_create $block clknet_leaf_${link}_$name]
            $next setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $next
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $next
        }
        $input connect $net
        puts [format "%s: %d registers %.1f ps early, %d buffers added" $name [llength $values] [expr {-$offset}] $links]
    } else {
        # A level of the tree is 40 to 50 ps, more than a delay stage, so the
        # leaf goes to the net above it whose arrival comes nearest its own
        # less the offset.
        set target [expr {[arrival $input] - $offset}]
        set best ""
        set best_error $offset
        set levels 0
        while 1 {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            incr levels
            set upper [net_driver $net]
            if {$upper eq ""} break
            set error [expr {abs([arrival [$upper findITerm Y]] - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
                set moved $levels
            }
        }
        if {$best eq ""} continue
        $input disconnect
        $input connect $best
        puts [format "%s: %d registers %.1f ps late, moved up %d levels" $name [llength $values] $offset $moved]
    }
}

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
