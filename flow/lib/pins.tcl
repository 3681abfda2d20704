# Signal ports placed by name along the die's edges

# Signal ports whose names match pattern, in natural bus order
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[string match $pattern [regsub {\[\d+\]$} $name ""]]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the ports of the pattern groups, in order, over the span (fractions of
# the edge) of one die edge, each on the nearest track of the layer.
proc place_edge_pins {edge layer patterns {span {0.05 0.95}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set names {}
    foreach pattern $patterns {
        set found [ports_matching $pattern]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }

    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [microns [$tech_layer getWidth]]
    set depth 0.384
    set horizontal [expr {$edge in {north south}}]
    if {$horizontal} {
        set low [microns [$die xMin]]
        set high [microns [$die xMax]]
        set size [list $width $depth]
    } else {
        set low [microns [$die yMin]]
        set high [microns [$die yMax]]
        set size [list $depth $width]
    }
    lassign $span first last
    set start [expr {$low + $first * ($high - $low)}]
    set step [expr {($last - $first) * ($high - $low) / max(1, [llength $names] - 1)}]
    set pitch [microns [$tech_layer getPitch]]
    if {$step < 2 * $pitch} {
        error "[llength $names] ports do not fit the $edge edge on $layer"
    }

    # Each pin is snapped to its track, which place_pin reports for every one.
    suppress_message PPL 70
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        switch $edge {
            north { set location [list $along [microns [$die yMax]]] }
            south { set location [list $along [microns [$die yMin]]] }
            east  { set location [list [microns [$die xMax]] $along] }
            west  { set location [list [microns [$die xMin]] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    unsuppress_message PPL 70
    return $names
}

proc check_all_pins_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "port [$bterm getName] has no place"
        }
    }
}
