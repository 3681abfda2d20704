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

# Register tree leaves
# The gate balance leaves the ungated registers alone, and a few leaves of
# their tree came out 100 ps late, on long wires. A leaf buffer whose
# registers are off the mean of their clock by more than the margin is
# delayed like a gate, or fed from another net nearby.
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

# Ungated tree nets, with their driver's place and arrival
set leaf_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    lappend tree_nets [list $net [clock_source $net] $x $y [arrival [$driver findITerm Y]]]
}

# Nearby ungated net of a clock whose driver's arrival comes nearest the
# target, and nearer than the limit
proc nearest_tree_net {clock location target limit excluded} {
    global tree_nets leaf_reach
    lassign $location x y
    set best ""
    set best_error $limit
    foreach candidate $tree_nets {
        lassign $candidate net net_clock driver_x driver_y driver_arrival
        if {$net_clock ne $clock || $net in $excluded} continue
        if {abs($driver_x - $x) + abs($driver_y - $y) > $leaf_reach} continue
        set error [expr {abs($driver_arrival - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    return $best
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
        delay_chain $input [$leaf getLocation] $links $delay_master leaf $name
        puts [format "%s: %d registers %.1f ps early, %d buffers added" $name [llength $values] [expr {-$offset}] $links]
    } else {
        # The tree builder can hang a leaf on a branch 200 um away, so a late
        # leaf goes to the nearby ungated net of its clock whose driver's
        # arrival comes nearest its own input's less the offset.
        set best [nearest_tree_net $clock [$leaf getLocation] [expr {[arrival $input] - $offset}] $offset \
            [list $net [[$leaf findITerm Y] getNet]]]
        if {$best eq ""} continue
        move_pins [list $input] $best
        puts [format "%s: %d registers %.1f ps late, fed from %s" $name [llength $values] $offset [$best getName]]
    }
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
    set box [$sram getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - $channel_offset}]
    } else {
        set buffer_x [expr {[$box xMax] + $channel_offset}]
    }
    clock_buffer $buffer_master [list $buffer_x $y] $nearest [list $iterm] clkbuf_sram_$name clk_sram_$name
    puts [format "%s: buffer beside the pin, fed from %s, whose nearest clock pin is %.1f um away" \
        $name [$nearest getName] [microns $best]]
}

# Tile clock pins
# The tree builder drives a tile's clock pin from a leaf up to 100 um away
# along the spine, which gave 168 ps of slew at u_tile_3 after routing (run
# 13), while the tile's view counts its insertion as fixed whatever the slew.
# Each pin gets a buffer of its own in the spine beside it. The pins are then
# brought back to their mean arrival before the buffers: a late pin's buffer
# is fed from a nearby net of the tree, and an early one gets a delay chain.
estimate_parasitics -placement
set pin_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set spine_offset [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set tile_pins {}
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ewu_tile"} continue
    set clock_pin [$inst findITerm clk]
    lappend before [arrival $clock_pin]
    set net [$clock_pin getNet]
    set name [$inst getName]
    lassign [$clock_pin getAvgXY] found x y
    set tile_box [$inst getBBox]
    if {abs($y - [$tile_box yMax]) < abs($y - [$tile_box yMin])} {
        set y [expr {[$tile_box yMax] + $spine_offset}]
    } else {
        set y [expr {[$tile_box yMin] - $spine_offset}]
    }
    set buffer [clock_buffer $pin_buffer_master [list $x $y] $net [list $clock_pin] clkbuf_pin_$name clknet_pin_$name]
    lappend tile_pins $clock_pin $buffer
}
set tile_target [expr {[tcl::mathop::+ {*}$before] / [llength $before]}]

foreach pass {late early} {
    estimate_parasitics -placement
    foreach {clock_pin buffer} $tile_pins {
        set name [[$clock_pin getInst] getName]
        set offset [expr {[arrival $clock_pin] - $tile_target}]
        set input [$buffer findITerm A]
        set net [$input getNet]
        if {$pass eq "early" && $offset < 0} {
            set links [expr {int(round(-$offset / $link_delay))}]
            if {$links == 0} continue
            delay_chain $input [$buffer getLocation] $links $delay_master pin $name
            puts [format "%s: clock pin %.1f ps early, %d buffers added" $name [expr {-$offset}] $links]
        } elseif {$pass eq "late" && $offset > $balance_margin / 2} {
            set best [nearest_tree_net clk [$buffer getLocation] [expr {[arrival $input] - $offset}] $offset [list $net]]
            if {$best eq ""} continue
            move_pins [list $input] $best
            puts [format "%s: clock pin %.1f ps late, fed from %s" $name $offset [$best getName]]
        }
    }
}
estimate_parasitics -placement
foreach {clock_pin buffer} $tile_pins {
    puts [format "%s: clock pin at %.1f ps, mean before the buffers %.1f ps" [[$clock_pin getInst] getName] \
        [arrival $clock_pin] $tile_target]
}

# Port registers
# The registers on port paths, and the first and last register of each scan
# chain, must agree within 5% of the period at every corner. They stand in
# small groups at the west and east edges, each behind a few leaf buffers,
# and each leaf's group is brought to the mean of all of them at SS.
source flow/ewu/ports.tcl
estimate_parasitics -placement
set registers [port_registers]
lassign [port_spread $registers] count low target high
puts [format "port registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" $count $low $high $target]

balance_port_groups $registers $target {estimate_parasitics -placement} port

estimate_parasitics -placement
lassign [port_spread $registers] count low mean high
puts [format "port registers after the balance: arrival %.1f to %.1f ps, mean %.1f ps" $low $high $mean]
dict for {driver entries} [port_groups $registers] {
    set values [lmap entry $entries {lindex $entry 1}]
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    if {abs($offset) > $link_delay / 2} {
        puts [format "  %s: %d port registers still %.1f ps off" [$driver getName] [llength $entries] $offset]
    }
}
global_connect
