# Unit hold ECO on the routed database of the repair ECO: the last hold misses
# between registers, each mended by delay buffers in front of its pin, and
# routed again along the kept global routes
#
# The repair ECO (flow/ewu/eco_route.tcl) repairs hold with a margin of 20 ps
# on estimated wires and then routes every net again, the clock nets too, so
# the clock arrivals move. In run 19 that left four endpoints at FF up to
# 9.2 ps short (feed_vector[14]_reg, clocked 79 ps late by
# clkbuf_leaf_66_clk_regs). Here the buffers are few and every other net
# keeps its global route, so the wires change little.

source flow/lib/common.tcl
source flow/lib/reroute.tcl
source flow/ewu/eco_load.tcl
load_extracted eco $out/hold_start.spef
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Margin that each mended endpoint gets at both corners, the buffer, the
# most buffers in front of one pin, and the setup slack at SS that a pin must
# keep (all in ps)
# The margin keeps the flat timing check's +10 ps (checks/flat_timing.tcl)
# with 2 ps for the second route: at 8 ps, run 37's unit read +6.8 ps at FF
# in sign-off into u_port.stage_write_reg, a path that this stage had left
# out, and flat timing read +4 ps.
set hold_margin 12.0
set delay_cell BUFx2_ASAP7_75t_R
set most_buffers 4
set setup_floor 40.0

report_slacks "hold eco start"

proc hold_slack {pin} {
    set worst 1e9
    foreach corner {ss ff} {
        foreach path [find_timing_paths -path_delay min -corner $corner -to $pin] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
proc setup_slack {pin} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -corner ss -to $pin] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

global_route -start_incremental
remove_fillers
set before [placement_record]
set touched {}
set edited {}
set index 0

# Slow nets
# The repair ECO swaps the drivers of slow nets before its hold repair and
# its second route, which can slow a net again, so the same swap runs here
# on the ECO's extracted wires (run 36's final unit: 0.3043 ns at
# east_data[41]_reg/D from place7919, 0.2913 ns at hrdata[3]_reg/D from
# place6590, both BUFx2, against the flow's 0.29 ns).
set swapped [swap_slow_drivers "hold eco"]
foreach name $swapped {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
puts "hold eco: [llength $swapped] drivers of slow nets swapped"

# Slow nets that the swap leaves slow
# Where the wire sets the edge, a stronger driver does not help: in run 37
# place8212 drove 104 inputs within 18 x 6 um, BUFx16f to BUFx24 moved its
# worst edge at FF only from 310.6 to 307.3 ps, and sign-off read 0.2917 ns
# against 0.29 ns at _18517_/A1. _23597_, a NOR2x1 that the swap does not
# size, drove one register 69 um away at 264 ps at SS. Each net with a load
# still over 90% of the limit is buffered as a tree. The report gives each
# pin at its worse corner of the two loaded, FF for these, as in sign-off.
# The loads are halved along the longer side of their box until a group has
# at most 32 loads within 20 um, and each group gets a buffer at its centre,
# or beside the driver where that centre stands more than 30 um from it, so
# that the buffer drives the long wire. The session times the new nets
# without wires and the driver's net without the extracted wire that it
# had, so paths through them are left alone below, as after a take-out.
set split_buffer BUFx6f_ASAP7_75t_R
set split_most_loads 32
set split_span 20.0
set split_reach 30.0
proc split_groups {loads most span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $most && max($width, $height) <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
                [split_groups [lrange $sorted $half end] $most $span]]
}
# Slow nets, each with its worst edge and a pin of it in the timer
proc slow_nets {} {
    set_max_transition 261 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set report [sta::redirect_string_end]
    set_max_transition 320 [current_design]
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "hold eco: pin $name of the slew report not found"
        }
        set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
        if {![dict exists $nets $net_name] || [lindex [dict get $nets $net_name] 0] < $slew} {
            dict set nets $net_name [list $slew $pin]
        }
    }
    return $nets
}
set split {}
set split_index 0
dict for {net_name entry} [slow_nets] {
    lassign $entry slew slow_pin
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "hold eco: slow net $net_name not found"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {[$net getSigType] ne "SIGNAL" || $driver eq ""} {
        puts [format "hold eco: net %s at %.1f ps has no cell driver or is no signal net, left alone" $net_name $slew]
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [microns $driver_x]
    set driver_y [microns $driver_y]
    # Loads as the timer's pins, whose names need no escaping
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $slow_pin] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin [microns $x] [microns $y]]
    }
    set setup 1e9
    foreach path [find_timing_paths -path_delay max -corner ss -through [get_nets -of_objects $slow_pin]] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    set groups [split_groups $loads $split_most_loads $split_span]
    dict set touched $net_name 1
    dict set edited $net_name 1
    foreach group $groups {
        set x [expr {[tcl::mathop::+ 0 {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ 0 {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        if {abs($x - $driver_x) + abs($y - $driver_y) > $split_reach} {
            set x $driver_x
            set y $driver_y
        }
        set pins [lmap load $group {lindex $load 0}]
        insert_buffer -buffer_cell $split_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name hold_eco_split_$split_index -net_name hold_eco_split_net_$split_index
        # The new net and buffer under the names that insert_buffer gave them
        set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        dict set touched [$new_net getName] 1
        dict set edited [$new_net getName] 1
        lappend split [[net_driver $new_net] getName]
        incr split_index
    }
    puts [format "hold eco: net %s of %s, %d loads at up to %.1f ps, worst setup through it %.1f ps at SS, split into %d groups" \
              $net_name [[$driver getInst] getName] [llength $loads] $slew $setup [llength $groups]]
}
puts "hold eco: [llength $split] buffers on slow nets"


# Setup below the goal
# The ECO's hold repair times the nets of the buffers that it adds without
# wires, so it can spend setup that the routed wires then take: in run 27,
# hold buffers on the paths from read_buffer_reg and u_port.stage_address
# into u_pbuf_0's address drove 9.8 and 13.3 fF of wire (85 and 72 ps at
# SS), and setup at SS fell from +36.7 ps to -28.4 ps while hold through
# them kept up to 103 ps at FF. Sizing such a buffer up did not serve:
# OpenSTA then timed its nets without their extracted wires (setup read
# worse for every BUFx2 sized to BUFx4). So a hold buffer on a path below
# the goal is taken out, the longest stage first, where hold through it,
# less its own delay, keeps the margin and 5 ps more at both corners, until
# half the delays taken out cover the shortfall. Its driver then drives
# its wire too, which only adds hold.
set setup_goal 15.0
set removed 0
proc stage_delays {name} {
    set delays {}
    foreach corner {ss ff} {
        set path [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y]] 0]
        set in ""
        set out ""
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {$pin_name eq "$name/A"} {
                set in [get_property $point arrival]
            } elseif {$pin_name eq "$name/Y"} {
                set out [get_property $point arrival]
            }
        }
        lappend delays [get_property $path slack] [expr {$in ne "" && $out ne "" ? $out - $in : 1e9}]
    }
    return $delays
}
# The paths are read in full first: OpenSTA frees them when the timing is
# updated.
set work {}
foreach path [find_timing_paths -path_delay max -corner ss -slack_max $setup_goal \
                  -group_path_count 100 -endpoint_path_count 1] {
    set stages {}
    set last_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last_arrival ne "" && [get_property $pin direction] eq "output"} {
            set inst_name [get_full_name [$pin instance]]
            if {[regexp {^hold[0-9]+$} $inst_name]} {
                lappend stages [list [expr {$arrival - $last_arrival}] $inst_name]
            }
        }
        set last_arrival $arrival
    }
    lappend work [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $stages]
}
foreach item $work {
    lassign $item end_name slack stages
    set gain 0.0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        if {$slack + $gain >= $setup_goal} break
        lassign $stage delay name
        if {[$block findInst $name] eq "NULL"} continue
        lassign [stage_delays $name] hold_ss delay_ss hold_ff delay_ff
        set keeps [expr {$hold_ss - $delay_ss >= $hold_margin + 5.0 && $hold_ff - $delay_ff >= $hold_margin + 5.0}]
        puts [format "hold eco: %s on the path to %s, %.1f ps at SS; hold through it %.1f ps at SS, %.1f at FF, its delay %.1f and %.1f ps: %s" \
                  $name $end_name $delay $hold_ss $hold_ff $delay_ss $delay_ff [expr {$keeps ? "taken out" : "kept"}]]
        if {$keeps} {
            # remove_buffers refuses these (RSZ-0097), so the loads move to
            # the buffer's input net by hand.
            set inst [$block findInst $name]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            dict set touched [$input getName] 1
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            # The input net now reaches the buffer's loads, which its
            # extracted wires do not, so nothing timed through it here is
            # true (below).
            dict set edited [$input getName] 1
            set gain [expr {$gain + $delay / 2}]
            incr removed
        }
    }
    puts [format "hold eco: setup at %s %.1f ps, half the delays taken out %.1f ps" $end_name $slack $gain]
}
puts "hold eco: $removed hold buffers taken out for setup"

# Endpoints within the margin
# In a session with both corners the port budgets count from a reference
# register picked once for both, which can misread hold at FF by as much as
# that register stands off each corner's mean (load_extracted prints it).
# A path from an input port therefore gets that offset, the largest of its
# clock's corners, on top of the margin. Paths from input ports were left
# out whenever a register stood over 3 ps off: they kept only the repair
# ECO's delay buffers, and run 37 signed off at +4.4 ps of hold at FF
# (hwdata[20] into u_control.request_wdata[20]_reg, hclk's register 5.7 ps
# off at FF) against the goal of +5 ps. Run 24 had read 30.7 ps at FF before
# the second route on such a path, and sign-off 1.2 ps.
set port_offset {}
foreach key [array names ::reference_offset] {
    set clock [lindex [split $key ,] 0]
    set value [expr {abs($::reference_offset($key))}]
    if {![dict exists $port_offset $clock] || [dict get $port_offset $clock] < $value} {
        dict set port_offset $clock $value
    }
}
dict for {clock value} $port_offset {
    puts [format "hold eco: paths from input ports on %s need %.1f ps" $clock [expr {$hold_margin + $value}]]
}
set widest [tcl::mathfunc::max 0 {*}[dict values $port_offset]]
set endpoints {}
foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$hold_margin + $widest}] \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_ports -quiet [get_full_name $end]] ne ""} {
            puts "hold eco: [get_full_name $end] is an output port, left alone"
            continue
        }
        set margin $hold_margin
        if {[get_ports -quiet [get_full_name $start]] ne ""} {
            set clock [get_full_name [get_property $path endpoint_clock]]
            if {![dict exists $port_offset $clock]} {
                error "hold eco: no reference register for clock $clock"
            }
            set margin [expr {$hold_margin + [dict get $port_offset $clock]}]
        }
        if {[get_property $path slack] >= $margin} continue
        set name [get_full_name $end]
        if {![dict exists $endpoints $name] || [dict get $endpoints $name] < $margin} {
            dict set endpoints $name $margin
        }
    }
}
puts "hold eco: [dict size $endpoints] endpoints within their margin"

# Each buffer stands at the pin. Its driver's net keeps its extracted wire,
# which ends where the pin is, and the buffer's own net is the short wire to
# the pin, so the session times both as routing will.
# That holds only for a path on which no net was reconnected above: such a
# net keeps extracted wires that no longer reach its new loads, so a path
# through it reads too little delay. In run 36 the stage took hold14299 and
# hold14301 out of the path into u_pbuf_0.u_macro/addr_in[3] (the margin
# through them kept), then read that pin's hold within the margin and put a
# buffer back at +93.6 ps of setup, 100 um from its driver; routed, the
# buffer and that wire took 122.9 ps and setup was -20.9 ps. An endpoint
# whose worst setup or hold path crosses a reconnected net is left alone:
# the take-out kept its margin at both corners.
proc crosses_edited {pin} {
    global edited
    if {![dict size $edited]} {
        return 0
    }
    # Each query's paths are read before the next query, which frees them
    # (run 37's second pass crashed here reading kept paths, signal 11).
    foreach query {{max ss} {min ss} {min ff}} {
        lassign $query delay corner
        foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pin] {
            foreach point [get_property $path points] {
                # The timer gives an input port's point the net NULL.
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {$net ne "" && $net ne "NULL" && [dict exists $edited [get_full_name $net]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set short {}
foreach name [lsort [dict keys $endpoints]] {
    set pin [get_pins $name]
    if {[crosses_edited $pin]} {
        puts "hold eco: $name is on a path through a net reconnected above, left alone"
        continue
    }
    set margin [dict get $endpoints $name]
    set slack [hold_slack $pin]
    set setup [setup_slack $pin]
    set added 0
    while {$slack < $margin && $added < $most_buffers && $setup >= $setup_floor} {
        set iterm [sta::sta_to_db_pin $pin]
        dict set touched [[$iterm getNet] getName] 1
        set box [$iterm getBBox]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
            -buffer_name hold_eco_$index -net_name hold_eco_net_$index
        # The new net, between the buffer and the pin, under the name that
        # insert_buffer gave it
        dict set touched [[[sta::sta_to_db_pin $pin] getNet] getName] 1
        incr index
        incr added
        set slack [hold_slack $pin]
        set setup [setup_slack $pin]
    }
    puts [format "hold eco: %s, %d buffers, hold %.1f ps, setup %.1f ps" $name $added $slack $setup]
    if {$slack < $margin} {
        lappend short $name
    }
}
puts "hold eco: $index buffers; [llength $short] endpoints still within the margin: $short"
# Paths through a reconnected net read too little delay in this report; the
# final stage's extraction gives the routed figures.
report_slacks "hold eco after the buffers"

# With no buffer added, the ECO's database is this stage's, unchanged. Saved
# from this session it would lose the router's patches, which extraction
# drops: the first clean-checkout run (run 19) saved it so, 6.8 MB smaller,
# and sign-off found 27,423 violations on M2 to M5 (25,136 of them minimum
# area, 2,279 corner spacing) and a wire missing from the GDS.
if {!$index && !$removed && ![llength $swapped] && ![llength $split]} {
    puts "hold eco: no buffer added, taken out or swapped, the ECO's database kept as it is"
    file copy -force $out/eco.odb $out/hold.odb
    # The copy keeps the ECO's date, older than this stage's stamp, so make
    # ran this stage again on every call (run 24).
    file mtime $out/hold.odb [clock seconds]
    exit 0
}

# Only the new buffers move in legalization.
legalize_changed $before

# Routes
# The incremental global route changes only the touched nets' guides, and
# the router follows the kept guides again.
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        error "hold eco: touched net $name not found"
    }
}
set rerouted [destroy_routes]
puts "hold eco: [dict size $touched] nets touched, $rerouted nets routed again"
global_route -end_incremental
set violations [route_detailed hold]
puts "hold eco detailed route: $violations violations"

finish_routed hold $violations
