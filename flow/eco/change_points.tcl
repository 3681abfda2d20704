# Spares, tapped nets, changed registers and the scan chain of the ECO's
# base database, written as lines for eco/assign.py

read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {box} {
    return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc find_object {kind name} {
    set found [$::block find$kind $name]
    if {$found eq "NULL"} {
        set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$found eq "NULL"} {
        error "no $kind $name in $::env(DATABASE)"
    }
    return $found
}

set out [open $::env(POINTS) w]

# Spares with their use: a spare is free while every input is on its tie net
# and its output is open
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set free 0 }
        } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || ![string match spare_* [$net getName]]} { set free 0 }
        }
    }
    set clock ""
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set clock [[$pin getNet] getName]
    }
    puts $out "spare $name [[$inst getMaster] getName] [centre [$inst getBBox]] $free $clock"
}

# Pins of the tapped nets and of the changed registers
set requests [open $::env(REQUESTS)]
while {[gets $requests line] >= 0} {
    lassign $line kind name
    if {$kind eq "net"} {
        set net [find_object Net $name]
        foreach iterm [$net getITerms] {
            set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
            puts $out "pin $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [centre [$iterm getBBox]] $direction"
        }
        foreach bterm [$net getBTerms] {
            puts $out "port $name [$bterm getName]"
        }
    } elseif {$kind eq "inst"} {
        set inst [find_object Inst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            puts $out "register $name [[$iterm getMTerm] getName] [centre [$iterm getBBox]] $net_name"
        }
    }
}
close $requests

# Links of the clk chain: the net on each scan input and the flop before it,
# through any buffers on the way
proc next_scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[next_scan_inputs [$output getNet]]
            }
        }
    }
    return $found
}
set chain $::env(CHAIN)
set previous scan_in\[$chain\]
set net [[$block findBTerm scan_in\[$chain\]] getNet]
set length 0
while {1} {
    set loads [next_scan_inputs $net]
    if {[llength $loads] != 1} break
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set se [[$inst findITerm SE] getNet]
    puts $out "link $previous [$inst getName] [[$iterm getNet] getName] [centre [$iterm getBBox]] [$se getName]"
    incr length
    set previous [$inst getName]
    set net [[$inst findITerm QN] getNet]
}
puts $out "chain $chain $length $previous"
close $out
