# Vt recovery on a closed database: LVT and SLVT cells to a higher Vt by slack

set ::env(MODE) func
set ::env(CORNER) SS
set ::env(VT_DB) $::env(VT_FROM)/final.odb
set ::env(VT_SPEF) $::env(VT_FROM)/final.spef
source flow/eco/vt_session.tcl
set out $::env(VT_OUT)
set swap_file $out/vt_swaps.txt
file delete -force $swap_file
summary closed

# Footprint of a master: size, site, pin and obstruction shapes
# The Vt implant is drawn as an obstruction on its own layer (SLVTN, LVTN,
# RVTN and the P twins), so only its shape is compared.
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        regsub {^(SL|L|R)VT} [[$box getTechLayer] getName] VT layer
        lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# Each pair of masters is compared once. A pair that differs is never swapped,
# since the routed wires end on the old pin shapes.
proc same_footprint {first second} {
    global footprint_known
    set key $first/$second
    if {![info exists footprint_known($key)]} {
        set db [ord::get_db]
        set footprint_known($key) [expr {[footprint [$db findMaster $first]] eq [footprint [$db findMaster $second]]}]
        if {!$footprint_known($key)} {
            puts "footprint: $first and $second differ, not swapped"
        }
    }
    return $footprint_known($key)
}

# Cells that stay
# The tile's port paths keep their cells, so that its Liberty views, against
# which the unit was closed, keep their arcs. In the unit, the cells between
# the force output registers and the force_data ports keep theirs, so that a
# metal-only change that taps those nets finds the closed unit's margin
# (review finding E3).
proc sequential {instance} {
    set master [$instance getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

set port_cells [dict create]
set kept_ports [expr {$level eq "ewu_tile" ? "*" : "force_data*"}]
set frontier {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $kept_ports [$bterm getName]]} continue
    lappend frontier [list [$bterm getNet] [$bterm getIoType]]
}
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net direction
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set instance [$iterm getInst]
            if {[dict exists $port_cells [$instance getName]] || [sequential $instance]} continue
            set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
            set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
            if {!$forward && !$backward} continue
            dict set port_cells [$instance getName] 1
            foreach other [$instance getITerms] {
                if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
                    lappend next [list [$other getNet] $direction]
                }
            }
        }
    }
    set frontier $next
}

proc on_clock_net {instance} {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Spare cells keep the masters that the specification counts on for an ECO,
# whatever Vt the table gives them.
set candidates {}
set kept 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} continue
    if {[sequential $instance] || [on_clock_net $instance] || [dict exists $port_cells [$instance getName]]
        || [string match spare_* [$instance getName]]} {
        incr kept
        continue
    }
    lappend candidates [$instance getName]
}
puts "candidates: [llength $candidates] LVT and SLVT cells, $kept kept on port paths, clock nets, as registers or as spares"

proc output_slack {name} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc step {name direction} {
    global swaps
    set instance [[ord::get_db_block] findInst $name]
    set master [[$instance getMaster] getName]
    set twin [vt_neighbour $master $direction]
    if {$twin eq "" || ![same_footprint $master $twin] || ![replace_cell $name $twin]} {
        return 0
    }
    set original $master
    if {[dict exists $swaps $name]} {
        set original [lindex [dict get $swaps $name] 0]
    }
    if {$original eq $twin} {
        dict unset swaps $name
    } else {
        dict set swaps $name [list $original $twin]
    }
    return 1
}

# Swap rounds
# Every cell takes the SLVT to LVT step before any takes the LVT to RVT one,
# which saves only a tenth as much. In each round, every candidate whose
# paths have the margin above the guard moves one step up. Every swap of the
# round that then sits on or beside a path below the guard goes back and stays.
set swaps [dict create]
set margins {200 100 50 25 12 6}
set electrical_file $out/vt_electrical.txt
foreach from {SL L} {
    set locked [dict create]
    foreach margin $margins {
        set round [dict create]
        foreach name $candidates {
            set master [[[$block findInst $name] getMaster] getName]
            if {![string match *_75t_$from $master] || [dict exists $locked $name]} continue
            if {[output_slack $name] >= $setup_guard + $margin && [step $name 1]} {
                dict set round $name 1
            }
        }

        set reverted 0
        while {1} {
            set back {}
            foreach path_end [guarded_end_paths max] {
                foreach name [path_swaps $path_end $round 1] {
                    lappend back $name
                }
            }
            foreach name [electrical_violators $electrical_file] {
                if {[dict exists $round $name]} {
                    lappend back $name
                }
            }
            set back [lsort -unique $back]
            if {![llength $back]} break
            foreach name $back {
                step $name -1
                dict unset round $name
                dict set locked $name 1
                incr reverted
            }
        }
        puts [format "round %s up, margin %d ps: %d swapped, %d reverted" $from $margin \
                  [expr {[dict size $round] + $reverted}] $reverted]
    }
}

# Result
write_swaps $swap_file $swaps
set moved [dict create]
dict for {name masters} $swaps {
    lassign $masters original current
    dict incr moved "[string range $original [string last _ $original] end] to [string range $current [string last _ $current] end]"
}
puts "swapped: [dict size $swaps] cells ([join [lmap {key count} $moved {format "%s %d" $key $count}] ", "])"
summary recovered
save_outputs $out
