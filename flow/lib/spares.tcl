# Spare cell groups, sourced by the placement stage once the chains are
# stitched. Cell kind k of group g is spare_<g>_<k>_<i>, and the group's tie
# net spare_<g>_low. The group's cells and its places are the level's table.

source flow/$level/spares.tcl

proc mean_of {values} {
    return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

# Halves along the longer side until each part holds one share of the
# registers, as the tile's scan enable tree splits its sinks
proc split_places {members parts} {
    if {$parts <= 1} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set first [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first / $parts}]
    return [concat [split_places [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_places [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Group names and centres at one place
proc spare_points {place count where} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set points {}

    if {$where eq "grid"} {
        set columns [expr {int(ceil(sqrt($count)))}]
        set rows [expr {int(ceil(double($count) / $columns))}]
        for {set index 0} {$index < $count} {incr index} {
            set column [expr {$index % $columns}]
            set row [expr {$index / $columns}]
            set x [expr {[$core xMin] + round(([$core xMax] - [$core xMin]) * ($column + 0.5) / $columns)}]
            set y [expr {[$core yMin] + round(([$core yMax] - [$core yMin]) * ($row + 0.5) / $rows)}]
            lappend points ${place}_${column}_$row $x $y
        }
        return $points
    }

    # The spine lies between the two rows of hardened blocks. Its groups
    # stand evenly along the blocks' width, 8 um north of the middle line,
    # which the clock stage's root, runs and taps take after them.
    if {$where eq "spine"} {
        set low [$core yMin]
        set high [$core yMax]
        set west [$core xMax]
        set east [$core xMin]
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
            set box [$inst getBBox]
            if {[$box yMax] <= $middle} {
                set low [expr {max($low, [$box yMax])}]
            } else {
                set high [expr {min($high, [$box yMin])}]
            }
            set west [expr {min($west, [$box xMin])}]
            set east [expr {max($east, [$box xMax])}]
        }
        if {$west >= $east} {
            error "spare place $place: no hardened blocks around a spine"
        }
        set y [expr {($low + $high) / 2 + round(8 * [$block getDbUnitsPerMicron])}]
        for {set index 0} {$index < $count} {incr index} {
            lappend points ${place}_$index [expr {$west + round(($east - $west) * ($index + 0.5) / $count)}] $y
        }
        return $points
    }

    # Otherwise the place is a list of instance patterns. Each group stands
    # at the instance nearest the centre of its share of them, so that it
    # never lands between two clusters.
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $where {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend members [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    if {[llength $members] < $count} {
        error "spare place $place: [llength $members] instances match $where, fewer than $count groups"
    }
    set index 0
    foreach part [split_places $members $count] {
        set centre_x [mean_of [lmap member $part {lindex $member 0}]]
        set centre_y [mean_of [lmap member $part {lindex $member 1}]]
        set nearest ""
        foreach member $part {
            lassign $member x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set point $member
            }
        }
        lappend points ${place}_$index {*}$point
        incr index
    }
    return $points
}

# One group side by side in the row nearest its centre, in the order of the
# table. Detailed placement then legalizes them among the placed cells.
proc spare_group_cells {group x y clock_net} {
    global spare_group
    set block [ord::get_db_block]
    set db [ord::get_db]
    set row [lindex [$block getRows] 0]
    set distance ""
    foreach candidate [$block getRows] {
        set gap [expr {abs([lindex [$candidate getOrigin] 1] - $y)}]
        if {$distance eq "" || $gap < $distance} {
            set row $candidate
            set distance $gap
        }
    }
    set row_y [lindex [$row getOrigin] 1]
    set site [$row getSpacing]

    set cells {}
    set width 0
    foreach {kind master_name count} $spare_group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name not found"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells ${kind}_$index $master
            incr width [$master getWidth]
        }
    }
    set origin [lindex [$row getOrigin] 0]
    set left [expr {max($origin, $x - $width / 2)}]
    set left [expr {$left - ($left - $origin) % $site}]

    set created {}
    foreach {suffix master} $cells {
        set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        incr left [$master getWidth]
        lappend created $inst
    }

    # The tie-low cell's net
    set low ""
    foreach inst $created {
        if {[$inst getMaster] ne [$db findMaster $::tie_low_cell]} continue
        set low [odb::dbNet_create $block spare_${group}_low]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $low
            }
        }
        break
    }
    if {$low eq ""} {
        error "spare group $group has no $::tie_low_cell"
    }

    # Inputs low, outputs open, and the flip-flop on the core clock
    foreach inst $created {
        set master [$inst getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
    }
    return $created
}

set block [ord::get_db_block]
set spares {}
set groups 0
foreach entry $spare_places {
    lassign $entry place count where clock
    set clock_net [[$block findBTerm $clock] getNet]
    foreach {group x y} [spare_points $place $count $where] {
        lappend spares {*}[spare_group_cells $group $x $y $clock_net]
        incr groups
        puts [format "spare group %s at %.1f, %.1f um" $group [microns $x] [microns $y]]
    }
}
global_connect

# Kept from optimization
# Every spare but the flip-flops, and the tie nets, are dont_touch, which the
# database keeps for every later stage. A dont_touch flip-flop would stop the
# tree builder, which must connect its clock pin (ODB-0370).
set kept {}
set tie_nets {}
foreach inst $spares {
    if {[[$inst getMaster] isSequential]} continue
    lappend kept [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            lappend tie_nets [$net getName]
        }
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $tie_nets]
puts "spare cells: [llength $spares] in $groups groups, [llength $kept] of them dont_touch"
