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

    # Scan flip-flops
    # Every register is a scan flip-flop whose SE comes from scan_en.
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            fail "[$inst getName] is a $master, not a scan flip-flop"
        }
        if {![string match SDF* $master]} continue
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
