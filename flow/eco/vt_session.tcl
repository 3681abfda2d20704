# One mode at one corner on a level's routed database, for the Vt recovery

source flow/lib/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# Setup and hold that every path through or beside a swapped cell keeps,
# and the slowest edge that a swapped driver may give a data pin, or a clock
# pin at TT (ps, specification, sections Vt recovery and Timing margins)
# Setup keeps the flat timing check's 10 ps and 5 ps more. These sessions
# time a level alone, the unit with the tiles' views, and the view check
# allows a view 5 ps from flat timing: run 37's recovered unit kept +10.2 ps
# here on sf_ready into sf_data[124]_reg, which flat timing read at +9.8 ps.
set flat_setup_target 10.0
set session_allowance 5.0
set setup_guard [expr {$flat_setup_target + $session_allowance}]
set hold_guard 5.0
set data_edge_guard 290.0
set clock_pin_edge_guard 54.0

# Paths into a hardened block's input keep 30 ps more. The block's Liberty
# view gives each input one setup value, and flat timing read the unit's
# path into u_tile_7's cfg_data[14] 28 ps worse than the view did, with a
# sharp edge at the pin (run 19, main build): with the 10 ps guard alone the
# recovery took flat setup from +8 to -15 ps.
set block_input_guard 30.0

# Libraries of the corner
# VT_KIT holds copies of the kit's Liberty in which the clock gates' output
# arcs have no when condition, as sign-off reads them. With the condition,
# case analysis on scan_en changes the gated clocks' latency, and shift setup
# at SS came out 12 ps below sign-off's on the tile. The unit reads the recovered tile's views,
# which VT_VIEWS names, in place of those of the closed tile.
set kit_dir $::env(VT_KIT)
source $platform_dir/liberty_suppressions.tcl
set corner_name [string tolower $corner]
foreach file [cell_libraries $corner $vt_flavours] {
    read_liberty $file
}
foreach macro $macro_masters {
    read_liberty [macro_library $macro]
}
foreach block $hardened_blocks {
    read_liberty $::env(VT_VIEWS)/${block}_$corner_name.lib
}

# Database, mode constraints and the closed design's parasitics
# The SDC asks for clock arrivals, so the parasitics are read before it too.
# The timer keeps each net's reduced model from the first arrival query.
read_db $::env(VT_DB)
read_spef $::env(VT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VT_SPEF)

# Checks and analysis type as sign-off sets them
# The SDC's port drivers give no input transition, which puts a 150 ps slew
# on the clock port. Sign-off has timed hold both with it and with the 55 ps
# of a driver whose input switches in 0 ps (tile hold at FF +0.8 and +5.9 ps),
# so the session keeps the SDC's drivers, the lower of the two.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_max_transition $data_edge_guard [current_design]
set block [ord::get_db_block]

# Swap record: instance, master in the closed database, master now
proc read_swaps {file} {
    set swaps [dict create]
    if {![file exists $file]} {
        return $swaps
    }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line instance original current
        dict set swaps $instance [list $original $current]
    }
    close $channel
    return $swaps
}

proc write_swaps {file swaps} {
    set channel [open $file.tmp w]
    dict for {instance masters} $swaps {
        lassign $masters original current
        if {$original ne $current} {
            puts $channel [list $instance $original $current]
        }
    }
    close $channel
    file rename -force $file.tmp $file
}

# Master one Vt step away, with the same stem
proc vt_neighbour {master direction} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch $order $vt] + $direction}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $stem[lindex $order $index]
}

# Swapped cells on a path, and with its neighbours also those that load its
# nets or drive another input of its cells. A Vt step changes input
# capacitance by up to 10% (mostly down, up for some LVT to RVT pairs), and
# a slower side input can set the output slew that the path then carries.
proc path_swaps {path_end swaps with_neighbours} {
    set found {}
    foreach pin [[$path_end path] pins] {
        set instance [sta::sta_to_db_inst [$pin instance]]
        if {$instance eq "NULL"} continue
        set nearby [list $instance]
        if {$with_neighbours} {
            foreach iterm [$instance getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                        lappend nearby [$other getInst]
                    }
                }
            }
        }
        foreach other $nearby {
            if {[dict exists $swaps [$other getName]]} {
                lappend found [$other getName]
            }
        }
    }
    return [lsort -unique $found]
}

proc end_paths {min_max slack_limit} {
    return [find_timing_paths -path_delay $min_max -slack_max $slack_limit \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

# Paths below the guard: those below the setup or hold guard, and those
# into a hardened block's input below the setup guard and its extra
proc guarded_end_paths {min_max} {
    global setup_guard hold_guard block_input_guard hardened_blocks
    if {$min_max eq "min"} {
        return [end_paths min $hold_guard]
    }
    # One query: the paths of a query are gone once the next one is made.
    set found {}
    foreach path_end [end_paths max [expr {$setup_guard + $block_input_guard}]] {
        if {[get_property $path_end slack] < $setup_guard} {
            lappend found $path_end
            continue
        }
        set cells [get_cells -quiet -of_objects [get_property $path_end endpoint]]
        if {$cells ne "" && [get_property $cells ref_name] in $hardened_blocks} {
            lappend found $path_end
        }
    }
    return $found
}

proc worst_path_slack {min_max} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if {$ends eq ""} {
        return "none"
    }
    return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc summary {label} {
    global mode corner
    puts [format "%s %s %s: setup WNS %s ps, hold WNS %s ps" $label $mode $corner \
              [worst_path_slack max] [worst_path_slack min]]
}

# Drivers of the nets that now break a slew or capacitance limit, the data
# edge guard among them, and at TT of those whose clock pins' edge is above
# the clock-pin guard
# The timer's slew report left out a limit set with -clock_path, so the clock
# pins are read one by one.
proc electrical_violators {file} {
    global corner clock_pin_edge_guard
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $file
    set pins {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
    close $channel

    if {$corner eq "TT"} {
        set channel [open $file a]
        foreach pin [get_pins -hierarchical *] {
            if {![get_property $pin is_clock] || ![llength [get_property $pin clocks]]} continue
            set edge [get_property $pin slew_max]
            if {$edge > $clock_pin_edge_guard} {
                puts $channel [format "clock pin %s edge %.1f ps above %.0f ps" [get_full_name $pin] $edge $clock_pin_edge_guard]
                lappend pins $pin
            }
        }
        close $channel
    }

    set drivers {}
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
    }
    return [lsort -unique $drivers]
}

proc save_outputs {out} {
    write_db $out/final.odb.tmp
    file rename -force $out/final.odb.tmp $out/final.odb
    write_def $out/final.def
    write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v
}
