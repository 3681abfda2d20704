# Worst setup and hold from scan_en in mode shift, one corner a session
#
# Every SE pin that scan_en drives, and in the unit every tile's scan_en
# pin, must be timed from scan_en against its own clock. SCAN_EN_SELFTEST
# holds scan_en at 1, as the mode once did, which must fail.

source flow/lib/platform.tcl
set design $::env(LEVEL)
set corner $::env(CORNER)
set label $::env(LABEL)
set check scan_enable_${label}_[string tolower $corner]

proc fail_to_run {message} {
    puts "CHECK $::check FAIL not run: $message"
    exit 1
}

# Libraries, layout and parasitics
foreach file [list $::env(DATABASE) $::env(SPEF)] {
    if {![file exists $file]} {
        fail_to_run "$file is missing"
    }
}
source $platform_dir/liberty_suppressions.tcl
set libraries [cell_libraries $corner $vt_flavours]
foreach macro $macro_masters {
    lappend libraries [macro_library $macro]
}
if {$design eq "ewu"} {
    lappend libraries $::env(TILE_VIEWS)/ewu_tile_[string tolower $corner].lib
}
foreach file $libraries {
    if {![file exists $file]} {
        fail_to_run "$file is missing"
    }
    read_liberty $file
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SCAN_EN_SELFTEST)]} {
    puts "fault: scan_en held at 1"
    set_case_analysis 1 [get_ports scan_en]
}

# Pins that scan_en drives, by kind; tied spare inputs are left out
set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set kind flop
        set pin_name SE
    } elseif {[string match ICG* $master]} {
        set kind gate
        set pin_name SE
    } elseif {$master eq "ewu_tile"} {
        set kind tile
        set pin_name scan_en
    } else {
        continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail_to_run "[$inst getName]/$pin_name is unconnected"
    }
    set tied 0
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        dict lappend kinds $kind [get_pins [$inst getName]/$pin_name]
    }
}
if {![dict exists $kinds flop]} {
    fail_to_run "no scan flip-flop found"
}

# Worst slack of each kind and clock, from scan_en as launched against that
# clock into the same clock's pins. The pairings across the clocks are only
# bounded, and reported apart.
set status PASS
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
dict for {kind pins} $kinds {
    set timed {}
    foreach clock $clocks {
        foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] -to $pins \
                -path_delay $side -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1]
            set worst {}
            set across {}
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                set target [get_name [$end target_clk]]
                set pin [get_full_name [[$end vertex] pin]]
                if {$target eq $clock} {
                    dict set timed $pin 1
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack $pin]
                    }
                } elseif {$across eq "" || $slack < [lindex $across 0]} {
                    set across [list $slack $pin]
                }
            }
            set what [expr {$side eq "max" ? "setup" : "hold"}]
            if {$worst ne ""} {
                puts [format "scan_en %s %s %s %s %s %+.1f ps at %s" $label $corner $clock $kind $what {*}$worst]
                if {[lindex $worst 0] < 0} {
                    set status FAIL
                }
            }
            if {$across ne "" && $side eq "max"} {
                puts [format "scan_en %s %s %s %s bounded across the clocks %+.1f ps at %s" $label $corner $clock \
                    $kind {*}$across]
                if {[lindex $across 0] < 0} {
                    set status FAIL
                }
            }
        }
    }
    set untimed [expr {[llength $pins] - [dict size $timed]}]
    puts "scan_en $label $corner $kind: [dict size $timed] of [llength $pins] pins timed against their own clock"
    if {$untimed > 0} {
        set status FAIL
    }
}
puts "CHECK $check $status"
exit [expr {$status ne "PASS"}]
