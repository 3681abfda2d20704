# Touched nets' wires from the held routing session, written into the
# patched database itself

source flow/eco/wires.tcl
read_db $::env(ECO_PATCHED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return $layer
}

set channel [open $::env(ECO_WIRES)]
set lines [split [string trim [read $channel]] \n]
close $channel

# Held nets that the routing session had to release lose their old wires
set channel [open $::env(ECO_RELEASED)]
set released [split [string trim [read $channel]] \n]
close $channel
foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "released net $name has no wires in $::env(ECO_PATCHED)"
    }
    odb::dbWire_destroy [$net getWire]
}

set spliced 0
foreach line $lines {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in $::env(ECO_PATCHED)"
    }
    if {[$net getWire] ne "NULL"} {
        error "net $name already has wires in $::env(ECO_PATCHED)"
    }

    # Junction numbers of the scratch wire, mapped to the new wire's own
    set junctions {}
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach step $steps {
        set operands [lrange $step 1 end]
        switch [lindex $step 0] {
            path {
                lassign $operands layer_name type rule
                set layer [layer $layer_name]
                if {$rule eq ""} {
                    $encoder newPath $layer $type
                } else {
                    set ndr [$block findNonDefaultRule $rule]
                    if {$ndr eq "NULL"} {
                        error "net $name: no non-default rule $rule"
                    }
                    $encoder newPath $layer $type [$ndr getLayerRule $layer]
                }
            }
            junction {
                lassign $operands junction type rule
                if {$rule ne ""} {
                    error "net $name: a branch with a non-default rule is not carried"
                }
                $encoder newPath [dict get $junctions $junction] $type
            }
            short {
                lassign $operands junction layer type rule
                if {$rule ne ""} {
                    error "net $name: a short with a non-default rule is not carried"
                }
                $encoder newPathShort [dict get $junctions $junction] [layer $layer] $type
            }
            virtual {
                lassign $operands junction layer type rule
                if {$rule ne ""} {
                    error "net $name: a virtual wire with a non-default rule is not carried"
                }
                $encoder newPathVirtualWire [dict get $junctions $junction] [layer $layer] $type
            }
            point {
                lassign $operands junction x y extension
                if {$extension eq ""} {
                    dict set junctions $junction [$encoder addPoint $x $y]
                } else {
                    dict set junctions $junction [$encoder addPoint $x $y $extension]
                }
            }
            tech_via {
                lassign $operands junction via_name
                set via [$tech findVia $via_name]
                if {$via eq "NULL"} {
                    error "net $name: no via $via_name in the technology"
                }
                dict set junctions $junction [$encoder addTechVia $via]
            }
            via {
                lassign $operands junction via_name
                set via [$block findVia $via_name]
                if {$via eq "NULL"} {
                    error "net $name: no via $via_name in $::env(ECO_PATCHED)"
                }
                dict set junctions $junction [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}$operands
            }
            iterm {
                lassign $operands inst_name pin
                $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $operands 0]]
            }
        }
    }
    $encoder end

    # The new wire must read back step for step as the routed one
    if {[wire_steps $wire] ne $steps} {
        error "net $name: the spliced wire differs from the routed one"
    }
    incr spliced
}

# Antennas on the spliced wires
set antennas 0
foreach line $lines {
    incr antennas [check_antennas -net [lindex $line 0]]
}
if {$antennas} {
    error "splice: $antennas touched nets over the antenna ratio in the patched database"
}

write_db $::env(ECO_ROUTED)
puts "splice: $spliced nets' wires written into $::env(ECO_ROUTED), [llength $released] of them released held nets"
