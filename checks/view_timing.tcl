# Timing through the tiles' and the unit's Liberty views against their netlists

set name view_timing
set corners [expr {[info exists ::env(VIEW_CORNERS)] ? $::env(VIEW_CORNERS) : {ss ff}}]
set time_limit 3600
set tolerance 5.0
set work build/checks/view_timing

if {[info exists ::env(VIEW_LABEL)]} {
    append name _$::env(VIEW_LABEL)
    append work _$::env(VIEW_LABEL)
}

source checks/sta_session.tcl

set tile_netlist [view VIEW_TILE_NETLIST build/ewu_tile/final.v]
set top_netlist [view VIEW_TOP_NETLIST build/ewu/final.v]
set tile_spef [view VIEW_TILE_SPEF build/ewu_tile/final.spef]
set top_spef [view VIEW_TOP_SPEF build/ewu/final.spef]
set tile_views [view VIEW_TILE_VIEWS build/ewu_tile]
set unit_views [view VIEW_UNIT_VIEWS build/ewu]


proc ps {value} {
    if {$value eq "INF" || $value eq "" || abs($value) > 1e6} {
        return INF
    }
    return [format %.2f $value]
}

# OpenSTA times a port load set after the parasitics wrongly until they are
# read again
proc reread_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
    }
}

# Worst setup and hold slack of the paths through some pins. The slack that
# OpenSTA keeps at a pin inside a path can differ from its worst path's:
# flat on run 24's build, the load of u_tile_0's rst_n pin read 323.13 ps of
# hold slack while its worst path through the pin had 295.19 ps.
proc worst_paths {pins} {
    set found [dict create max INF min INF]
    foreach end [find_timing_paths -through $pins -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set delay [$end min_max]
        set value [ps [get_property $end slack]]
        set worst [dict get $found $delay]
        if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
            dict set found $delay $value
        }
    }
    return "[dict get $found max] [dict get $found min]"
}

# Worst setup and hold slack through a tile pin, and for a worst path that
# leaves the tile and comes back into it, its reconvergence credit less the
# uncertainty (ps, before the period for setup). Flat, that credit counts the
# tile's own clock path up to where launch and capture part, which no view can
# hold: u_tile_2's scan_out[2] into its own scan_in[3] has 71.46 ps of it
# flat and 48.37 ps with the views at SS on run 24's build.
proc tile_pin_paths {pin tile_name} {
    set found [dict create max {INF -} min {INF -}]
    foreach end [find_timing_paths -through $pin -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set delay [$end min_max]
        set value [ps [get_property $end slack]]
        set worst [lindex [dict get $found $delay] 0]
        if {$value eq "INF" || ($worst ne "INF" && $value >= $worst)} continue
        set credit -
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        if {[string match $tile_name/* $start] && [string match $tile_name/* $stop]} {
            set clock [expr {[$end data_required_time] - [$end target_clk_delay]}]
            if {$delay eq "max"} {
                set credit [format %.2f [expr {($clock + [$end margin]) * 1e12}]]
            } else {
                set credit [format %.2f [expr {([$end margin] - $clock) * 1e12}]]
            }
        }
        dict set found $delay [list $value $credit]
    }
    return "[lindex [dict get $found max] 0] [lindex [dict get $found min] 0] [lindex [dict get $found max] 1] [lindex [dict get $found min] 1]"
}

# Worst setup and hold slack through each tile pin but the clock. Flat, the
# pin is hierarchical, and its paths are those that cross it.
proc report_tile_pins {} {
    set tiles [get_cells -filter "ref_name == ewu_tile" *]
    if {[llength $tiles] != 8} {
        error "[llength $tiles] instances of ewu_tile, 8 expected"
    }
    set count 0
    foreach tile $tiles {
        set tile_name [get_full_name $tile]
        foreach pin [get_pins -of_objects $tile] {
            set pin_name [get_full_name $pin]
            if {$pin_name eq "$tile_name/clk"} continue
            set direction [get_property $pin direction]
            puts "PIN $pin_name $direction [tile_pin_paths $pin $tile_name]"
            incr count
        }
    }
    puts "$count tile pins"
}

# Worst setup and hold slack at each port of a level, in a context of the
# level above: the level's clocks and derates, each input launched and each
# output captured at its clock's edge, and the ports at the slowest ramps
# that the views allow (flow/lib/abstract.tcl), then at the sharpest. The
# level sits in a wrapper whose kit buffer drives each clock pin, the cell
# that the views' clock arcs were characterised with, so the ramps of the
# clock ports are those at that buffer's input. No data port gets a driving
# cell, since OpenSTA gives the wire behind one no delay while the view sees
# that net as one capacitance. The parasitics are read once the loads are
# set, since OpenSTA times a port load set after them wrongly.
proc report_ports {level parasitics} {
    set ::clock_tree_built 1
    read_sdc constraints/${level}_clocks.sdc
    set_propagated_clock [all_clocks]
    set clock_ports {}
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from ne $to} {
                set_false_path -from $from -to $to
            }
        }
        foreach source [get_property $from sources] {
            lappend clock_ports [get_ports [get_full_name $source]]
        }
    }
    # Inputs that reach no cell (unused address bits) have no slack
    set inputs {}
    set connected {}
    foreach port [all_inputs] {
        if {[lsearch -exact $clock_ports $port] >= 0} continue
        lappend inputs $port
        set net [get_nets -quiet [get_full_name $port]]
        if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
            lappend connected $port
        }
    }
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay $inputs
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    set_load 5 [all_outputs]
    eval $parasitics
    foreach {context setting} {
        slowest {set_input_transition 290 $inputs; set_input_transition 290 $clock_ports}
        sharpest {set_input_transition 5 $inputs; set_input_transition 10 $clock_ports}
    } {
        eval $setting
        foreach port [concat $connected [all_outputs]] {
            puts "PORT $context [get_full_name $port] [get_property $port direction] [worst_paths $port]"
        }
    }
}

# Wrapper of a level, with the level's ports and a buffer at each clock pin,
# and the parasitics of the wrapper's clock pin nets, so that the level's
# own parasitics join them under the instance
set clock_pin_driver BUFx12_ASAP7_75t_R
proc write_wrapper {level path spef} {
    set ::clock_tree_built 1
    read_sdc constraints/${level}_clocks.sdc
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set directions {}
    set bits {}
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        set bus $port_name
        if {[regexp {^(.+)\[(\d+)\]$} $port_name -> bus bit]} {
            dict lappend bits $bus $bit
        }
        dict set directions $bus [get_property $port direction]
    }
    set output [open $path w]
    puts $output "module ${level}_view ([join [dict keys $directions] {, }]);"
    dict for {bus direction} $directions {
        set range ""
        if {[dict exists $bits $bus]} {
            set indices [dict get $bits $bus]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $output "  $direction $range$bus;"
    }
    foreach port $clock_ports {
        puts $output "  wire ${port}_pin;"
        puts $output "  $::clock_pin_driver u_clock_$port (.A($port), .Y(${port}_pin));"
    }
    set connections [lmap bus [dict keys $directions] {
        string cat ".$bus" [expr {$bus in $clock_ports ? "(${bus}_pin)" : "($bus)"}]
    }]
    puts $output "  $level u_view ([join $connections {, }]);"
    puts $output "endmodule"
    close $output

    set output [open $spef w]
    puts $output "*SPEF \"ieee 1481-1999\""
    puts $output "*DESIGN \"${level}_view\""
    foreach header {*DATE *VENDOR *PROGRAM *VERSION} {
        puts $output "$header \"checks/view_timing.tcl\""
    }
    puts $output "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
    puts $output "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $output "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name in $clock_ports} {
            puts $output "*D_NET ${port_name}_pin 0\n*CONN\n*I u_clock_$port_name:Y O\n*I u_view:$port_name I"
            puts $output "*CAP\n*RES\n1 u_clock_$port_name:Y u_view:$port_name 0.1\n*END\n"
            continue
        }
        set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
        puts $output "*D_NET $port_name 0\n*CONN\n*P $port_name $direction\n*I u_view:$port_name $direction"
        puts $output "*CAP\n*RES\n1 $port_name u_view:$port_name 0.1\n*END\n"
    }
    close $output
    puts "WRAPPER $path $spef"
}

# A level's netlist with the libraries it needs at the corner, the unit's
# with the tiles' views
proc read_level_netlist {level corner} {
    global tile_views top_netlist tile_netlist
    read_corner_libraries $corner
    if {$level eq "ewu"} {
        read_liberty $tile_views/ewu_tile_$corner.lib
    }
    read_verilog [expr {$level eq "ewu" ? $top_netlist : $tile_netlist}]
}

# One session, started by the run below
if {[info exists ::env(VIEW_SESSION)]} {
    if {[catch {
        set session $::env(VIEW_SESSION)
        set corner $::env(VIEW_CORNER)
        sta::set_thread_count 4
        switch $session {
            tiles_views {
                read_unit_with_views $corner $tile_views $top_netlist $top_spef
                set ::clock_tree_built 1
                read_sdc constraints/ewu_func.sdc
                set_propagated_clock [all_clocks]
                reread_parasitics $top_spef
                foreach key [array names ::clock_arrival::chosen] {
                    lassign [split $key ,] clock label
                    puts "REFERENCE $clock $label"
                }
                report_tile_pins
            }
            tiles_flat {
                set sdc [sdc_with_references constraints/ewu_func.sdc $::env(VIEW_REFERENCES) $::env(VIEW_SCRATCH)]
                read_corner_libraries $corner
                read_verilog $tile_netlist
                read_verilog $top_netlist
                link_design ewu
                read_flat_parasitics $top_spef $tile_spef
                set ::clock_tree_built 1
                read_sdc $sdc
                set_propagated_clock [all_clocks]
                check_flat_annotation
                report_tile_pins
            }
            wrapper {
                set level $::env(VIEW_LEVEL)
                read_level_netlist $level $corner
                link_design $level
                write_wrapper $level $::env(VIEW_WRAPPER) $::env(VIEW_WRAPPER_SPEF)
            }
            netlist {
                set level $::env(VIEW_LEVEL)
                read_level_netlist $level $corner
                read_verilog $::env(VIEW_WRAPPER)
                link_design ${level}_view
                set spef [spef_under_instance [expr {$level eq "ewu" ? $top_spef : $tile_spef}]]
                report_ports $level "read_spef $::env(VIEW_WRAPPER_SPEF); read_spef -path u_view $spef"
                file delete $spef
            }
            view {
                set level $::env(VIEW_LEVEL)
                read_corner_libraries $corner
                read_liberty $::env(VIEW_LIBRARY)
                read_verilog $::env(VIEW_WRAPPER)
                link_design ${level}_view
                report_ports $level {}
            }
            default {
                error "unknown session $session"
            }
        }
    } message]} {
        puts "session error: $message"
        exit 1
    }
    puts "SESSION END"
    exit 0
}

set selftest [info exists ::env(VIEW_SELFTEST)]
proc fail_to_run {message} {
    puts "[expr {$::selftest ? "SELFTEST" : "CHECK"}] $::name FAIL not run: $message"
    exit 1
}

# One session at a time, each with a log, whose lines of a kind are returned
proc run_session {session corner log pattern {settings {}}} {
    global time_limit
    set saved [array get ::env]
    set ::env(VIEW_SESSION) $session
    set ::env(VIEW_CORNER) $corner
    foreach {variable value} $settings {
        set ::env($variable) $value
    }
    file delete $log
    set script [file normalize [info script]]
    set status [catch {exec timeout $time_limit [info nameofexecutable] -no_init -no_splash -exit $script >& $log} message]
    foreach variable [concat VIEW_SESSION VIEW_CORNER [dict keys $settings]] {
        if {[dict exists $saved $variable]} {
            set ::env($variable) [dict get $saved $variable]
        } else {
            unset ::env($variable)
        }
    }
    if {$status} {
        error "the $session $corner session failed ($message), see $log"
    }
    set found {}
    set ended 0
    set input [open $log]
    while {[gets $input line] >= 0} {
        if {[regexp $pattern $line]} {
            lappend found $line
        }
        if {$line eq "SESSION END"} {
            set ended 1
        }
    }
    close $input
    if {!$ended || ![llength $found]} {
        error "the $session $corner session gave no result, see $log"
    }
    return $found
}

# Slack differences of two sessions, by name (ps). Returned: the count over
# the tolerance, the worst setup and hold differences, and the lines over.
proc compare {reference trial} {
    global tolerance
    set failed 0
    set worst [dict create setup {0 -} hold {0 -}]
    set lines {}
    set rows {}
    dict for {key values} $reference {
        if {![dict exists $trial $key]} {
            lappend lines "$key missing with the views"
            incr failed
            continue
        }
        lassign $values direction setup hold setup_credit hold_credit
        lassign [dict get $trial $key] - trial_setup trial_hold trial_setup_credit trial_hold_credit
        foreach role {setup hold} a [list $setup $hold] b [list $trial_setup $trial_hold] \
            credit [list $setup_credit $hold_credit] trial_credit [list $trial_setup_credit $trial_hold_credit] {
            if {$a eq "INF" && $b eq "INF"} continue
            if {$a eq "INF" || $b eq "INF"} {
                lappend lines "$key $role timed in one only ($a, $b)"
                incr failed
                continue
            }
            # A path back into its own tile is judged without the credit
            # that its tile's clock path gives flat alone
            set inside 0.0
            if {$credit ne "-" && $trial_credit ne "-" && $credit > $trial_credit} {
                set inside [expr {$credit - $trial_credit}]
            }
            set difference [expr {$b - $a + $inside}]
            lappend rows [format "%-40s %-6s %-5s %9.2f %9.2f %+7.2f%s" $key $direction $role $a $b $difference \
                              [expr {$inside != 0.0 ? [format "  (%.2f ps of credit inside the tile)" $inside] : ""}]]
            if {abs($difference) > abs([lindex [dict get $worst $role] 0])} {
                dict set worst $role [list [format %.2f $difference] "$key $role"]
            }
            if {abs($difference) > $tolerance} {
                lappend lines [format "%s %s %.2f ps with the view, %.2f ps without (%+.2f)" $key $role $b $a $difference]
                incr failed
            }
        }
    }
    return [list $failed [dict get $worst setup] [dict get $worst hold] $lines $rows]
}

proc read_results {lines kind} {
    set results {}
    foreach line $lines {
        if {$kind eq "PIN"} {
            lassign $line - pin direction setup hold setup_credit hold_credit
            dict set results $pin [list $direction $setup $hold $setup_credit $hold_credit]
        } else {
            lassign $line - context port direction setup hold
            dict set results "$context $port" [list $direction $setup $hold - -]
        }
    }
    return $results
}

# The tiles: unit with the views, then flat with the same reference registers
proc check_tiles {corner folder} {
    global tile_views
    set lines [run_session tiles_views $corner $folder/tiles_views_$corner.log {^(PIN|REFERENCE) } \
                   [list VIEW_TILE_VIEWS $tile_views]]
    set references {}
    foreach line $lines {
        if {[lindex $line 0] eq "REFERENCE"} {
            dict set references [lindex $line 1] [lindex $line 2]
        }
    }
    if {[dict size $references] != 2} {
        error "[dict size $references] reference registers in the tiles_views $corner session, one for each of clk and hclk expected"
    }
    set with_views [read_results [lsearch -all -inline $lines PIN*] PIN]
    set flat [read_results [run_session tiles_flat $corner $folder/tiles_flat_$corner.log {^PIN } \
                                [list VIEW_REFERENCES $references VIEW_SCRATCH $folder/sdc_$corner]] PIN]
    return [compare $flat $with_views]
}

# A level from its ports: its netlist, then its view in a wrapper
proc check_level {level corner folder library} {
    set wrapper $folder/${level}_view_$corner.v
    set settings [list VIEW_LEVEL $level VIEW_WRAPPER $wrapper VIEW_WRAPPER_SPEF $folder/${level}_view_$corner.spef \
                      VIEW_TILE_VIEWS $::tile_views]
    run_session wrapper $corner $folder/${level}_wrapper_$corner.log {^WRAPPER } $settings
    set netlist [read_results [run_session netlist $corner $folder/${level}_netlist_$corner.log {^PORT } $settings] PORT]
    lappend settings VIEW_LIBRARY $library
    set with_view [read_results [run_session view $corner $folder/${level}_view_$corner.log {^PORT } $settings] PORT]
    return [compare $netlist $with_view]
}

# Summary of a comparison, and every pin's slacks in a file of the work folder
proc summary {label result} {
    lassign $result failed worst_setup worst_hold lines rows
    set output [open $::work/[string map {" " _ , ""} $label].txt w]
    puts $output [format "%-40s %-6s %-5s %9s %9s %7s" pin kind slack netlist view change]
    puts $output [join $rows \n]
    close $output
    foreach line [lrange $lines 0 19] {
        puts "  $label: $line"
    }
    if {[llength $lines] > 20} {
        puts "  $label: [expr {[llength $lines] - 20}] more"
    }
    puts [format "%s: worst setup difference %s ps at %s, worst hold difference %s ps at %s, %d over %.0f ps" \
              $label {*}$worst_setup {*}$worst_hold $failed $::tolerance]
    return $failed
}

# Parts: the tile's view from its pins, the tiles' views in the unit
# against flat, and the unit's view from its pins. A trial run may name
# fewer in VIEW_PARTS.
set parts [view VIEW_PARTS {tile tiles unit}]
set needed {}
if {"tile" in $parts} {
    lappend needed $tile_netlist $tile_spef
}
if {"tiles" in $parts || "unit" in $parts} {
    lappend needed $tile_netlist $top_netlist $tile_spef $top_spef
}
foreach corner $corners {
    lappend needed $tile_views/ewu_tile_$corner.lib
    if {"unit" in $parts} {
        lappend needed $unit_views/ewu_$corner.lib
    }
}
if {[catch {
    foreach path $needed {
        if {![file exists $path]} {
            error "$path is missing"
        }
    }
    file mkdir $work
} message]} {
    fail_to_run $message
}

# Self-test on copies of the SS views with one arc's values moved by 20 ps:
# the first setup arc of the tile's view and the first clock-to-output arc
# of the unit's
proc break_view {source pattern folder} {
    set input [open $source]
    set text [read $input]
    close $input
    set start [string first $pattern $text]
    if {$start < 0} {
        error "no '$pattern' in $source"
    }
    regexp -start [string last "pin (" $text $start] {pin \("([^"]*)"\)} $text -> pin
    set values_start [string first "values (" $text $start]
    set values_end [string first ");" $text $values_start]
    set values [string range $text $values_start $values_end]
    regsub -all {(-?\d+\.\d+)} $values {[expr {\1 + 20.0}]} script
    set text [string replace $text $values_start $values_end [subst -nobackslashes $script]]
    file mkdir $folder
    set copy $folder/[file tail $source]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    puts "fault: [file tail $source], [string trim $pattern] arc of pin $pin 20 ps later"
    return $folder
}

if {$selftest} {
    set scratch $work/selftest
    set results {}
    if {[catch {
        set tile_views [break_view $tile_views/ewu_tile_ss.lib {timing_type : setup_rising;} $scratch/tile]
        if {"tile" in $parts} {
            dict set results "ewu_tile ss" [check_level ewu_tile ss $scratch $tile_views/ewu_tile_ss.lib]
        }
        if {"tiles" in $parts} {
            dict set results "tiles ss" [check_tiles ss $scratch]
        }
        if {"unit" in $parts} {
            set tile_views [view VIEW_TILE_VIEWS build/ewu_tile]
            set unit_library [break_view $unit_views/ewu_ss.lib {timing_type : rising_edge;} $scratch/unit]/ewu_ss.lib
            dict set results "ewu ss" [check_level ewu ss $scratch $unit_library]
        }
    } message]} {
        fail_to_run $message
    }
    set caught 1
    dict for {label result} $results {
        if {[summary "$label, broken view" $result] == 0} {
            set caught 0
        }
    }
    puts "SELFTEST $name [expr {$caught ? "PASS" : "FAIL"}]"
    exit [expr {$caught ? 0 : 1}]
}

set failed 0
set figures {}
if {[catch {
    foreach corner $corners {
        set results {}
        if {"tile" in $parts} {
            dict set results ewu_tile [check_level ewu_tile $corner $work $tile_views/ewu_tile_$corner.lib]
        }
        if {"tiles" in $parts} {
            dict set results tiles [check_tiles $corner $work]
        }
        if {"unit" in $parts} {
            dict set results ewu [check_level ewu $corner $work $unit_views/ewu_$corner.lib]
        }
        dict for {label result} $results {
            incr failed [summary "$label $corner" $result]
            lappend figures "${label}_setup_ps_$corner=[lindex $result 1 0]" "${label}_hold_ps_$corner=[lindex $result 2 0]"
        }
    }
} message]} {
    fail_to_run $message
}
# A trial run of fewer parts never passes
set verdict [expr {$failed ? "FAIL" : [llength $parts] < 3 ? "PARTIAL" : "PASS"}]
puts "CHECK $name $verdict [join $figures]"
exit [expr {$verdict ne "PASS"}]
