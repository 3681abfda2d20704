# A metal-only change against its base: outside the touched nets, every
# wire, cell and attribute must be the same. BEFORE_DB and AFTER_DB name the
# databases, NETS the touched nets and LABEL the check; with HELD_SELFTEST=1
# one held net loses its wire in the second database, which must fail.

set label $::env(LABEL)

proc database {file} {
    if {![file exists $file]} {
        puts "CHECK held_routes_$::label FAIL not run: no database $file"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Raw wire data: every opcode and operand, vias and layers by their numbers
proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    return $data
}

proc special_wires {net} {
    set lines {}
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set shape "via [$via getName]"
            } else {
                set shape "[[$box getTechLayer] getName]"
            }
            lappend lines "$shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        }
    }
    return [lsort $lines]
}

proc net_record {net} {
    set rule [$net getNonDefaultRule]
    return [list \
        type [$net getSigType] special [$net isSpecial] dont_touch [$net isDoNotTouch] \
        rule [expr {$rule eq "NULL" ? "" : [$rule getName]}] \
        pins [lsort [concat [lmap iterm [$net getITerms] {pin_name $iterm}] \
            [lmap bterm [$net getBTerms] {$bterm getName}]]]]
}

proc cell_record {inst} {
    return [list master [[$inst getMaster] getName] location [$inst getLocation] \
        orient [$inst getOrient] status [$inst getPlacementStatus]]
}

# Rows, non-default rules, block vias and pin shapes
proc block_record {block} {
    set lines {}
    foreach row [$block getRows] {
        lappend lines "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]"
    }
    set layers [[[$block getDataBase] getTech] getLayers]
    foreach rule [$block getNonDefaultRules] {
        foreach layer $layers {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                lappend lines "rule [$rule getName] [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]"
            }
        }
    }
    foreach via [$block getVias] {
        lappend lines "via [$via getName] [llength [$via getBoxes]]"
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]"
            }
        }
    }
    set die [$block getDieArea]
    lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    lappend lines "regions [llength [$block getRegions]] groups [llength [$block getGroups]]"
    lappend lines "blockages [llength [$block getBlockages]] obstructions [llength [$block getObstructions]]"
    return [lsort $lines]
}

set before [database $::env(BEFORE_DB)]
set after [database $::env(AFTER_DB)]

set touched {}
set channel [open $::env(NETS)]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name ne ""} {
        dict set touched $name 1
    }
}
close $channel
if {![dict size $touched]} {
    puts "CHECK held_routes_$label FAIL no touched net in $::env(NETS)"
    exit 1
}

if {[info exists ::env(HELD_SELFTEST)]} {
    foreach net [$after getNets] {
        if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "fault: wire of [$net getName] removed"
            break
        }
    }
}

set differences {}
proc differ {text} {
    lappend ::differences $text
}

# Nets
set held 0
set held_wires 0
foreach net [$before getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    set other [$after findNet $name]
    if {$other eq "NULL"} {
        differ "net $name is missing"
        continue
    }
    incr held
    if {[net_record $net] ne [net_record $other]} {
        differ "net $name: [net_record $net] against [net_record $other]"
    }
    set data [wire_data $net]
    if {$data ne [wire_data $other]} {
        differ "net $name: wires differ ([llength $data] against [llength [wire_data $other]] words)"
    } elseif {[llength $data]} {
        incr held_wires
    }
    if {[special_wires $net] ne [special_wires $other]} {
        differ "net $name: special wires differ"
    }
}
foreach net [$after getNets] {
    set name [$net getName]
    if {![dict exists $touched $name] && [$before findNet $name] eq "NULL"} {
        differ "net $name is new"
    }
}
set routed 0
dict for {name flag} $touched {
    set net [$after findNet $name]
    if {$net eq "NULL"} {
        differ "touched net $name is missing"
    } elseif {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# Cells
# A cell with a pin on a touched net may lose its dont_touch, since a spare
# that the change uses is no longer a spare.
set cells 0
set released 0
foreach inst [$before getInsts] {
    set name [$inst getName]
    set other [$after findInst $name]
    if {$other eq "NULL"} {
        differ "cell $name is missing"
        continue
    }
    incr cells
    if {[cell_record $inst] ne [cell_record $other]} {
        differ "cell $name: [cell_record $inst] against [cell_record $other]"
    }
    if {[$inst isDoNotTouch] != [$other isDoNotTouch]} {
        set on_touched 0
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
                set on_touched 1
            }
        }
        if {$on_touched && ![$other isDoNotTouch]} {
            incr released
        } else {
            differ "cell $name: dont_touch [$inst isDoNotTouch] against [$other isDoNotTouch]"
        }
    }
}
foreach inst [$after getInsts] {
    if {[$before findInst [$inst getName]] eq "NULL"} {
        differ "cell [$inst getName] is new"
    }
}

# Block
set lines [block_record $before]
set other_lines [block_record $after]
foreach line $lines {
    if {[lsearch -sorted -exact $other_lines $line] < 0} {
        differ "first only: $line"
    }
}
foreach line $other_lines {
    if {[lsearch -sorted -exact $lines $line] < 0} {
        differ "second only: $line"
    }
}

puts [format "held routes %s: %d held nets (%d with wires), %d touched nets (%d with wires in the second), %d cells (%d spares released), %d rows, vias, rules and pin shapes" \
    $label $held $held_wires [dict size $touched] $routed $cells $released [llength $lines]]
foreach line [lrange $differences 0 19] {
    puts "  $line"
}
if {[llength $differences]} {
    puts "CHECK held_routes_$label FAIL [llength $differences] differences outside the touched nets"
    exit 1
}
puts "CHECK held_routes_$label PASS held nets, cells and block unchanged"
