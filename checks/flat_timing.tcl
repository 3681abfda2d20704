# Flat timing of the unit with every tile's own netlist and parasitics

set name flat_timing
set modes {func shift}
set corners {ss ff}
set time_limit 3600
set side_by_side 2
set work build/checks/flat_timing

# Setup and hold that every flat session must keep (ns), the flow's target
# in the specification's section Timing margins
set target 0.010

# Closed or recovered levels, each under a name and folder of its own
if {[info exists ::env(FLAT_LABEL)]} {
    append name _$::env(FLAT_LABEL)
    append work _$::env(FLAT_LABEL)
}

source checks/sta_session.tcl

set tile_netlist [view FLAT_TILE_NETLIST build/ewu_tile/final.v]
set top_netlist [view FLAT_TOP_NETLIST build/ewu/final.v]
set tile_spef [view FLAT_TILE_SPEF build/ewu_tile/final.spef]
set top_spef [view FLAT_TOP_SPEF build/ewu/final.spef]
set tile_views [view FLAT_TILE_VIEWS build/ewu_tile]


# Port budgets count from the clock arrival at one register, which the SDC
# picks as the nearest to the mean arrival of the registers in the session.
# The unit's own sign-off and timing views see each tile as its Liberty view,
# so the register is one of the unit's own, and the interface's budgets count
# from it. Flat, the 35,328 tile registers would outnumber the unit's 3,809
# and move the reference to a tile register, whose edge came 34 ps earlier
# at SS in run 13: the ports would then be timed against budgets that the
# interface never gave. So each flat session first has a session of the unit
# with the tiles' views find the reference registers, and then reads a copy
# of the SDC that names them. Paths from register to register do not depend
# on it.

# The unit's reference registers in one mode and corner, with the tiles'
# views, as in its own sign-off
if {[info exists ::env(FLAT_REFERENCE_MODE)]} {
    if {[catch {
        set mode $::env(FLAT_REFERENCE_MODE)
        set corner $::env(FLAT_CORNER)
        set sdc [view FLAT_SDC constraints/ewu_$mode.sdc]
        read_unit_with_views $corner $tile_views $top_netlist $top_spef
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        set found 0
        foreach key [array names ::clock_arrival::chosen] {
            lassign [split $key ,] clock label
            puts "REFERENCE $clock $label"
            incr found
        }
        if {$found != 2} {
            error "$found reference registers, one for each of clk and hclk expected"
        }
    } message]} {
        puts "session error: $message"
        exit 1
    }
    exit 0
}

# One session of one mode and one corner, started by the run below
if {[info exists ::env(FLAT_MODE)]} {
    if {[catch {
        set mode $::env(FLAT_MODE)
        set corner $::env(FLAT_CORNER)
        set sdc [view FLAT_SDC constraints/ewu_$mode.sdc]
        set references $::env(FLAT_REFERENCES)
        set sdc [sdc_with_references $sdc $references [file dirname [file normalize $::env(FLAT_LOG)]]/sdc_${mode}_$corner]

        # Cell and SRAM libraries of this corner alone
        # The tile's Liberty is not read, so that ewu_tile links to its netlist.
        read_corner_libraries $corner

        read_verilog $tile_netlist
        read_verilog $top_netlist
        link_design ewu

        # Parasitics
        read_flat_parasitics $top_spef $tile_spef
        check_flat_annotation

        # The port budgets in the SDC follow the propagated clock arrival
        # at the unit's reference registers
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        dict for {clock pin} $references {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            puts [format "reference %s: %s at %.1f ps" $clock $pin \
                      [expr {$arrival * [sta::unit_scale time] / 1e-12}]]
        }

        set scale [expr {[sta::unit_scale time] / 1e-9}]
        set setup_wns [expr {[worst_slack -max] * $scale}]
        set setup_tns [expr {[total_negative_slack -max] * $scale}]
        set hold_wns [expr {[worst_slack -min] * $scale}]
        set hold_tns [expr {[total_negative_slack -min] * $scale}]
        if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
            error "no constrained path"
        }
        report_checks -path_delay max -format full_clock_expanded -digits 1
        report_checks -path_delay min -format full_clock_expanded -digits 1
        puts [format "FLAT %s %s %.4f %.4f %.4f %.4f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    } message]} {
        puts "session error: $message"
        exit 1
    }
    exit 0
}

set selftest [info exists ::env(FLAT_SELFTEST)]
proc fail_to_run {message} {
    puts "[expr {$::selftest ? "SELFTEST" : "CHECK"}] $::name FAIL not run: $message"
    exit 1
}

# Sessions, two at a time
# Each corner is loaded alone, because with several corners in one session
# the clock latencies mix slow and fast delays.
# The reference sessions come first, and each flat session gets theirs.
proc run_sessions {sessions folder} {
    global time_limit side_by_side
    set script [file normalize [info script]]
    set references {}
    set results {}
    foreach kind {reference flat} {
        set queue $sessions
        while {[llength $queue]} {
            set running {}
            foreach {mode corner} [lrange $queue 0 [expr {2 * $side_by_side - 1}]] {
                set ::env(FLAT_CORNER) $corner
                if {$kind eq "reference"} {
                    set ::env(FLAT_REFERENCE_MODE) $mode
                    set log $folder/reference_${mode}_$corner.log
                } else {
                    set ::env(FLAT_MODE) $mode
                    set ::env(FLAT_REFERENCES) [dict get $references $mode $corner]
                    set log $folder/${mode}_$corner.log
                }
                set ::env(FLAT_LOG) $log
                file delete $log
                set channel [open "|timeout $time_limit [info nameofexecutable] -no_init -no_splash -exit $script >& $log" w]
                lappend running $mode $corner $log $channel
                unset -nocomplain ::env(FLAT_MODE) ::env(FLAT_REFERENCE_MODE) ::env(FLAT_REFERENCES)
            }
            unset ::env(FLAT_CORNER) ::env(FLAT_LOG)
            set queue [lrange $queue [expr {2 * $side_by_side}] end]

            foreach {mode corner log channel} $running {
                if {[catch {close $channel} message]} {
                    error "the $kind $mode $corner session failed ($message), see $log"
                }
                set found ""
                set input [open $log]
                while {[gets $input line] >= 0} {
                    if {$kind eq "reference" && [regexp {^REFERENCE (\S+) (\S+)$} $line -> clock pin]} {
                        dict set found $clock $pin
                    }
                    if {$kind eq "flat" && [regexp "^FLAT $mode $corner (\\S+) (\\S+) (\\S+) (\\S+)$" $line -> \
                             setup_wns setup_tns hold_wns hold_tns]} {
                        set found [list $setup_wns $setup_tns $hold_wns $hold_tns]
                    }
                }
                close $input
                if {$found eq ""} {
                    error "the $kind $mode $corner session gave no result, see $log"
                }
                if {$kind eq "reference"} {
                    dict set references $mode $corner $found
                    puts "reference registers $mode $corner: $found"
                } else {
                    dict set results $mode $corner $found
                }
            }
        }
    }
    return $results
}

if {[catch {
    foreach path [list $tile_netlist $top_netlist $tile_spef $top_spef \
                      $tile_views/ewu_tile_ss.lib $tile_views/ewu_tile_ff.lib] {
        if {![file exists $path]} {
            error "$path is missing"
        }
    }
    file mkdir $work
} message]} {
    fail_to_run $message
}

# Self-test on a copy of the functional SDC with the core clock at 300 ps,
# then on a copy of the tile's SPEF without the port net of bc_clear
if {$selftest} {
    set scratch $work/selftest
    file mkdir $scratch
    set input [open constraints/ewu_func.sdc]
    set text [read $input]
    close $input
    if {[regsub {set clk_period 943\n} $text "set clk_period 300\n" text] != 1} {
        fail_to_run "clk_period not found once in constraints/ewu_func.sdc"
    }
    set copy $scratch/ewu_func.sdc
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    puts "fault: clk at 300 ps in $copy"

    set ::env(FLAT_SDC) $copy
    if {[catch {run_sessions {func ss} $scratch} results]} {
        fail_to_run $results
    }
    lassign [dict get $results func ss] setup_wns setup_tns hold_wns hold_tns
    set caught [expr {$setup_wns < $target}]
    puts [format "CHECK %s_fault %s flat_setup_ns_func_ss=%.3f flat_hold_ns_func_ss=%.3f" $name \
              [expr {$caught || $hold_wns < $target ? "FAIL" : "PASS"}] $setup_wns $hold_wns]
    unset ::env(FLAT_SDC)

    set input [open $tile_spef]
    set text [read $input]
    close $input
    set port [string first "\n*P bc_clear " $text]
    set start [string last "\n*D_NET " $text $port]
    set end [string first "\n*END\n" $text $port]
    if {$port < 0 || $start < 0 || $end < 0} {
        fail_to_run "no port net of bc_clear in $tile_spef"
    }
    file mkdir $scratch/spef
    set copy $scratch/spef/[file tail $tile_spef]
    set output [open $copy w]
    puts -nonewline $output [string replace $text $start [expr {$end + 4}]]
    close $output
    unset text
    puts "fault: port net of bc_clear left out of $copy"

    set ::env(FLAT_TILE_SPEF) $copy
    set missing ""
    if {[catch {run_sessions {func ss} $scratch/spef} message]} {
        if {[file exists $scratch/spef/func_ss.log]} {
            set input [open $scratch/spef/func_ss.log]
            regexp -line {^(\d+) loaded drivers have no parasitics, (\d+) miss some loads$} [read $input] -> unannotated missing
            close $input
        }
        puts "CHECK ${name}_spef_fault FAIL not run: $message"
    } else {
        puts "CHECK ${name}_spef_fault PASS"
    }
    set caught_spef [expr {$missing ne "" && $missing > 0}]
    puts "drivers missing loads with the broken SPEF: [expr {$missing eq "" ? "none reported" : $missing}]"
    set caught [expr {$caught && $caught_spef}]
    puts "SELFTEST $name [expr {$caught ? "PASS" : "FAIL"}]"
    exit [expr {$caught ? 0 : 1}]
}

set sessions {}
foreach mode $modes {
    foreach corner $corners {
        lappend sessions $mode $corner
    }
}
if {[catch {run_sessions $sessions $work} results]} {
    fail_to_run $results
}

set passed 1
set figures {}
set misses {}
foreach mode $modes {
    foreach corner $corners {
        lassign [dict get $results $mode $corner] setup_wns setup_tns hold_wns hold_tns
        puts [format "%s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
                  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        lappend figures [format "flat_setup_ns_%s_%s=%.3f" $mode $corner $setup_wns]
        lappend figures [format "flat_hold_ns_%s_%s=%.3f" $mode $corner $hold_wns]
        if {$setup_wns < $target} {
            set passed 0
            lappend misses [format "setup %s %s %.3f ns" $mode $corner $setup_wns]
        }
        if {$hold_wns < $target} {
            set passed 0
            lappend misses [format "hold %s %s %.3f ns" $mode $corner $hold_wns]
        }
    }
}
if {[llength $misses]} {
    puts "misses, against [format %.3f $target] ns: [join $misses ", "]"
}
puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] [join $figures]"
exit [expr {$passed ? 0 : 1}]
