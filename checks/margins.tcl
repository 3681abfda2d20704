# Timing margins of one level, closed or recovered, against the flow's own
# targets (specification, section Timing margins)

set modes {func shift}
set corners {ss tt ff}
set time_limit 1800

proc view {variable default} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return $default
}

# Level, its folder and, for the unit, the tile level whose views it reads
set level [view MARGIN_LEVEL ""]
set name margins_$level
set design [regsub {_vt$} $level ""]
set folder [view MARGIN_FOLDER build/$level]
set tile_views [view MARGIN_TILE_VIEWS build/[regsub {^ewu} $level ewu_tile]]
# The kit's Liberty without the clock gates' when conditions, as sign-off
# reads it, in the copy that the Vt recovery makes
set kit [view MARGIN_KIT build/ewu_tile_vt/kit]
set work build/checks/margins/$level

# Targets (ps)
set setup_target 10.0
set hold_target 5.0
set data_edge_target 290.0
set clock_pin_edge_target 54.0

proc picoseconds {value} {
    return [expr {$value * [sta::unit_scale time] / 1e-12}]
}

proc edge {object} {
    set value [get_property $object slew_max]
    if {$value eq "" || abs($value) > 1e6} {
        error "no edge at [get_full_name $object]"
    }
    return [picoseconds $value]
}

# Edges at the pins of registers, clock gates, memories and tiles that the
# clock reaches as a clock, and at every pin and port outside the clock
# network, each slowest first
proc pin_edges {} {
    set clock {}
    set data {}
    foreach pin [get_pins -hierarchical *] {
        set value [edge $pin]
        if {[llength [get_property $pin clocks]]} {
            if {[get_property $pin is_clock]} {
                lappend clock [list $value [get_full_name $pin]]
            }
        } else {
            lappend data [list $value [get_full_name $pin]]
        }
    }
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        lappend data [list [edge $port] [get_full_name $port]]
    }
    if {![llength $clock] || ![llength $data]} {
        error "no edge found at a clock pin or a data pin"
    }
    return [list [lsort -real -decreasing -index 0 $clock] [lsort -real -decreasing -index 0 $data]]
}

proc slowest_edges {} {
    lassign [pin_edges] clock data
    return [concat [lindex $clock 0] [lindex $data 0]]
}

# The driver of a pin swapped for the strongest equivalent cell that takes
# the pin's edge past the target and past its edge now, if there is one
proc weaken_driver {pin_name target} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
    } else {
        set pin [get_ports $pin_name]
        set net [get_nets -quiet $pin_name]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return 0
    }
    set cell [get_cells -of_objects $driver]
    set original [get_lib_cells -of_objects $cell]
    sta::make_equiv_cells [get_libs [lindex [split [get_full_name $original] /] 0]]
    set floor [expr {max($target, [edge $pin])}]
    set chosen ""
    foreach candidate [sta::find_equiv_cells $original] {
        replace_cell $cell $candidate
        set value [edge $pin]
        if {$value > $floor && ($chosen eq "" || $value < $chosen_edge)} {
            set chosen $candidate
            set chosen_edge $value
        }
    }
    if {$chosen eq ""} {
        replace_cell $cell $original
        return 0
    }
    replace_cell $cell $chosen
    puts [format "fault: %s from %s to %s, %.1f ps at %s" [get_full_name $cell] [get_name $original] \
              [get_name $chosen] [edge $pin] $pin_name]
    return 1
}

# The first of the slowest pins whose driver can be weakened past the target
proc weaken_slowest {edges target} {
    foreach item [lrange $edges 0 49] {
        if {[weaken_driver [lindex $item 1] $target]} {
            return
        }
    }
    error "no driver of the 50 slowest pins can be weakened past $target ps"
}

proc worst_path {min_max} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if {$ends eq ""} {
        error "no constrained $min_max path"
    }
    # A path end is gone once the next query is made, so it is read first.
    set end [lindex $ends 0]
    set slack [picoseconds [get_property $end slack]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set checked [picoseconds [worst_slack -$min_max]]
    if {abs($slack - $checked) > 0.05} {
        error [format "worst %s path %.2f ps, worst slack %.2f ps" $min_max $slack $checked]
    }
    return [list $slack $endpoint]
}

# One session of one mode and one corner, started by the run below
if {[info exists ::env(MARGIN_MODE)]} {
    if {[catch {
        set mode $::env(MARGIN_MODE)
        set corner $::env(MARGIN_CORNER)
        source checks/sta_session.tcl
        sta::set_thread_count [view THREADS 4]
        set spef $folder/final.spef
        if {$design eq "ewu"} {
            read_unit_with_views $corner $tile_views $folder/final.v $spef $kit
        } else {
            read_corner_libraries $corner $kit
            read_verilog $folder/final.v
            link_design $design
            read_spef $spef
        }
        read_mode_as_signoff constraints/${design}_$mode.sdc $spef

        # Faults of the self-test: the driver of one of the slowest clock
        # pins and of one of the slowest data pins swapped for the strongest
        # equivalent cell that takes the edge past its target, then the clocks' setup and hold
        # uncertainty moved from the SDC's 28 and 8 ps until setup holds
        # 5 ps and hold 2 ps, inside sign-off's limits
        if {[info exists ::env(MARGIN_FAULT)]} {
            lassign [pin_edges] clock_edges data_edges
            weaken_slowest $clock_edges $clock_pin_edge_target
            weaken_slowest $data_edges $data_edge_target
            lassign [worst_path max] setup
            lassign [worst_path min] hold
            foreach clock [all_clocks] {
                set_clock_uncertainty -setup [expr {28 + $setup - 5.0}] $clock
                set_clock_uncertainty -hold [expr {8 + $hold - 2.0}] $clock
            }
            puts [format "fault: uncertainty moved by %+.1f ps for setup and %+.1f ps for hold" \
                      [expr {$setup - 5.0}] [expr {$hold - 2.0}]]
        }

        lassign [worst_path max] setup setup_end
        lassign [worst_path min] hold hold_end
        lassign [slowest_edges] clock_edge clock_pin data_edge data_pin
        puts [format "MARGIN %s %s setup %.2f %s" $mode $corner $setup $setup_end]
        puts [format "MARGIN %s %s hold %.2f %s" $mode $corner $hold $hold_end]
        puts [format "MARGIN %s %s clock_pin_edge %.2f %s" $mode $corner $clock_edge $clock_pin]
        puts [format "MARGIN %s %s data_edge %.2f %s" $mode $corner $data_edge $data_pin]
    } message]} {
        puts "session error: $message"
        exit 1
    }
    exit 0
}

set selftest [info exists ::env(MARGIN_SELFTEST)]
proc fail_to_run {message} {
    puts "[expr {$::selftest ? "SELFTEST" : "CHECK"}] $::name FAIL not run: $message"
    exit 1
}

if {[catch {
    if {$level ni {ewu_tile ewu_tile_vt ewu ewu_vt}} {
        error "MARGIN_LEVEL is '$level', not a level"
    }
    set inputs [list $folder/final.v $folder/final.spef constraints/${design}_func.sdc \
                    constraints/${design}_shift.sdc $kit/copied]
    if {$design eq "ewu"} {
        foreach corner $corners {
            lappend inputs $tile_views/ewu_tile_$corner.lib
        }
    }
    foreach path $inputs {
        if {![file exists $path]} {
            error "$path is missing"
        }
    }
    file mkdir $work
} message]} {
    fail_to_run $message
}

# Sessions, one at a time
# Each mode and corner is loaded alone, as sign-off times them.
proc run_session {mode corner log} {
    global time_limit
    set ::env(MARGIN_MODE) $mode
    set ::env(MARGIN_CORNER) $corner
    file delete $log
    set failed [catch {exec timeout $time_limit [info nameofexecutable] -no_init -no_splash -exit \
                           [file normalize [info script]] >& $log} message]
    unset ::env(MARGIN_MODE) ::env(MARGIN_CORNER)
    if {$failed} {
        error "the $mode $corner session failed ($message), see $log"
    }
    set figures {}
    set input [open $log]
    while {[gets $input line] >= 0} {
        if {[regexp "^MARGIN $mode $corner (\\S+) (\\S+) (\\S+)$" $line -> figure value where]} {
            dict set figures $figure [list $value $where]
        }
    }
    close $input
    foreach figure {setup hold clock_pin_edge data_edge} {
        if {![dict exists $figures $figure]} {
            error "the $mode $corner session gave no $figure figure, see $log"
        }
    }
    return $figures
}

# Self-test: the faults at SS and TT in func, which must fail every target
# that they touch
if {$selftest} {
    set ::env(MARGIN_FAULT) 1
    if {[catch {
        set slow [run_session func ss $work/selftest_func_ss.log]
        set typical [run_session func tt $work/selftest_func_tt.log]
    } message]} {
        fail_to_run $message
    }
    set caught {}
    if {[lindex [dict get $slow setup] 0] < $setup_target} { lappend caught setup }
    if {[lindex [dict get $slow hold] 0] < $hold_target} { lappend caught hold }
    if {[lindex [dict get $slow data_edge] 0] > $data_edge_target} { lappend caught data_edge }
    if {[lindex [dict get $typical clock_pin_edge] 0] > $clock_pin_edge_target} { lappend caught clock_pin_edge }
    puts [format "CHECK %s_fault FAIL setup_ss_ps=%.1f hold_ss_ps=%.1f data_edge_ss_ps=%.1f clock_pin_edge_tt_ps=%.1f" $name \
              [lindex [dict get $slow setup] 0] [lindex [dict get $slow hold] 0] \
              [lindex [dict get $slow data_edge] 0] [lindex [dict get $typical clock_pin_edge] 0]]
    set passed [expr {[llength $caught] == 4}]
    puts "SELFTEST $name [expr {$passed ? "PASS" : "FAIL"}] caught: [join $caught ", "]"
    exit [expr {$passed ? 0 : 1}]
}

set results {}
if {[catch {
    foreach mode $modes {
        foreach corner $corners {
            set figures [run_session $mode $corner $work/${mode}_$corner.log]
            dict set results $mode $corner $figures
            dict for {figure found} $figures {
                lassign $found value where
                puts [format "%s %s %s: %s %.1f ps at %s" $level $mode $corner $figure $value $where]
            }
        }
    }
} message]} {
    fail_to_run $message
}

# Worst of the modes for each figure and corner that has a target
proc worst {figure corner kind} {
    global modes results
    set values [lmap mode $modes {lindex [dict get $results $mode $corner $figure] 0}]
    return [expr {$kind eq "least" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

set checked [list \
    setup_ss_ps [worst setup ss least] >= $setup_target \
    hold_ss_ps [worst hold ss least] >= $hold_target \
    hold_ff_ps [worst hold ff least] >= $hold_target \
    clock_pin_edge_tt_ps [worst clock_pin_edge tt most] <= $clock_pin_edge_target \
    data_edge_ss_ps [worst data_edge ss most] <= $data_edge_target \
    data_edge_tt_ps [worst data_edge tt most] <= $data_edge_target \
    data_edge_ff_ps [worst data_edge ff most] <= $data_edge_target]

set passed 1
set figures {}
set misses {}
foreach {figure value relation target} $checked {
    lappend figures [format "%s=%.2f" $figure $value]
    if {![expr "$value $relation $target"]} {
        set passed 0
        lappend misses [format "%s %.2f against %s %.0f" $figure $value $relation $target]
    }
}
if {[llength $misses]} {
    puts "misses: [join $misses ", "]"
}
puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] [join $figures]"
exit [expr {$passed ? 0 : 1}]
