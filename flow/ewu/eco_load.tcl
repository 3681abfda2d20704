# Routed unit database for an ECO session, timed on its extracted wires
#
# The SDC is read after the extracted parasitics. Its port budgets count from
# the register whose clock arrival at_mean_arrival finds nearest the mean when
# the SDC is read. Read before extraction, as load_stage does, it picked that
# register on wires without parasitics: in the clean-checkout run 19 the ECO
# timed port paths from u_sums.g_capture[3].u_held.q[29]_reg, 9.1 ps after
# the extracted mean at SS and 4.5 ps at FF, so it read input setup 9 ps too
# good and input hold 9 ps too bad, and a hold buffer that it put after
# sf_ready left sign-off 2.2 ps of setup short. Sign-off loads one corner at
# a time and picks at each corner's mean; with both corners loaded here, the
# register nearest both means is picked, and its offsets are printed.

proc load_extracted {stage spef} {
    global out design platform_dir
    read_corners
    read_db $out/$stage.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    # The kit has one set of extraction rules, so one SPEF serves both corners.
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$design.sdc
    apply_dont_use
    set_parasitics
    set_propagated_clock [all_clocks]
    set found 0
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        set pin $::clock_arrival::chosen($key)
        # The means first: they bring the arrivals up to date.
        set means [lmap corner {ss ff} {mean_clock_arrival $clock $corner}]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set offsets {}
        foreach corner {ss ff} mean $means {
            set time [sta::time_sta_ui [dict get $times $clock $corner]]
            lappend offsets [format "%s %.1f ps" $corner [expr {$time - $mean}]]
            set ::reference_offset($clock,$corner) [expr {$time - $mean}]
        }
        puts "port budgets of $clock count from $label, off the mean clock arrival by [join $offsets {, }]"
        incr found
    }
    if {$found != 2} {
        error "$found reference registers, one for each of clk and hclk expected"
    }
}

proc report_slacks {label} {
    foreach corner {ss ff} {
        puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
