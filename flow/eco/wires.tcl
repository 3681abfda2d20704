# Routed wires as lists of shapes and as lists of steps by name

# Steps of a wire as the decoder reads them
set step_kinds [dict create \
    $odb::dbWireDecoder_PATH path \
    $odb::dbWireDecoder_JUNCTION junction \
    $odb::dbWireDecoder_SHORT short \
    $odb::dbWireDecoder_VWIRE virtual \
    $odb::dbWireDecoder_POINT point \
    $odb::dbWireDecoder_POINT_EXT point_ext \
    $odb::dbWireDecoder_VIA via \
    $odb::dbWireDecoder_TECH_VIA tech_via \
    $odb::dbWireDecoder_RECT rect \
    $odb::dbWireDecoder_ITERM iterm \
    $odb::dbWireDecoder_BTERM bterm \
    $odb::dbWireDecoder_RULE rule \
    $odb::dbWireDecoder_END_DECODE end]

# Shapes of a routed wire
# The path iterator gives segments and vias but leaves out the small patches
# that the router adds (RECT), which are read from the wire's own data as
# offsets from the last point.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via {*}[$shape getViaXY]]
            } else {
                set box [$shape getBox]
                lappend shapes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set kind [dict get $::step_kinds [$decoder next]]] ne "end"} {
        if {$kind in {point point_ext}} {
            lassign [$decoder getPoint] x y
        } elseif {$kind eq "rect"} {
            set index [$decoder getJunctionId]
            lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] x1 y1 x2 y2
            lappend shapes [list rect [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $shapes
}

# Steps of a wire, with layers, vias and rules by name, so that another
# database of the same technology can encode the same wire again
proc wire_steps {wire} {
    set steps {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set kind [dict get $::step_kinds [$decoder next]]] ne "end"} {
        set rule ""
        if {$kind in {path junction short virtual} && [dict get $::step_kinds [$decoder peek]] eq "rule"} {
            $decoder next
            set rule [[[$decoder getRule] getNonDefaultRule] getName]
        }
        switch $kind {
            path {
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] $rule]
            }
            junction {
                lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType] $rule]
            }
            short - virtual {
                lappend steps [list $kind [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] $rule]
            }
            point {
                lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            }
            point_ext {
                lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            tech_via {
                lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            }
            via {
                lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            }
            rect {
                set index [$decoder getJunctionId]
                lappend steps [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}]]
            }
            iterm {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            bterm {
                lappend steps [list bterm [[$decoder getBTerm] getName]]
            }
            default {
                error "net [[$wire getNet] getName]: wire step $kind is not carried"
            }
        }
    }
    return $steps
}
