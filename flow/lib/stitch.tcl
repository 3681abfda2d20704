# Scan chains stitched by location, sourced by the placement stage after
# global placement. Each entry of scan_chains in the level's setup names a
# chain index and the clock of the flip-flops that it takes.

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flip-flops of each clock
set block [ord::get_db_block]
set stitched {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}

# Order
# The flip-flops of one clock are shared out between its chains in strips of
# equal count from west to east. Each chain runs through its strip in an
# even number of upright bands, alternately away from the pin edge and back,
# so that it starts and ends on the side of its ports. The band count keeps
# the steps along a band about as long as the steps across it.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set chain_order {}
foreach clock [lsort -unique [lmap entry $scan_chains {lindex $entry 1}]] {
    set indices {}
    foreach entry $scan_chains {
        lassign $entry index chain_clock
        if {$chain_clock eq $clock} {
            lappend indices $index
        }
    }
    if {![dict exists $domains $clock]} {
        error "no flip-flops on clock $clock for chains $indices"
    }
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set count [llength $flops]
    set strips [llength $indices]
    foreach index $indices strip [lsearch -all $indices *] {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set members [lrange $flops $first $last]

        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set bands [expr {max(2, 2 * round(sqrt([llength $members] * $width / (3.0 * $height)) / 2))}]

        lassign [pin_location [$block findBTerm scan_in\[$index\]]] pin_x pin_y
        set from_top [expr {$pin_y > $core_middle}]
        set west [lindex $xs 0]
        set east [lindex $xs end]
        set band_list {}
        for {set band 0} {$band < $bands} {incr band} {
            set band_members [lrange $members [expr {$band * [llength $members] / $bands}] \
                [expr {($band + 1) * [llength $members] / $bands - 1}]]
            lappend band_list $band_members
        }
        if {abs($pin_x - $east) < abs($pin_x - $west)} {
            set band_list [lreverse $band_list]
        }
        set ordered {}
        set downward $from_top
        foreach band_members $band_list {
            if {$downward} {
                lappend ordered {*}[lsort -integer -decreasing -index 2 $band_members]
            } else {
                lappend ordered {*}[lsort -integer -increasing -index 2 $band_members]
            }
            set downward [expr {!$downward}]
        }
        set ordered [lmap member $ordered {lindex $member 0}]

        # A chain never ends on a synchronizer's first stage, whose output
        # would then leave the block unsynchronized.
        set end [expr {[llength $ordered] - 1}]
        while {$end >= 0 && [string match $synchronizer_first_stage [[lindex $ordered $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            error "chain $index holds only synchronizer first stages"
        }
        set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
        lappend chain_order $index $ordered
    }
}

# Links
# SI takes the scan input or the previous QN.
set buffer_master [[ord::get_db] findMaster $port_driver_cell]
foreach {index ordered} $chain_order {
    # The scan input drove nothing when the ports were buffered, so its buffer
    # is added here, at the chain's first flip-flop.
    set port_net [[$block findBTerm scan_in\[$index\]] getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_input_$index]
    set net [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[lindex $ordered 0] getLocation]
    $buffer setPlacementStatus PLACED

    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set net [net_of [$inst findITerm QN] [$inst getName]_scan]
    }

    # The scan stage left the scan output open, either at the port or at the
    # input of the buffer that synthesis put before it.
    set port_net [[$block findBTerm scan_out\[$index\]] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        [[$driver getInst] findITerm A] connect $net
    } else {
        set buffer [odb::dbInst_create $block $buffer_master scan_output_$index]
        $buffer setLocation {*}[[lindex $ordered end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    puts "scan chain $index: [llength $ordered] flip-flops"
    lappend stitched {*}$ordered
}

# Every flip-flop is on a chain
set unstitched [expr {[llength [join [dict values $domains]]] - [llength $stitched]}]
if {$unstitched} {
    error "$unstitched flip-flops are on no chain"
}
