# Holds a placed level to its floorplan and scan targets

source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

proc area_of {block kinds} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in $kinds || ("CORE" in $kinds && [string match CORE* [$master getType]])} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

proc spare_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set area [expr {$area + [master_area [$inst getMaster]]}]
        }
    }
    return $area
}

# Where a net's signal comes from, through buffers
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} {
            return cell:$master
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

# Driver of a net through buffers: an input port, a cell's output pin or none
proc chain_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# Signal ports on one edge of the die, on the given layers
proc check_pin_side {patterns edge layers} {
    set die [[ord::get_db_block] getDieArea]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set base [regsub {\[\d+\]$} $name ""]
        set listed 0
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                set listed 1
            }
        }
        if {!$listed} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                switch $edge {
                    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                    east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                }
                if {!$on_edge || $layer ni $layers} {
                    fail "port $name is on $layer off the $edge edge"
                }
            }
        }
    }
}

if {[catch {
    read_db $out/$stage.odb
    set block [ord::get_db_block]
    set core [box_microns [$block getCoreArea]]
    set die [box_microns [$block getDieArea]]
    lassign $core core_left core_bottom core_right core_top
    set core_width [expr {$core_right - $core_left}]
    set core_height [expr {$core_top - $core_bottom}]
    set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
    set die_height [expr {[lindex $die 3] - [lindex $die 1]}]

    # Fault for the self-test: one spare removed, one resized, one input
    # taken off its tie and one moved 30 um, in memory only
    if {[info exists ::env(PLACED_FAULT)]} {
        if {$::env(PLACED_FAULT) ne "spares"} {
            error "unknown PLACED_FAULT $::env(PLACED_FAULT)"
        }
        set faults {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match spare_* $name]} continue
            set master [[$inst getMaster] getName]
            set fault [expr {[string match INVx1_* $master] ? "removed" :
                ([string match NAND2x1_* $master] ? "resized" : ([string match XOR2x1_* $master] ? "untied" :
                ([string match XNOR2x1_* $master] ? "moved" : "")))}]
            if {$fault eq "" || [dict exists $faults $fault]} continue
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            switch $fault {
                removed { odb::dbInst_destroy $inst }
                resized { $inst swapMaster [[ord::get_db] findMaster [string map {NAND2x1 NAND2x2} $master]] }
                untied { [$inst findITerm A] disconnect }
                moved {
                    lassign [$inst getLocation] x y
                    $inst setLocation [expr {$x + 30 * [$block getDbUnitsPerMicron]}] $y
                }
            }
            dict set faults $fault $name
        }
        if {[dict size $faults] != 4} {
            error "the fault found [dict size $faults] of 4 spare cells to break"
        }
        dict for {fault name} $faults {
            puts "fault: $name $fault"
        }
    }

    # Scan flip-flops
    # Every register but the spares is a scan flip-flop whose SE comes from
    # scan_en. The spares' flip-flops are checked with the spares below.
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            fail "[$inst getName] is a $master, not a scan flip-flop"
        }
        if {![string match SDF* $master] || [string match spare_* [$inst getName]]} continue
        lappend flops $inst
        set enable [source_of [[$inst findITerm SE] getNet]]
        if {$enable ne "port:scan_en"} {
            fail "SE of [$inst getName] comes from $enable"
        }
    }
    if {![llength $flops]} {
        fail "no scan flip-flops"
    }

    # Chains
    # Each scan output is traced back to its own scan input, through the
    # flip-flops' QN and SI and through the chains of hardened blocks. A chain
    # keeps to one clock and never ends on a synchronizer's first stage.
    set on_chain {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set members {}
        set crossings {}
        set clocks {}
        while 1 {
            lassign [chain_source $net] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_in\[$index\]"} {
                    fail "chain $index starts at port $object"
                }
                break
            }
            if {$kind ne "pin"} {
                fail "chain $index is broken at net [$net getName]"
                break
            }
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "QN"} {
                if {[dict exists $on_chain $inst]} {
                    fail "[$inst getName] is on chains [dict get $on_chain $inst] and $index"
                    break
                }
                dict set on_chain $inst $index
                lappend members $inst
                dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
                set net [[$inst findITerm SI] getNet]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
                lappend crossings [$inst getName]/$inner
                set net [[$inst findITerm scan_in\[$inner\]] getNet]
            } else {
                fail "chain $index reaches [$inst getName]/$pin"
                break
            }
        }
        if {[dict size $clocks] > 1} {
            fail "chain $index mixes clocks [dict keys $clocks]"
        }
        if {[llength $members] && [string match $synchronizer_first_stage [[lindex $members 0] getName]]} {
            fail "chain $index ends on synchronizer stage [[lindex $members 0] getName]"
        }
        puts [format "scan chain %d: %d flip-flops on %s%s" $index [llength $members] \
            [expr {[dict size $clocks] ? [dict keys $clocks] : "no clock"}] \
            [expr {[llength $crossings] ? ", through [join [lreverse $crossings] {, }]" : ""}]]
    }
    set unstitched [expr {[llength $flops] - [dict size $on_chain]}]
    if {$unstitched} {
        fail "$unstitched scan flip-flops are on no chain"
    }

    # Spare cells
    # Every group of the level's table is there with its own cells, masters
    # unchanged, every input on its tie-low net but the flip-flop's clock,
    # which is on the core clock, and every output open. All but the
    # flip-flops are dont_touch.
    source flow/$level/spares.tcl
    set group_cells 0
    set kinds {}
    foreach {kind master_name copies} $spare_group {
        incr group_cells $copies
        lappend kinds $kind
    }
    set kinds [join $kinds |]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    set total [dict size $found]
    set expected 0
    set core_box [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $spare_places {
        lassign $entry place count where clock
        set groups {}
        foreach name [dict keys $found] {
            if {[regexp "^spare_(${place}_.+)_($kinds)_\\d+\$" $name -> group]} {
                dict set groups $group 1
            }
        }
        if {[dict size $groups] != $count} {
            fail "spare place $place has [dict size $groups] groups, the table gives $count"
        }
        incr expected [expr {$count * $group_cells}]
        foreach group [lsort -dictionary [dict keys $groups]] {
            set low [$block findNet spare_${group}_low]
            if {$low eq "NULL"} {
                fail "spare group $group has no tie net spare_${group}_low"
                continue
            }
            foreach {kind master_name copies} $spare_group {
                for {set index 0} {$index < $copies} {incr index} {
                    set name spare_${group}_${kind}_$index
                    if {![dict exists $found $name]} {
                        fail "spare $name is missing"
                        continue
                    }
                    set inst [dict get $found $name]
                    set master [$inst getMaster]
                    if {[$master getName] ne $master_name} {
                        fail "spare $name is a [$master getName], not a $master_name"
                    }
                    set sequential [$master isSequential]
                    if {!$sequential && ![$inst isDoNotTouch]} {
                        fail "spare $name is not dont_touch"
                    }
                    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
                        fail "spare $name is [$inst getPlacementStatus]"
                    }
                    set box [$inst getBBox]
                    if {[$box xMin] < [$core_box xMin] || [$box xMax] > [$core_box xMax] ||
                        [$box yMin] < [$core_box yMin] || [$box yMax] > [$core_box yMax]} {
                        fail "spare $name lies outside the core"
                    }
                    foreach iterm [$inst getITerms] {
                        set type [[$iterm getMTerm] getSigType]
                        if {$type in {POWER GROUND}} continue
                        set pin [[$iterm getMTerm] getName]
                        set net [$iterm getNet]
                        if {$type eq "CLOCK"} {
                            if {$net eq "NULL" || [clock_source $net] ne $clock} {
                                fail "spare $name/$pin is not on $clock"
                            }
                        } elseif {[$iterm isInputSignal]} {
                            if {$net ne $low} {
                                fail "spare $name/$pin is not on spare_${group}_low"
                            }
                        } elseif {[string match TIELO* [$master getName]]} {
                            if {$net ne $low} {
                                fail "spare $name does not drive spare_${group}_low"
                            }
                        } elseif {$net ne "NULL"} {
                            fail "spare $name/$pin drives [$net getName]"
                        }
                    }
                    dict unset found $name
                }
            }

            # A group stands together, and beside the registers that anchor
            # its place, within 20 um
            set xs {}
            set ys {}
            foreach inst [$block getInsts] {
                if {![string match spare_${group}_* [$inst getName]]} continue
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
            if {![llength $xs]} continue
            set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
            set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set anchor ""
            if {$where ni {grid spine}} {
                foreach inst [$block getInsts] {
                    set name [$inst getName]
                    if {[string match spare_* $name]} continue
                    foreach pattern $where {
                        if {![string match $pattern $name]} continue
                        set box [$inst getBBox]
                        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x,
                                                  ([$box yMin] + [$box yMax]) / 2.0 - $centre_y) / $dbu}]
                        if {$anchor eq "" || $distance < $anchor} {
                            set anchor $distance
                        }
                        break
                    }
                }
            }
            puts [format "spare group %s: %.1f um across%s" $group $spread \
                [expr {$anchor eq "" ? "" : [format ", %.1f um from its nearest anchor register" $anchor]}]]
            if {$spread > 20.0} {
                fail [format "spare group %s spreads over %.1f um" $group $spread]
            }
            if {$anchor ne "" && $anchor > 20.0} {
                fail [format "spare group %s stands %.1f um from its nearest anchor register" $group $anchor]
            }
        }
    }
    foreach name [dict keys $found] {
        fail "$name is not in the spare table"
    }
    puts [format "spare cells: %d, the table gives %d in %d places, %.1f um2" $total $expected \
        [llength $spare_places] [spare_area $block]]

    # Routing layers
    set top_layer [lindex $signal_layers 1]
    set block_top [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
    if {$block_top ne $top_layer} {
        fail "signal routing ends on $block_top, not $top_layer"
    }

    source flow/$level/check.tcl
} message]} {
    fail "could not run: $message"
}

if {[llength $failures]} {
    puts "check_placed: [llength $failures] failures in $level $stage"
    exit 1
}
puts "check_placed: $level $stage passed"
