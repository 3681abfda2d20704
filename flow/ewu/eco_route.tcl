# Unit ECO on the routed database: the last setup and hold misses, repaired on
# extracted parasitics at SS and FF, then routed again

source flow/lib/common.tcl
source flow/lib/reroute.tcl
source flow/ewu/eco_load.tcl
load_extracted route $out/eco_start.spef
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

report_slacks "eco start"

# Repair
# Fillers make way for new and resized cells. Setup first, then slow nets,
# then hold with a margin of 20 ps, since routing the whole design again
# took up to 18 ps of hold (run 10, margin 15, one endpoint at -3.4 ps).
# With the extracted SPEF loaded, the resizer times the output net of each
# buffer that it adds without wires, and its driver's net with the whole
# extracted wire, so a hold buffer that ends up driving a long wire costs
# more setup after routing than its margin allows (run 36: hold14299 and
# hold14301, BUFx2, 73.5 and 76.9 ps on routed wires into
# u_pbuf_0.u_macro/addr_in[3], setup -36.5 ps at the hold stage's start).
# OpenROAD 26Q2 gives no way round it here: with the parasitics source set
# to placement after the SPEF, estimate_parasitic_net crashed (signal 11),
# and with placement estimates made before the SPEF, insert_buffer stopped
# with EST-0104. The hold stage, on this stage's extracted routes, takes such
# buffers out where setup needs it (flow/ewu/eco_hold.tcl).
remove_fillers

# Cells before the clock fixes and the repair, with their places and masters.
# Only cells that are new, resized or moved since then are legalized: taken
# after the clock fixes, this list locked their new buffers where they were
# created, on top of other cells (DPL-0033 and two shorts in run 18's first
# try).
set before [placement_record]

# Tile input repeaters
# The clock stage builds the whole clock distribution and no later stage
# changes a clock net. The incremental global route starts ahead of the
# repeaters, so that it routes their new nets: started after new cells, it
# left two of their nets without guides, and the detailed router without
# wires (run 18's second try, open at sign-off).
global_route -start_incremental
source flow/ewu/eco_pins.tcl
puts "eco: [repeat_slow_tile_pins 288 150 150 BUFx6f_ASAP7_75t_R] tile input pins repeated"
puts "eco: [repeat_far_outputs 150 80 BUFx4_ASAP7_75t_R] output repeaters"
report_slacks "eco after the repeaters"


# Setup repair resizes and swaps cells only, with a margin over the flow's
# goal of +10 ps in sign-off: at 5 ps run 24 signed off at +1.0 ps
# (sf_ready into sf_data[96]_reg). Its rebuffering stopped on a
# net whose global route it could not rebuild (RSZ-0074 on
# u_feeder.vector_last[8]_reg/QN in run 17, with the stored routes and with
# fresh ones), and repair without global routes crashed.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_gate_cloning

# Slow nets (swap_slow_drivers in flow/ewu/eco_load.tcl)
swap_slow_drivers eco

# Hold from input ports
# Hold repair counts a path from an input port as mended by the delay that
# it adds to the port's modelled driver and to the port buffer on estimated
# loads, which extraction takes back (hwdata[21] in runs 10 and 12). Such an
# endpoint within the margin, with setup to spare, first gets a delay buffer
# in front of its pin.
# The paths of one query are read before the next query replaces them.
set candidates {}
foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 20 -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        if {[get_ports -quiet $start] ne ""} {
            dict set candidates [get_full_name [get_property $path endpoint]] 1
        }
    }
}
set hold_pins {}
foreach name [dict keys $candidates] {
    set setup [find_timing_paths -path_delay max -to [get_pins $name]]
    if {[llength $setup] == 1 && [get_property $setup slack] >= 100} {
        lappend hold_pins $name
    }
}
set index 0
foreach name $hold_pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -buffer_name port_hold_$index -net_name port_hold_net_$index
    puts "eco: delay buffer in front of $name"
    incr index
}

# Paths from input ports are left to the step above. The hold repair put
# its buffer on the port's own net, which every path from the port shares:
# in the clean-checkout runs 19 and 20 a BUFx2 between sf_ready and its
# input buffer (57.7 and 57.8 ps at SS on the routed wires) left setup into
# sf_data[49]_reg and sf_data[42]_reg 2.2 and 6.9 ps short, since the
# repair timed the buffer's new net without wires, and its setup margin of
# 10 ps did not stop it. The hold repair therefore sees no path from an
# input port, and then keeps 10 ps of setup on the paths that it mends.
# The exception stays to the session's end, since nothing after the repair
# times the design: unset_path_exceptions also took away the SDC's hold
# multicycles from scan_en and scan_in, whose paths then read -852 ps.
set port_inputs [all_inputs -no_clocks]
foreach corner {ss ff} {
    set paths [find_timing_paths -path_delay min -corner $corner -from $port_inputs]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    puts [format "eco hold from input ports %s, after their delay buffers: %.1f ps" $corner $worst]
}
set_false_path -hold -from $port_inputs
repair_timing -hold -hold_margin 20 -setup_margin 10

# The legalizer locks every cell that kept its master, so a cell that the
# steps above moved (a far output's port buffer) is taken out of the record
# first, or it stays where it was put, off the sites (run 27: output870 at
# 225.6, 93.5 um failed the placement check, DPL-0033).
set unmoved [dict filter $before script {name entry} {
    set inst [$block findInst $name]
    expr {$inst ne "NULL" && [lindex $entry 0] eq [$inst getLocation]}
}]
puts "eco: [expr {[dict size $before] - [dict size $unmoved]}] cells moved or removed before legalization"
legalize_changed $unmoved

# Routes
# The whole design is routed again from the incremental global routes, with
# the legalized placement unchanged apart from the repaired cells.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
if {$changed} {
    set rerouted [destroy_routes]
    puts "eco: $changed cells added, resized or moved; $rerouted nets routed again"
    global_route -end_incremental
    set violations [route_detailed eco]
    puts "eco detailed route: $violations violations"
} else {
    # Nothing to repair: the routes stand as they are.
    global_route -end_incremental
    set violations 0
    puts "eco: no cell changed, no net routed again"
}

finish_routed eco $violations
