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
    # Every register is a scan flip-flop whose SE comes from scan_en. Until the
    # chains are stitched, SI is tied low.
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            fail "[$inst getName] is a $master, not a scan flip-flop"
        }
        if {![string match SDF* $master]} continue
        incr flops
        set enable [source_of [[$inst findITerm SE] getNet]]
        if {$enable ne "port:scan_en"} {
            fail "SE of [$inst getName] comes from $enable"
        }
        set shift_input [source_of [[$inst findITerm SI] getNet]]
        if {$shift_input ne "cell:$tie_low_cell"} {
            fail "SI of [$inst getName] comes from $shift_input"
        }
    }
    if {!$flops} {
        fail "no scan flip-flops"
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
