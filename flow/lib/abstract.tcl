# Views of a block for the level above: LEF abstract, and Liberty at one corner

source flow/lib/common.tcl
set corner $::env(CORNER)
set name [string tolower $corner]
set work $out/view_$name
file delete -force $work
file mkdir $work

# Each corner has a session of its own, since with several corners loaded
# every view gets the slow clock-to-output. The views come from the final
# database with its extracted parasitics. The abstract is written before the
# clock pins get their drivers below.
read_corners [list $corner]
read_db $out/final.odb
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# Clocks and derates alone. The level above brings its own budgets, drivers
# and uncertainty, and the edges at the pins are set below.
set ::clock_tree_built 1
read_sdc constraints/${design}_clocks.sdc
set_propagated_clock [all_clocks]
set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
    set_clock_uncertainty 0 $clock
    foreach other $clocks {
        if {$other ne $clock} {
            set_false_path -from $clock -to $other
        }
    }
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_ports [get_full_name $source]]
    }
}

# Clock pin drivers
# Each clock port drives its pin's net through a kit buffer at the pin, and
# a second buffer beside it drives the pin's capacitance as one load, as the
# level above sees the view. The clock arcs are written from the second
# buffer's output, so that the level above adds its own driver's delay into
# that capacitance. An ideal ramp at the port does not serve: OpenSTA adds
# the same 14.5 ps to any ramp on the way to the tile's root buffer, where
# the unit's pin buffer gives 7.8 ps flat, and the views clocked the tiles'
# registers 2.6 ps late at SS (run 24's build).
set clock_driver BUFx12_ASAP7_75t_R
set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster $clock_driver]
set pin_nets {}
foreach port $clock_ports {
    set port_name [get_full_name $port]
    set bterm [$block findBTerm $port_name]
    set pin_net [$bterm getNet]
    dict set pin_nets $port_name [$pin_net getName]
    set source [odb::dbNet_create $block view_source_$port_name]
    $bterm connect $source
    set driver [odb::dbInst_create $block $driver_master view_driver_$port_name]
    [$driver findITerm A] connect $source
    [$driver findITerm Y] connect $pin_net
    set reference [odb::dbInst_create $block $driver_master view_reference_$port_name]
    [$reference findITerm A] connect $source
    [$reference findITerm Y] connect [odb::dbNet_create $block view_reference_$port_name]
}

# Parasitics, each clock pin's net driven from its buffer
set spef $work/final.spef
set input [open $out/final.spef]
set output [open $spef w]
set net_names {}
set port_name ""
while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line -> net_id]} {
        set net_name [expr {[dict exists $net_names $net_id] ? [dict get $net_names $net_id] : $net_id}]
        set port_name ""
        dict for {port pin_net} $pin_nets {
            if {$pin_net eq $net_name} {
                set port_name $port
            }
        }
    } elseif {$line eq "*END"} {
        set port_name ""
    } elseif {$port_name ne ""} {
        if {$line eq "*P $port_name I"} {
            set line "*I view_driver_$port_name:Y O"
        } else {
            set line [join [lmap word [split $line " "] {
                expr {$word eq $port_name ? "view_driver_$port_name:Y" : $word}
            }] " "]
        }
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> net_id net_name]} {
        dict set net_names $net_id $net_name
    }
    puts $output $line
}
close $input
close $output
read_spef $spef

# Inputs that reach a cell (the unit leaves some address bits unconnected,
# whose slack OpenSTA reports as if they had a path)
set data_inputs {}
foreach port [all_inputs] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {[lsearch -exact $clock_ports $port] < 0 && [llength [[$bterm getNet] getITerms]] > 0} {
        lappend data_inputs $port
    }
}

# Edges at the pins (ps)
# Data edges are ramps up to the flow's limit of 290 ps at every corner,
# which each view declares as the inputs' and outputs' max_transition. Clock
# ramps are those at the input of the clock pin's buffer, up to the same
# limit. A kit buffer as the clock port's driving cell does not serve either:
# OpenSTA then gives the wire from the pin to the first clock cells no delay,
# which left the tile's registers 5.6 ps early at SS against flat timing.
set data_edges {5 40 80 150 220 290}
set clock_ramps {10 50 100 160 220 290}

set table [open $work/characterisation.txt w]
puts $table "design $design"
puts $table "corner $corner"
puts $table "generator flow/lib/abstract.tcl and flow/lib/view_liberty.py"
puts $table "database $out/final.odb"
puts $table "data_edges $data_edges"
puts $table "data_limit [lindex $data_edges end]"
puts $table "clock_ramps $clock_ramps"
puts $table "clock_driver $clock_driver"

# Capacitance of each pin's net inside the block, wire included, early and
# late as the kit's pins give them, so that the level above drives the load
# that flat timing sees
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {[dict exists $pin_nets $port_name]} {
        set net [get_nets [dict get $pin_nets $port_name]]
    } else {
        set bterm [[ord::get_db_block] findBTerm $port_name]
        set net [get_nets -quiet [[$bterm getNet] getName]]
    }
    set early [expr {[sta::Net_capacitance $net [sta::cmd_scene] min] / 1e-15}]
    set late [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] / 1e-15}]
    puts $table [format "capacitance %s %.4f %.4f" $port_name $early $late]
    if {[dict exists $pin_nets $port_name]} {
        set_load -min $early [get_nets view_reference_$port_name]
        set_load -max $late [get_nets view_reference_$port_name]
    }
}

# Edge and delay of each clock pin's second buffer at each ramp, with the
# derates, as the level above gives them into the pin's capacitance
proc clock_drivers {table setting} {
    global clock_ramps clock_ports
    foreach ramp $clock_ramps {
        set_input_transition $ramp $clock_ports
        foreach port $clock_ports {
            set port_name [get_full_name $port]
            set input [get_pins view_reference_$port_name/A]
            set pin [get_pins view_reference_$port_name/Y]
            if {$setting eq "derated"} {
                puts $table [format "clock_edge %s %s %.4f %.4f %.4f %.4f" $port_name $ramp \
                                 [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] \
                                 [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            }
            set delays {}
            foreach analysis {min max} {
                foreach edge {rise fall} {
                    lappend delays [expr {[get_property $pin arrival_${analysis}_$edge]
                                          - [get_property $input arrival_${analysis}_$edge]}]
                }
            }
            puts $table [format "clock_driver_delay %s %s %s %.4f %.4f %.4f %.4f" $port_name $ramp $setting {*}$delays]
        }
    }
}
clock_drivers $table derated

# Supply pins, which keep no timing
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        puts $table "supply [$bterm getName]"
    }
}

# Clock-to-output and clock tree arcs at each clock edge, from
# write_timing_model. It takes no derate, which the level above applies to
# these arcs as to any cell's, and its clock-to-output arcs are the late ones.
set_input_transition [lindex $data_edges 0] $data_inputs
foreach ramp $clock_ramps {
    set_input_transition $ramp $clock_ports
    write_timing_model -library_name ${design}_$name $work/base_$ramp.lib
    puts $table "base $ramp $work/base_$ramp.lib"
}

# Setup and hold at each pin, from its worst slack with the pin launched at
# the clock's edge and no uncertainty. write_timing_model takes these
# without the derates, so a view of it would leave out 5% of the block's
# own clock insertion.
foreach clock $clocks {
    set period [get_property $clock period]
    set clock_name [get_name [lindex [get_property $clock sources] 0]]
    set_input_delay 0 -clock $clock $data_inputs
    foreach ramp $clock_ramps {
        set_input_transition $ramp $clock_ports
        foreach data_edge $data_edges {
            set_input_transition $data_edge $data_inputs
            foreach port $data_inputs {
                set port_name [get_full_name $port]
                foreach edge {rise fall} {
                    set setup_slack [get_property $port slack_max_$edge]
                    set hold_slack [get_property $port slack_min_$edge]
                    if {$setup_slack ne "INF"} {
                        puts $table [format "check %s %s setup %s %s %g %.4f" $port_name $clock_name $edge \
                                         $ramp $data_edge [expr {$period - $setup_slack}]]
                    }
                    if {$hold_slack ne "INF"} {
                        puts $table [format "check %s %s hold %s %s %g %.4f" $port_name $clock_name $edge \
                                         $ramp $data_edge [expr {-$hold_slack}]]
                    }
                }
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
}

# Clock-to-output at each clock edge and load, early and late, without the
# derates, from the slack at each output captured at the clock's edge. Every
# view keeps both, since early and late differ by about 6% of the delay.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
puts $table "loads $loads"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
clock_drivers $table plain
set_input_transition [lindex $data_edges 0] $data_inputs

# OpenSTA times a load set after the parasitics wrongly until they are read
# again, so each load gets its own reading.
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach clock $clocks {
        set period [get_property $clock period]
        set clock_name [get_name [lindex [get_property $clock sources] 0]]
        set_output_delay 0 -clock $clock [all_outputs]
        foreach ramp $clock_ramps {
            set_input_transition $ramp $clock_ports
            foreach port [all_outputs] {
                set port_name [get_full_name $port]
                foreach edge {rise fall} {
                    set late_slack [get_property $port slack_max_$edge]
                    set early_slack [get_property $port slack_min_$edge]
                    if {$late_slack eq "INF" || $early_slack eq "INF"} continue
                    puts $table [format "output %s %s %s %s %g late %.4f %.4f" $port_name $clock_name $edge \
                                     $ramp $load [expr {$period - $late_slack}] [get_property $port slew_max_$edge]]
                    puts $table [format "output %s %s %s %s %g early %.4f %.4f" $port_name $clock_name $edge \
                                     $ramp $load $early_slack [get_property $port slew_min_$edge]]
                }
            }
        }
        unset_output_delay -clock $clock [all_outputs]
    }
}
close $table

puts [exec python3 flow/lib/view_liberty.py $work/characterisation.txt $out/${design}_$name.lib]
