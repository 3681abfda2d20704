# Guard of the Vt recovery in one mode at one corner: swaps on paths that
# lost their margin go back to the closed design's masters

source flow/eco/vt_session.tcl
set action $::env(VT_ACTION)
set swap_file $::env(VT_SWAPS)
set swaps [read_swaps $swap_file]

# Setup keeps the guard at every corner, but SS binds
proc lost_margin {min_max} {
    global swaps
    set found {}
    foreach path_end [guarded_end_paths $min_max] {
        lappend found {*}[path_swaps $path_end $swaps 1]
    }
    return [lsort -unique $found]
}

proc revert {names} {
    global swaps reverted
    foreach name $names {
        replace_cell $name [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
        incr reverted
    }
}

proc guard {min_max} {
    global action design mode corner_name
    while {[llength [set lost [lost_margin $min_max]]]} {
        if {$action eq "check"} {
            puts "CHECK vt_guard_${design}_${mode}_$corner_name FAIL: [llength $lost] swapped cells on or beside $min_max paths below the guard, first [lindex $lost 0]"
            exit 1
        }
        revert $lost
    }
}

set reverted 0

# No spare cell is swapped
set spares [lmap name [dict keys $swaps] {expr {[string match spare_* $name] ? $name : [continue]}}]
if {[llength $spares] && $action eq "check"} {
    puts "CHECK vt_guard_${design}_${mode}_$corner_name FAIL: [llength $spares] spare cells swapped, first [lindex $spares 0]"
    exit 1
}
if {$action eq "revert"} {
    revert $spares
}

if {$action ne "report"} {
    guard max

    # Edges and capacitance
    set drivers [electrical_violators $::env(VT_OUT)/vt_electrical_${mode}_$corner_name.txt]
    set swapped_drivers [lmap name $drivers {expr {[dict exists $swaps $name] ? $name : [continue]}}]
    if {[llength $swapped_drivers] && $action eq "check"} {
        puts "CHECK vt_guard_${design}_${mode}_$corner_name FAIL: [llength $swapped_drivers] swapped drivers over an edge or capacitance limit"
        exit 1
    }
    revert $swapped_drivers
}
if {$action ne "report"} {
    guard min
}

summary [expr {$action eq "report" ? "closed" : "recovered"}]
if {$action eq "check"} {
    puts "CHECK vt_guard_${design}_${mode}_$corner_name PASS: [dict size $swaps] swapped cells, every path through or beside them above the guard"
} elseif {$action eq "revert"} {
    puts "guard: $reverted swaps reverted"
    if {$reverted} {
        write_swaps $swap_file $swaps
        save_outputs $::env(VT_OUT)
    }
}
