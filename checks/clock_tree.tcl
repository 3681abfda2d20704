# Clock insertion and skew of the unit at its port registers and tile pins, and the edge at its clock gates

set name clock_tree
set corners {ss tt ff}
set time_limit 1800
set work build/checks/clock_tree

if {[info exists ::env(CLOCK_LABEL)]} {
    append name _$::env(CLOCK_LABEL)
    append work _$::env(CLOCK_LABEL)
}

source checks/sta_session.tcl

set top_netlist [view CLOCK_TOP_NETLIST build/ewu/final.v]
set top_spef [view CLOCK_TOP_SPEF build/ewu/final.spef]
set tile_views [view CLOCK_TILE_VIEWS build/ewu_tile]

# Targets at each corner (ps), from the specification's section Clock tree.
# A group's deviation is the farthest arrival from its mean, as sign-off
# measures the port registers.
set targets {
    ss {port_deviation 35 tile_deviation 30 insertion_max 680 port_mean_max 600}
    tt {port_deviation 35 tile_deviation 30 insertion_max 520 port_mean_max 460 gate_edge_max 54}
    ff {port_deviation 35 tile_deviation 30 insertion_max 435 port_mean_max 375}
}

# Port groups, by the ports whose paths reach them
set groups {
    particle {particle_valid particle_data* particle_ready}
    reset    {rst_n}
    force    {force_valid force_ready force_data*}
    sf       {sf_valid sf_ready sf_data*}
    scan     {scan_in* scan_out*}
}

# One session of one corner, started by the run below
if {[info exists ::env(CLOCK_CORNER)]} {
    if {[catch {
        set corner $::env(CLOCK_CORNER)
        read_unit_with_views $corner $tile_views $top_netlist $top_spef
        set ::clock_tree_built 1
        read_sdc constraints/ewu_func.sdc
        set_propagated_clock [all_clocks]
        report_worst_slack -max

        proc arrival {pin} {
            set value [get_property $pin arrival_max_rise]
            if {$value eq "" || abs($value) > 1e6} {
                error "no clock arrival at [get_full_name $pin]"
            }
            return [expr {$value * [sta::unit_scale time] / 1e-12}]
        }

        # Cells with a clock pin that a port reaches through logic alone
        proc clocked {cell} {
            return [expr {[get_pins -quiet [get_full_name $cell]/CLK] ne "" ||
                          [get_pins -quiet [get_full_name $cell]/clk] ne ""}]
        }
        proc port_cone {port direction} {
            set found {}
            set seen {}
            set nets [list [get_nets [get_full_name $port]]]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                if {[dict exists $seen [get_full_name $net]]} continue
                dict set seen [get_full_name $net] 1
                set pin_direction [expr {$direction eq "forward" ? "input" : "output"}]
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == $pin_direction"] {
                    set cell [get_cells -of_objects $pin]
                    if {[clocked $cell]} {
                        # A tile's own registers are behind its clock pin,
                        # whose arrival is reported with the tiles
                        if {[get_property $cell ref_name] ne "ewu_tile"} {
                            lappend found [get_full_name $cell]
                        }
                        continue
                    }
                    set next_direction [expr {$direction eq "forward" ? "output" : "input"}]
                    foreach next [get_pins -quiet -of_objects $cell -filter "direction == $next_direction"] {
                        set next_net [get_nets -quiet -of_objects $next]
                        if {$next_net ne ""} {
                            lappend nets $next_net
                        }
                    }
                }
            }
            return $found
        }

        # Registers on the core clock's port paths, by group
        set core_pins {}
        foreach {group patterns} $::groups {
            set inputs [get_ports -quiet -filter "direction == input" $patterns]
            set outputs [get_ports -quiet -filter "direction == output" $patterns]
            set registers {}
            foreach port $inputs {
                lappend registers {*}[port_cone $port forward]
            }
            foreach port $outputs {
                lappend registers {*}[port_cone $port backward]
            }
            set values {}
            foreach register [lsort -unique $registers] {
                set clock_pin [get_pins -quiet $register/CLK]
                if {$clock_pin eq ""} {
                    set clock_pin [get_pins -quiet $register/clk]
                }
                if {$clock_pin eq ""} continue
                set clocks [get_property $clock_pin clocks]
                if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} continue
                set value [arrival $clock_pin]
                lappend values $value
                lappend core_pins $register $value
            }
            if {![llength $values]} {
                error "no register on the paths of the $group ports"
            }
            puts [format "GROUP %s %s %d %.1f %.1f %.1f" $corner $group [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
        set values [dict values $core_pins]
        puts [format "PORTS %s %d %.1f %.1f %.1f" $corner [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]

        # Tile clock pins
        # Edge and early-to-late spread at each pin bound the tile's clock
        # pin model (Clock tree, tile clock pin, in the specification).
        set values {}
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ewu_tile" *] -filter "name == clk"] {
            lappend values [arrival $pin]
            set edge [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) \
                * [sta::unit_scale time] / 1e-12}]
            set early [expr {[get_property $pin arrival_min_rise] * [sta::unit_scale time] / 1e-12}]
            puts [format "TILEPIN %s %s %.1f %.1f %.1f" $corner [get_full_name $pin] [arrival $pin] $early $edge]
        }
        if {[llength $values] != 8} {
            error "[llength $values] tile clock pins, 8 expected"
        }
        puts [format "TILES %s 8 %.1f %.1f %.1f" $corner [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / 8}] [tcl::mathfunc::max {*}$values]]

        # Clock gates of the unit's own logic
        # Their CLK pins are held to the clock-pin edge target of the
        # registers (Timing margins in the specification).
        set count 0
        foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
            set pin [get_pins [get_full_name $cell]/CLK]
            set edge [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) \
                * [sta::unit_scale time] / 1e-12}]
            puts [format "GATE %s %s %.1f" $corner [get_full_name $pin] $edge]
            incr count
        }
        if {$count == 0} {
            error "no clock gate in the unit"
        }

        # Every register of the core clock
        set values {}
        foreach pin [get_pins -hierarchical */CLK] {
            set clocks [get_property $pin clocks]
            if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} continue
            lappend values [arrival $pin]
        }
        puts [format "ALL %s %d %.1f %.1f %.1f" $corner [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    } message]} {
        puts "session error: $message"
        exit 1
    }
    exit 0
}

set selftest [info exists ::env(CLOCK_SELFTEST)]
proc fail_to_run {message} {
    puts "[expr {$::selftest ? "SELFTEST" : "CHECK"}] $::name FAIL not run: $message"
    exit 1
}

# Self-test with the port registers held within 1 ps, which must fail
if {$selftest} {
    foreach corner $corners {
        dict set targets $corner port_deviation 1
    }
    puts "fault: port registers within 1 ps of their mean"
}

if {[catch {
    foreach path [list $top_netlist $top_spef $tile_views/ewu_tile_ss.lib] {
        if {![file exists $path]} {
            error "$path is missing"
        }
    }
    file mkdir $work
} message]} {
    fail_to_run $message
}

# Sessions, one a corner and all side by side
set script [file normalize [info script]]
set running {}
foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set log $work/$corner.log
    file delete $log
    lappend running $corner $log [open "|timeout $time_limit [info nameofexecutable] -no_init -no_splash -exit $script >& $log" w]
}
unset ::env(CLOCK_CORNER)

set passed 1
set figures {}
foreach {corner log channel} $running {
    if {[catch {close $channel} message]} {
        fail_to_run "the $corner session failed ($message), see $log"
    }
    set input [open $log]
    set lines [split [read $input] \n]
    close $input
    set found {}
    foreach line $lines {
        if {[regexp {^(GROUP|PORTS|TILES|TILEPIN|GATE|ALL) } $line]} {
            puts $line
            lappend found [lindex $line 0]
        }
    }
    foreach kind {PORTS TILES TILEPIN GATE ALL} {
        if {$kind ni $found} {
            fail_to_run "the $corner session gave no $kind line, see $log"
        }
    }
    set limits [dict get $targets $corner]
    foreach line $lines {
        switch -regexp -- $line {
            {^PORTS } {
                lassign $line - - count low mean high
                set deviation [expr {max($high - $mean, $mean - $low)}]
                lappend figures [format "port_deviation_%s_ps=%.1f" $corner $deviation]
                lappend figures [format "port_insertion_%s_ps=%.1f" $corner $mean]
                if {$deviation > [dict get $limits port_deviation]} {
                    set passed 0
                }
                if {[dict exists $limits port_mean_max] && $mean > [dict get $limits port_mean_max]} {
                    set passed 0
                }
            }
            {^TILES } {
                lassign $line - - count low mean high
                set deviation [expr {max($high - $mean, $mean - $low)}]
                lappend figures [format "tile_deviation_%s_ps=%.1f" $corner $deviation]
                if {$deviation > [dict get $limits tile_deviation]} {
                    set passed 0
                }
            }
            {^TILEPIN } {
                lassign $line - - pin late early edge
                lappend edges($corner) $edge
                lappend spreads($corner) [expr {$late - $early}]
            }
            {^GATE } {
                lassign $line - - pin edge
                lappend gate_edges($corner) $edge
                if {[dict exists $limits gate_edge_max] && $edge > [dict get $limits gate_edge_max]} {
                    puts "over the edge target at $corner: $pin $edge ps"
                    set passed 0
                }
            }
            {^ALL } {
                lassign $line - - count low mean high
                lappend figures [format "insertion_max_%s_ps=%.1f" $corner $high]
                if {$high > [dict get $limits insertion_max]} {
                    set passed 0
                }
            }
        }
    }
}
foreach corner [array names edges] {
    lappend figures [format "tile_pin_edge_%s_ps=%.1f" $corner [tcl::mathfunc::max {*}$edges($corner)]]
    lappend figures [format "tile_pin_spread_%s_ps=%.1f" $corner [tcl::mathfunc::max {*}$spreads($corner)]]
}
foreach corner [lsort [array names gate_edges]] {
    lappend figures [format "gate_edge_%s_ps=%.1f" $corner [tcl::mathfunc::max {*}$gate_edges($corner)]]
}
puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] [join $figures]"
if {$selftest} {
    puts "SELFTEST $name [expr {$passed ? "FAIL" : "PASS"}]"
    exit [expr {$passed ? 1 : 0}]
}
exit [expr {$passed ? 0 : 1}]
