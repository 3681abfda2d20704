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

# Slow nets
# repair_design stops on this database (run 11), so the buffer or inverter
# that drives a net with a load over 90% of the flow's limit of 290 ps is
# swapped for one two sizes stronger. At 288 ps (90% of the cells' own 320),
# the ECO's routes took a BUFx2's two loads 141 um away from 288 to 302 ps
# (east_data[75]_reg/D in run 26). In run 10 one BUFx10
# drove 116 loads at up to 0.3268 ns; in run 17 the inverter _19443_
# (INVx3) drove east_data[99] to four tiles at 0.3283 ns, since only buffers
# were swapped. Returns the names of the swapped drivers.
proc swap_slow_drivers {label} {
    set block [ord::get_db_block]
    set size_steps {
        {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
        {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    }
    set_max_transition 261 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        # The report gives the timer's names; the database escapes the
        # brackets in its own, so a name such as east_data[41]_reg is found
        # through the timer. Looked up by the report's name in the database,
        # every pin of a bussed register was skipped without a word, and run
        # 36 ended with east_data[41]_reg/D at 0.3043 ns and hrdata[3]_reg/D
        # at 0.2913 ns (303.7 and 291.3 ps at the hold stage's start).
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "$label: pin $name of the slew report not found"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set driver [expr {[$iterm isOutputSignal] ? $inst : [net_driver [$iterm getNet]]}]
        if {$driver ne ""} {
            dict set drivers [$driver getName] $driver
        }
    }
    set swapped {}
    dict for {name driver} $drivers {
        set master [[$driver getMaster] getName]
        if {![regexp {^((?:BUF|INV)x[0-9]+f?)_ASAP7_75t_(\S+)$} $master -> size vt]} {
            puts "$label: $name ($master) drives a slow net and is neither buffer nor inverter, left alone"
            continue
        }
        foreach steps $size_steps {
            set step [lsearch $steps $size]
            if {$step < 0 || $step == [llength $steps] - 1} continue
            set step [expr {min($step + 2, [llength $steps] - 1)}]
            set stronger [[ord::get_db] findMaster [lindex $steps $step]_ASAP7_75t_$vt]
            if {$stronger ne "NULL"} {
                $driver swapMaster $stronger
                lappend swapped $name
                puts "$label: $name $master -> [$stronger getName]"
            }
        }
    }
    set_max_transition 320 [current_design]
    return $swapped
}
