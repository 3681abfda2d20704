# Routing steps shared by the routing stage and the unit's ECOs

# Place and master of every cell, by name
proc placement_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $record
}

# Legalization of new and resized cells
# Cells of the record that are placed and keep their master are locked, so
# that only the others move.
proc legalize_changed {record} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $record $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $record $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Every signal and clock wire
# With only the touched nets' wires destroyed, the detailed router still took
# every net from its guide and laid it over the old wires (over 600,000
# violations by its 0th iteration's end on run 09's database, 476,715 by 50%
# of its first pass in the hold stage's first try). Every wire goes, and the
# whole design is routed again from the global routes.
proc destroy_routes {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

proc route_detailed {stage} {
    global out
    detailed_route -output_drc $out/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    return [detailed_route_num_drvs]
}

# Fillers and the routed database
# Plain fillers only, since the decap cells have M1 shapes that can come too
# close to wires that are already routed. Every Vt needs its own, so that a
# gap takes the implant of the cells beside it. A database with violations
# is saved under the stage's name with _failed.
proc finish_routed {stage violations} {
    global out vt_flavours
    set fillers {}
    foreach vt $vt_flavours {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect

    if {$violations} {
        save_stage ${stage}_failed
        error "$stage stage: detailed route left $violations violations, see $out/${stage}_drc.rpt"
    }
    save_stage $stage
}
