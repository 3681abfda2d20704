# Routing of a metal-only change's touched nets, every other net held

source flow/lib/common.tcl
source flow/eco/wires.tcl
set patched $::env(ECO_PATCHED)
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Scratch design from DEF
# Read from the .odb, with its other nets made special, the tile's patched
# database stopped pin access with a segmentation fault. Read from a DEF of
# the same database, it routed, so the scratch session works from a DEF.
set source [odb::dbDatabase_create]
odb::read_db $source $patched
set scratch_def $reports/scratch.def
odb::write_def [[$source getChip] getBlock] $scratch_def
odb::dbDatabase_destroy $source

read_physical
read_def $scratch_def
set block [ord::get_db_block]

set touched {}
set channel [open $::env(ECO_NETS)]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in $patched"
    }
    if {[$net getWire] ne "NULL"} {
        error "touched net $name still has wires in $patched"
    }
    dict set touched $name $net
}
close $channel
if {![dict size $touched]} {
    error "no touched net in $::env(ECO_NETS)"
}

# Held nets
# Every other net becomes special with its wires as special wires, so that
# the router sees them as fixed shapes and neither routes nor moves them.
# A clock net's wires are held one spacing wider on each side, so that new
# wires keep twice the spacing from them: at minimum spacing, run 34's new
# wires added up to 0.8 fF to 77 clock nets and moved a clock arrival by
# 1.4 ps, which took setup at SS from +10.1 to +8.9 ps.
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                if {$clock} {
                    set space [$layer getSpacing]
                    lassign [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]] \
                        x1 y1 x2 y2
                }
                odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held routing: [dict size $touched] touched nets, $held held nets with $held_shapes shapes"

# Held signal nets that the router names in a violation with a touched net
proc blocking_nets {report} {
    global block touched
    set blockers {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![string match *srcs:* $line]} continue
        set names [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
        if {![llength [lmap name $names {expr {[dict exists $touched $name] ? $name : [continue]}}]]} continue
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                dict set blockers $name $net
            }
        }
    }
    close $channel
    return $blockers
}

# Global and detailed routes
# A held wire over a touched pin can leave a short that no iteration of the
# router mends (two of the 120 touched nets of a 20-group trial on the tile,
# each on M2 over a spare's output). The held signal nets that the router
# names in such violations are then released: their special wires go, and
# they are routed again with the touched nets. Clock nets are never released.
# Pin access is found again for each attempt, since the global routes of a
# released net missed its pins otherwise (DRT-0218). The first attempt stops
# after 8 iterations: on the unit's trial (run 33) its last 7 violations
# stood from the 6th iteration on, and the 10 after it took 11 minutes.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set released {}
foreach attempt {1 2} {
    pin_access
    global_route -congestion_report_file $reports/congestion_$attempt.rpt -verbose
    detailed_route -output_drc $reports/drc_$attempt.rpt -droute_end_iter [expr {$attempt == 1 ? 8 : 64}] -verbose 1
    set violations [detailed_route_num_drvs]
    puts "held routing: detailed route $attempt left $violations violations"
    if {$violations == 0 || $attempt == 2} break

    set blockers [blocking_nets $reports/drc_$attempt.rpt]
    if {![dict size $blockers]} break
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    dict for {name net} $blockers {
        $net destroySWires
        $net clearSpecial
        dict set touched $name $net
        lappend released $name
    }
    puts "held routing: [dict size $blockers] held nets released: [dict keys $blockers]"
}
set channel [open $::env(ECO_RELEASED) w]
puts -nonewline $channel [join [lmap name $released {string cat $name \n}] ""]
close $channel

# Antennas of the new wires
set antennas 0
dict for {name net} $touched {
    incr antennas [check_antennas -net $name]
}
puts "held routing: $antennas touched nets over the antenna ratio"

# Touched nets' wires, for the splice into the patched database
set unrouted {}
set lines {}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend unrouted $name
        }
        continue
    }
    lappend lines [list $name [wire_steps $wire]]
}

set status [expr {$violations == 0 && $antennas == 0 && ![llength $unrouted]}]
set wires_file $::env(ECO_WIRES)
if {!$status} {
    set wires_file [file rootname $wires_file]_failed[file extension $wires_file]
}
set channel [open $wires_file w]
puts $channel [join $lines \n]
close $channel

if {[llength $unrouted]} {
    error "held routing: touched nets left without wires: $unrouted"
}
if {!$status} {
    error "held routing: $violations violations and $antennas antenna nets, see $reports and $wires_file"
}
puts "held routing: [llength $lines] touched nets routed, wires in $wires_file"
