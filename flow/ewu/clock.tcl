# Unit clock distribution

# Clock wires are estimated as M5, the middle of the clock layers, as in the
# tile.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/ewu/ports.tcl

# Buffers of the planned structure
source flow/lib/clock_edit.tcl
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set branch_step 100.0

proc place_clock_buffer {master name net x y} {
    set buffer [clock_buffer $master [list [expr {round($x)}] [expr {round($y)}]] $net {} $name \
        [string map {clkbuf_ clknet_} $name]]
    return [[$buffer findITerm Y] getNet]
}

# Buffers from (x0, y0) to (x1, y1), one every branch_step, along x and then
# along y, or the other way round; returns the net that reaches (x1, y1)
proc clock_branch {master prefix net x0 y0 x1 y1 {order xy}} {
    global dbu branch_step
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / ($branch_step * $dbu))))}]
    set first [expr {$order eq "xy" ? abs($x1 - $x0) : abs($y1 - $y0)}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / $count}]
        set rest [expr {max(0, $along - $first)}]
        set along [expr {min($along, $first)}]
        if {$order eq "xy"} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        } else {
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
        }
        set net [place_clock_buffer $master ${prefix}_$index $net $x $y]
    }
    return $net
}

# Delay buffers ahead of a buffer's input, beside it
proc delay_ahead {buffer links prefix} {
    global delay_master
    delay_chain [$buffer findITerm A] [$buffer getLocation] $links $delay_master $prefix [$buffer getName]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# SRAM clock pins
# They get leaf buffers of their own beside their pins once the register tree
# stands.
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

# Port registers by edge
# Those of the west and east edges get branches of their own below. The rest
# (the scan chains' ends) stay on the register tree. A register behind a
# clock gate stays behind it, since a clock pin moved off its gate loads
# every cycle: run 24 moved the 104 particle buffer write data registers off
# their gate, and sign-off's equivalence check failed. A gate whose
# registers are all port registers of one edge hangs on that edge's branch.
# Where a gate has other registers too, a copy of the gate with the same
# enable takes its port registers to the branch.
set die_x [[$block getDieArea] xMax]
set edge_groups {west {} east {}}
set gated {}
foreach inst [port_registers] {
    lassign [$inst getLocation] x y
    if {$x < $die_x / 4} {
        set side west
    } elseif {$x > 3 * $die_x / 4} {
        set side east
    } else {
        continue
    }
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        dict lappend gated [list $driver $side] $inst
    } else {
        dict lappend edge_groups $side $inst
    }
}
set edge_gates {west {} east {}}
set edge_gated {west {} east {}}
dict for {key registers} $gated {
    lassign $key gate side
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    puts [format "%s: %d of %d registers are %s port registers%s" [$gate getName] [llength $registers] \
        $count $side [expr {[llength $registers] == $count ? ", gate on the branch" : ", copied to the branch"}]]
    if {[llength $registers] < $count} {
        set name [$gate getName]_port_$side
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        $copy setLocation {*}[[lindex $registers 0] getLocation]
        $copy setPlacementStatus PLACED
        move_pins [lmap inst $registers {$inst findITerm CLK}] $net
        set gate $copy
    }
    dict lappend edge_gates $side $gate
    dict lappend edge_gated $side {*}$registers
}


# Floorplan points
# The root stands on the spine's middle line, halfway between the clock pins
# of the two middle tile columns, so that the tile branches are symmetric.
set clock_net [[$block findBTerm clk] getNet]
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ewu_tile"} {
        lappend names [$inst getName]
    }
}
set tiles [lmap name [lsort -dictionary $names] {$block findInst $name}]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set pin_x {}
foreach tile $tiles {
    set box [$tile getBBox]
    lassign [[$tile findITerm clk] getAvgXY] found x y
    dict set pin_x [$tile getName] $x
    if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set columns [lsort -integer -unique [dict values $pin_x]]
if {[llength $columns] != 4} {
    error "expected the tiles' clock pins in 4 columns, found [llength $columns]"
}
set root_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set half_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                 [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

# Trunk
# From a buffer beside the west pin, or east of the particle buffers if they
# stand level with it, to the spine's middle line and along it to the root,
# one buffer every branch_step.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set start_x [expr {[[$block getCoreArea] xMin] + round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {$pin_y > [$box yMin] - 2 * $dbu && $pin_y < [$box yMax] + 2 * $dbu} {
        set start_x [expr {max($start_x, [$box xMax] + round(3.0 * $dbu))}]
    }
}
set sinks [$clock_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
set trunk_net [place_clock_buffer $trunk_master clkbuf_trunk_0 $clock_net $start_x $pin_y]
set trunk_net [clock_branch $trunk_master clkbuf_trunk $trunk_net $start_x $pin_y $root_x $spine_y yx]
set root_net $trunk_net
puts [format "clock trunk: pin at %.1f um, root at %.1f, %.1f um" [microns $pin_y] [microns $root_x] [microns $spine_y]]

# Tile branches
# Root, one buffer for each half of the spine, and one buffer 4 um from each
# tile's clock pin, in the spine.
set spine_offset [expr {round(4.0 * $dbu)}]
# The root's own wire stays short: a buffer beside it for each half drives
# that half's wire. Driving both halves' 190 um of wire and the core buffer
# itself, the root took 111 ps at SS to reach the halves on placement
# estimates, and 53 ps to reach the core buffer beside it (run 25).
set split_offset [expr {round(6.0 * $dbu)}]
foreach side {west east} x $half_x sign {-1 1} {
    set split_net [place_clock_buffer $trunk_master clkbuf_split_$side $root_net \
        [expr {$root_x + $sign * $split_offset}] $spine_y]
    dict set half_nets $side [place_clock_buffer $trunk_master clkbuf_half_$side $split_net $x $spine_y]
}

# The root drives only the two halves and the core buffer, which feeds the
# register, clock gate and port roots beside it.
set core_net [place_clock_buffer $trunk_master clkbuf_core $root_net $root_x $spine_y]
# The pin buffer is the one that the tile's clock pin model bounds.
set pin_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set pin_buffers {}
foreach tile $tiles {
    set clock_pin [$tile findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set side [expr {$x < $root_x ? "west" : "east"}]
    set box [$tile getBBox]
    if {[$box yMax] <= $spine_low} {
        set y [expr {[$box yMax] + $spine_offset}]
    } else {
        set y [expr {[$box yMin] - $spine_offset}]
    }
    set name [$tile getName]
    set pin_net [place_clock_buffer $pin_master clkbuf_pin_$name [dict get $half_nets $side] $x $y]
    $clock_pin connect $pin_net
    lappend pin_buffers $tile [$block findInst clkbuf_pin_$name]
}

# Port register branches
# Each edge's group hangs on a branch of its own from the root to a buffer at
# its middle, so that its clock follows no leaf of the register tree.
set port_nets {}
dict for {side registers} $edge_groups {
    set gates [dict get $edge_gates $side]
    if {![llength $registers] && ![llength $gates]} continue
    lassign [centre [concat $registers [dict get $edge_gated $side]]] x y
    set net [clock_branch $branch_master clkbuf_port_${side} $core_net $root_x $spine_y $x $y]
    foreach inst $registers {
        set clock_pin [$inst findITerm CLK]
        $clock_pin connect $net
    }
    # A gate hangs ahead of the branch's last buffer, so that the links that
    # align the branch's own registers below do not delay its registers too.
    # The gate balance sets those.
    set upstream [[[net_driver $net] findITerm A] getNet]
    foreach gate $gates {
        [$gate findITerm CLK] connect $upstream
    }
    lappend port_nets $net
    puts [format "port branch %s: %d registers and %d clock gates around %.1f, %.1f um" \
        $side [llength $registers] [llength $gates] [microns $x] [microns $y]]
}

set port_names {}
dict for {side registers} $edge_groups {
    foreach inst $registers {
        dict set port_names [$inst getName] $side
    }
}

# Spine runs
# Two runs of buffers along the spine's middle line from the core buffer, one
# every 100 um. Each clock gate hangs on the run buffer nearer the root of
# the two around it, behind a buffer of its own. The ungated registers of each
# 100 um slice get a root of their own on the run, from which the tree builder
# makes a small tree. Its H-tree over
# the whole spine took 420 ps at SS to reach the gates and 290 ps to reach
# the registers.
set run_step [expr {100.0 * $dbu}]
set gate_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set gates {}
set free {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} continue
    set master [[$inst getMaster] getName]
    if {$master eq "ewu_tile"} continue
    if {[string match ICG* $master]} {
        lappend gates $iterm
    } else {
        lappend free $iterm
    }
}
# Each run position has a tap buffer beside its run buffer, which drives the
# clock gates and the slice root there, so that the run's own nets carry
# only the next run buffer and the tap. In run 23 the first east run buffer
# drove 13 gates, the slice root and the next run buffer over about 400 um
# of wire, and the next run buffer's input came 200 ps after its output at
# SS on placement estimates, which made the gates at the east end the
# latest part of the register tree.
set run_nets [list [$core_net getName]]
set runs [dict create 0 [place_clock_buffer $trunk_master clkbuf_tap_middle $core_net $root_x $spine_y]]
foreach side {west east} sign {-1 1} {
    set far 0
    foreach iterm [concat $gates $free] {
        lassign [$iterm getAvgXY] found x y
        if {$sign * ($x - $root_x) > 0} {
            set far [expr {max($far, abs($x - $root_x))}]
        }
    }
    set net $core_net
    for {set index 1} {($index - 0.5) * $run_step < $far} {incr index} {
        set x [expr {$root_x + $sign * $index * $run_step}]
        set net [place_clock_buffer $trunk_master clkbuf_run_${side}_$index $net $x $spine_y]
        lappend run_nets [$net getName]
        dict set runs [expr {$sign * $index}] \
            [place_clock_buffer $trunk_master clkbuf_tap_${side}_$index $net $x $spine_y]
    }
}
proc run_slice {x rounding} {
    global root_x run_step runs
    set slice [expr {($x - $root_x) / $run_step}]
    if {$rounding eq "near"} {
        set slice [expr {round($slice)}]
    } elseif {$rounding eq "gate"} {
        # Toward the root unless over three quarters of a step from it
        set slice [expr {($slice < 0 ? -1 : 1) * int(abs($slice) + 0.25)}]
    } else {
        set slice [expr {int($slice)}]
    }
    set keys [dict keys $runs]
    return [expr {max([tcl::mathfunc::min {*}$keys], min([tcl::mathfunc::max {*}$keys], $slice))}]
}
# Clock gates hang on the run buffer's tap for the tree builder, which moves
# each gate to the middle of its registers, and get a buffer beside them
# once it has.
set gate_pins {}
foreach iterm $gates {
    lassign [$iterm getAvgXY] found x y
    $iterm connect [dict get $runs [run_slice $x toward]]
    lappend gate_pins $iterm
}
set slices {}
foreach iterm $free {
    lassign [$iterm getAvgXY] found x y
    dict lappend slices [run_slice $x near] $iterm
}
set slice_nets {}
dict for {slice iterms} $slices {
    lassign [centre [lmap iterm $iterms {$iterm getInst}]] x y
    set name [expr {$slice < 0 ? "west_[expr {-$slice}]" : ($slice > 0 ? "east_$slice" : "middle")}]
    set net [place_clock_buffer $branch_master clkbuf_slice_$name [dict get $runs $slice] $x $y]
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend slice_nets $net
    puts [format "register slice %s: %d registers around %.1f, %.1f um" $name [llength $iterms] [microns $x] [microns $y]]
}

# Register trees
# The tree builder works on the slices' roots, the port branches' ends, the
# nets behind clock gates and the AHB clock, and leaves the planned buffers
# alone.
set tree_nets {}
foreach net [concat $slice_nets $port_nets] {
    lappend tree_nets [$net getName]
}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] && [[$driver findITerm GCLK] getNet] eq $net} {
        lappend tree_nets [$net getName]
    }
}

# AHB clock root
# The hclk pin stands on the north edge above a tile, where no cell can be
# placed, so a buffer at the centre of its sinks in the spine takes the pin's
# wire and the tree builder works below it. Built from the pin, the tree's
# latency buffers followed the wire over the tile, and one landed on the
# tile's edge, where legalization failed (run 24, DPL-0036 on delaybuf_0_).
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_sinks [$hclk_net getITerms]
lassign [centre [lmap iterm $hclk_sinks {$iterm getInst}]] x y
foreach iterm $hclk_sinks {
    $iterm disconnect
}
set hclk_root [place_clock_buffer $trunk_master clkbuf_hclk_root $hclk_net $x $y]
foreach iterm $hclk_sinks {
    $iterm connect $hclk_root
}
puts [format "hclk root: %d sinks around %.1f, %.1f um" [llength $hclk_sinks] [microns $x] [microns $y]]
lappend tree_nets [$hclk_root getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -root_buf BUFx16f_ASAP7_75t_R -tree_buf BUFx12_ASAP7_75t_R -sink_clustering_enable

# Clock gate buffers
# Every gate hangs on a buffer beside it, shared only with gates of the same
# tap within 10 um. Hung on its tap directly, a gate shared that net with the
# other gates of its 100 um of spine: in run 28 one tap drove ten gates, and
# u_sums.g_capture[3].u_held.u_gate.u_icg/CLK had a 0.2832 ns edge at SS.
# Placed before the tree builder, the buffers were left up to 100 um from
# the gates that it moved.
# The buffer is fed from a tap chosen by where the tree builder left the
# gate, not from the tap that the gate hung on for it, which was picked
# from the gate's placed position: the one toward the root, unless the gate
# stands over three quarters of a step beyond it. A tap toward the root is
# 60 to 100 ps earlier than the next, which a wire of 75 um does not spend. In run 36 the builder
# moved the five u_sums gates and the three u_sf_drain gates to x = 408 to
# 423 um, still on tap_east_1 at 313 um: their buffers' inputs came 110 ps
# after that tap over its wire, with 330 to 367 ps edges at SS on placement
# estimates, and their registers about 100 ps after those of the gates
# beside their taps. The gate balance then delayed the other groups toward
# them, and the whole register tree, the tiles and the port registers
# followed (621.8 ps at SS on the routed unit against the 600 ps aimed at).
proc gate_feed {iterm} {
    global runs
    lassign [$iterm getAvgXY] found x y
    return [dict get $runs [run_slice $x gate]]
}
set gate_reach [expr {10.0 * $dbu}]
set pending $gate_pins
while {[llength $pending]} {
    set seed [lindex $pending 0]
    lassign [$seed getAvgXY] found seed_x seed_y
    set feed [gate_feed $seed]
    set cluster {}
    set rest {}
    foreach iterm $pending {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $gate_reach && [gate_feed $iterm] eq $feed} {
            lappend cluster $iterm
        } else {
            lappend rest $iterm
        }
    }
    set pending $rest
    lassign [centre [lmap iterm $cluster {$iterm getInst}]] x y
    foreach iterm $cluster {
        $iterm disconnect
    }
    set net [place_clock_buffer $gate_master clkbuf_gate_[[[lindex $cluster 0] getInst] getName] $feed $x $y]
    foreach iterm $cluster {
        $iterm connect $net
    }
    puts [format "clock gates: %d on a buffer at %.1f, %.1f um" [llength $cluster] [microns $x] [microns $y]]
}

# Far loads
# A register more than 45 um from its leaf buffer moves to a buffer of its own
# at the middle of such registers, fed from the net that feeds the leaf, so
# that it stands in for the leaf at the same depth. The tree builder
# keeps its buffers out of the tiles, and in run 24 it put the leaf of the
# AHB read data registers in the west channel 81 um below them, with a
# 110 ps edge at TT at hrdata[18]_reg. At 60 um, a leaf of nine request
# address registers 62 um away on the routed database gave 54.9 ps at TT
# against the 54 ps aimed at (run 25).
set far_reach [expr {45 * $dbu}]
set far_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set far_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
            lappend far $iterm
        }
    }
    # Clusters of registers within 40 um of the farthest one left, so that a
    # buffer stands among its registers and never over a tile between them
    while {[llength $far]} {
        set seed ""
        set best -1
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $best} {
                set seed [list $x $y]
                set best $distance
            }
        }
        set cluster {}
        set rest {}
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1]) <= 40 * $dbu} {
                lappend cluster $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        lassign [centre [lmap iterm $cluster {$iterm getInst}]] x y
        clock_buffer $far_master [list $x $y] [[$driver findITerm A] getNet] $cluster \
            clkbuf_far_$far_count clknet_far_$far_count
        puts [format "far loads: %d registers of %s to a buffer at %.1f, %.1f um" \
            [llength $cluster] [$net getName] [microns $x] [microns $y]]
        incr far_count
    }
}

# Registers of the register tree, without the port branches
proc tree_registers {clock} {
    global port_names
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[dict exists $port_names [$inst getName]]} continue
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock} continue
        lappend found $inst
    }
    return $found
}
proc register_mean {clock} {
    return [mean [lmap inst [tree_registers $clock] {arrival [$inst findITerm CLK]}]]
}

# The gate balance moves a late gate up its tap's tree, but never onto the
# root's, the core buffer's, a run's or a tap's net, nor onto the hclk pin's
# or root's, whose long loads would delay the other branches and slow the
# gate's edge (run 29: u_control.u_ahb.u_response's gate on the pin's net,
# 279 ps at TT).
set balance_top [concat [list [$root_net getName] [$hclk_net getName] [$hclk_root getName]] $run_nets \
    [lmap net [dict values $runs] {$net getName}]]

# Slices against the registers' mean
# A slice whose registers are early by more than half a link gets links at
# its root.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [register_mean clk]
foreach net $slice_nets {
    set root [net_driver $net]
    set values {}
    foreach inst [tree_registers clk] {
        set clock_pin [$inst findITerm CLK]
        set driver [net_driver [$clock_pin getNet]]
        while {$driver ne "" && $driver ne $root && [string match BUF* [[$driver getMaster] getName]]} {
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
        if {$driver eq $root} {
            lappend values [arrival $clock_pin]
        }
    }
    set offset [expr {$target - [mean $values]}]
    set links [expr {int(round($offset / $link_delay))}]
    puts [format "%s: %d registers %.1f ps early against %.1f ps, %d links" [$root getName] [llength $values] $offset $target $links]
    if {$links > 0} {
        delay_ahead $root $links slice
    }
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

# Clock pins of registers on ungated nets, by clock
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {[dict exists $port_names [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {[ungated $net]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend sinks [clock_source $net] [list $x $y $net]
    }
}

# SRAM leaf buffers
# Each SRAM clock pin gets a buffer beside it, in the channel, fed from the
# leaf net of the nearest ungated register of its clock, ahead of the leaf
# balance, which then counts its load. Fed from the nets of upper levels, as
# before the spine runs, they made the whole register tree 57 ps late.
set channel_offset [expr {3 * $dbu}]
set sram_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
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
    set net [place_clock_buffer $sram_master clkbuf_sram_$name $nearest $buffer_x $y]
    $iterm connect $net
    puts [format "%s: buffer beside the pin, fed from %s, whose nearest clock pin is %.1f um away" \
        $name [$nearest getName] [microns $best]]
}

# Register tree leaves
# A leaf of the ungated register tree whose registers are off their clock's
# mean by more than the margin is delayed like a gate, or fed from another
# net nearby whose arrival suits it.
estimate_parasitics -placement
set leaves {}
foreach clock {clk hclk} {
    foreach inst [tree_registers $clock] {
        set clock_pin [$inst findITerm CLK]
        set leaf [net_driver [$clock_pin getNet]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
        if {![ungated [[$leaf findITerm A] getNet]]} continue
        dict lappend leaves $leaf [list $clock [arrival $clock_pin]]
    }
}
set leaf_reach [expr {60 * $dbu}]
set tree_candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    if {![string match clknet_registers* [$net getName]] && ![string match clknet_*_hclk* [$net getName]] \
            && ![regexp {^(clknet_\d+_|clknet_leaf_)} [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    lappend tree_candidates [list $net [clock_source $net] $x $y [arrival [$driver findITerm Y]]]
}
set clock_means [dict create clk [register_mean clk] hclk [register_mean hclk]]
dict for {leaf entries} $leaves {
    set clock [lindex $entries 0 0]
    set values [lmap entry $entries {lindex $entry 1}]
    set offset [expr {[mean $values] - [dict get $clock_means $clock]}]
    set links [expr {int(round(abs($offset) / $link_delay))}]
    if {abs($offset) < $balance_margin || $links == 0} continue
    set name [$leaf getName]
    if {$offset < 0} {
        delay_ahead $leaf $links leaf
        puts [format "%s: %d registers %.1f ps early, %d buffers added" $name [llength $values] [expr {-$offset}] $links]
    } else {
        set input [$leaf findITerm A]
        set net [$input getNet]
        set target [expr {[arrival $input] - $offset}]
        lassign [$leaf getLocation] x y
        set best ""
        set best_error $offset
        foreach candidate $tree_candidates {
            lassign $candidate candidate_net candidate_clock driver_x driver_y driver_arrival
            if {$candidate_clock ne $clock || $candidate_net eq $net || $candidate_net eq [[$leaf findITerm Y] getNet]} continue
            if {abs($driver_x - $x) + abs($driver_y - $y) > $leaf_reach} continue
            set error [expr {abs($driver_arrival - $target)}]
            if {$error < $best_error} {
                set best $candidate_net
                set best_error $error
            }
        }
        if {$best eq ""} continue
        $input disconnect
        $input connect $best
        puts [format "%s: %d registers %.1f ps late, fed from %s" $name [llength $values] $offset [$best getName]]
    }
}

# Tiles against the register tree
# A tile clocks its registers its view's insertion after its pin, so the
# register tree must reach its registers that much after the tiles' pins.
# Whichever side is early gets delay buffers at its first buffer.
proc view_insertion {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1([pn])s"} $text -> unit]} {
        error "no time unit in $file"
    }
    if {![regexp {max_clock_tree_path.*?values\s*\(\s*"([^"]+)"} $text -> values]} {
        error "no max_clock_tree_path in $file"
    }
    set value [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]]
    return [expr {$unit eq "n" ? 1000.0 * $value : $value}]
}
set tile_insertion [view_insertion build/ewu_tile/ewu_tile_ss.lib]
proc tile_target {} {
    global pin_buffers tile_insertion
    return [expr {[mean [lmap {tile buffer} $pin_buffers {arrival [$tile findITerm clk]}]] + $tile_insertion}]
}
# One link at a time on the early side, until the two are within 60% of the
# delay that a link last added on the side that would get the next. Whole
# counts of links at once, at an assumed 30 ps each, overshot: in run 23 a
# link ahead of the core buffer added 52 ps and left the register tree 22 ps
# after the tiles' registers, and every port register with it.
# Once a link has carried the early side past the other, the loop stops
# rather than delay both.
set link_step [dict create tiles $link_delay registers $link_delay]
set first_side ""
for {set step 1} {$step <= 8} {incr step} {
    estimate_parasitics -placement
    set offset [expr {[tile_target] - [register_mean clk]}]
    set side [expr {$offset > 0 ? "registers" : "tiles"}]
    puts [format "register tree %.1f ps against the tiles' registers at %.1f ps" [register_mean clk] [tile_target]]
    if {$first_side eq ""} {
        set first_side $side
    }
    if {$side ne $first_side || abs($offset) < 0.6 * [dict get $link_step $side]} break
    if {$side eq "registers"} {
        delay_ahead [$block findInst clkbuf_core] 1 align_$step
    } else {
        foreach half {west east} {
            delay_ahead [$block findInst clkbuf_half_$half] 1 align_$step
        }
    }
    estimate_parasitics -placement
    set moved [expr {abs([tile_target] - [register_mean clk] - $offset)}]
    dict set link_step $side [expr {max(5.0, $moved)}]
    puts [format "  a link on the %s' side moved them %.1f ps" $side $moved]
}

# Tile pins
# A pin early against the pins' mean by more than half a link gets links
# ahead of its pin buffer.
estimate_parasitics -placement
set pin_mean [mean [lmap {tile buffer} $pin_buffers {arrival [$tile findITerm clk]}]]
foreach {tile buffer} $pin_buffers {
    set offset [expr {$pin_mean - [arrival [$tile findITerm clk]]}]
    set links [expr {int(round($offset / $link_delay))}]
    if {$links > 0} {
        delay_ahead $buffer $links trim
        puts [format "%s: clock pin %.1f ps early, %d links" [$tile getName] $offset $links]
    }
}

# Port branches against the register tree
foreach pass {first second} {
    estimate_parasitics -placement
    set target [register_mean clk]
    dict for {side registers} $edge_groups {
        if {![llength $registers]} continue
        set offset [expr {$target - [mean [lmap inst $registers {arrival [$inst findITerm CLK]}]]}]
        set links [expr {int(round($offset / $link_delay))}]
        puts [format "port branch %s: %.1f ps early, %d links" $side $offset $links]
        if {$links <= 0} continue
        set driver [net_driver [[[lindex $registers 0] findITerm CLK] getNet]]
        while {$driver ne "" && ![string match clkbuf_port_${side}_* [$driver getName]]} {
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
        if {$driver eq ""} {
            error "port branch $side has no branch buffer"
        }
        delay_ahead $driver $links port_${pass}
    }
}

# Result at SS on placement estimates
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(trunk|split|half|core|pin|port|run|tap|slice)} [$inst getName]]} continue
    set pin [get_pins [$inst getName]/Y]
    puts [format "  %-40s %-20s at %6.1f, %6.1f um: %6.1f ps, edge %5.1f ps" [$inst getName] [[$inst getMaster] getName] \
        [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
set values [lmap {tile buffer} $pin_buffers {arrival [$tile findITerm clk]}]
puts [format "tile pins: %.1f to %.1f ps, tiles' registers at %.1f ps" [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [tile_target]]
puts [format "register tree: clk %.1f ps, hclk %.1f ps" [register_mean clk] [register_mean hclk]]
set registers [port_registers]
lassign [port_spread $registers] count low target high
puts [format "port registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" $count $low $high $target]
global_connect

# Clock-gate enables
# A clock gate is clocked a gated tree ahead of its registers, about 150 ps
# at SS, and its own setup is about 70 ps, so an enable that a register at
# the bottom of the register tree launches has about 200 ps less than a path
# between registers. After the tree and its first repair (run 23: -36.0 ps
# from u_feeder.vector_last[6]_reg into the configuration registers' gate),
# the registers that launch a path into a gate's enable within the margin
# get their own copy of their leaf buffer, fed from the net above the leaf's
# parent, so that they are clocked a stage earlier, as long as the paths
# into them keep that much and the margin. Port registers are left alone,
# since they hold the port skew. The clock stage's hold repair follows.
# This was release 1.0's ECO step on the routed tree; it now belongs to the
# clock stage, and the ECO changes no clock net.
proc launch_input_slack {inst} {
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
        set cells [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cells eq ""} continue
        set register [sta::sta_to_db_inst $cells]
        if {![string match SDF* [[$register getMaster] getName]]} continue
        set name [$register getName]
        set slack [get_property $path slack]
        if {![dict exists $launchers $name] || $slack < [lindex [dict get $launchers $name] 1]} {
            dict set launchers $name [list $register $slack [$gate getName]]
        }
    }
    set groups {}
    dict for {name entry} $launchers {
        lassign $entry register slack gate
        if {[dict exists $ports $name]} {
            puts [format "gate enable: %s (%.1f ps to %s) is a port register, left alone" $name $slack $gate]
            continue
        }
        set leaf [net_driver [[$register findITerm CLK] getNet]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts [format "gate enable: %s (%.1f ps to %s) has no leaf buffer, left alone" $name $slack $gate]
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
            puts "gate enable: leaf $leaf_name has no buffer above it, left alone"
            continue
        }
        set above [[$parent findITerm A] getNet]
        set shift [expr {[arrival $input] - [arrival [$parent findITerm A]]}]
        set chosen {}
        foreach entry $entries {
            lassign $entry register slack gate
            set room [launch_input_slack $register]
            if {$room < $shift + $margin} {
                puts [format "gate enable: %s (%.1f ps to %s) has %.1f ps at its inputs, under %.1f, left alone" \
                    [$register getName] $slack $gate $room [expr {$shift + $margin}]]
                continue
            }
            lappend chosen $register
            puts [format "gate enable: %s, %.1f ps to %s, %.1f ps at its inputs" [$register getName] $slack $gate $room]
        }
        if {![llength $chosen]} continue
        leaf_copy $leaf enable $above [lmap register $chosen {$register findITerm CLK}]
        incr moved [llength $chosen]
        puts [format "gate enable: %d registers of %s on a copy fed from %s, about %.1f ps earlier" \
            [llength $chosen] $leaf_name [$above getName] $shift]
    }
    return $moved
}
