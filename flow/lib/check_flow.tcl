# Fails a stage's database on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply

source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

if {[catch {
    read_corners
    read_db $out/$stage.odb
    set block [ord::get_db_block]

    # Constraints as read
    # Every warning while the SDC is read (an object not found, above all) fails.
    utl::redirectStringBegin
    read_sdc constraints/$design.sdc
    set messages [utl::redirectStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR} $line]} {
            fail "SDC: $line"
        }
    }

    # Endpoints
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set messages [string trim [utl::redirectStringEnd]]
    if {$messages ne ""} {
        foreach line [lrange [split $messages \n] 0 20] {
            fail "timing: $line"
        }
    }

    # Macros
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }

    # Standard cells
    utl::redirectStringBegin
    set illegal [catch {check_placement} message]
    set report [utl::redirectStringEnd]
    if {$illegal} {
        fail "placement: $message"
    }

    # Supplies
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "grid of $net: $message"
        }
    }
} message]} {
    fail "could not run: $message"
}

if {[llength $failures]} {
    puts "check_flow: [llength $failures] failures in $level $stage"
    exit 1
}
puts "check_flow: $level $stage passed"
