# Tile input pins of the unit's routed ECO, on extracted parasitics at SS

# Repeaters at slow tile pins
# A tile's Liberty view gives each input a single setup and hold value, taken
# with a sharp edge at the pin, so the unit's own timing does not see what a
# slow edge costs inside the tile, and no slew limit applies at the pin. In
# run 18 east_rst_n ran 200 um from one inverter at the spine's middle to the
# rst_n pins of tiles 2, 3, 6 and 7 on M2 and M3, with 150 ps on the wire and
# a 462 ps edge at u_tile_7's pin: the unit's timing met that path by
# +67.9 ps, flat timing missed it by -35.4 ps. With only the edges over
# 288 ps repeated (run 19), the Vt recovery slowed the configuration bus
# (u_tile_7's cfg_data[17], a 310 ps edge from a BUFx2) and flat timing
# missed by 11.5 ps on a path that the unit's timing met by 59.7 ps. A tile
# input gets a buffer of its own halfway from its driver, so that each half
# of the wire drives a smaller load and the pin gets a sharp edge, where its
# edge is slower than the limit, or slower than the second limit with less
# setup slack at SS than the last limit: the view hid 103 ps at 462 ps and
# 71 ps at 310 ps.
proc repeat_slow_tile_pins {limit slow_limit slack_limit buffer} {
    set block [ord::get_db_block]
    set slow {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins $name] slew_max]
            if {$slew <= $slow_limit} continue
            if {$slew <= $limit} {
                set slack 1e9
                foreach path [find_timing_paths -path_delay max -corner ss -to [get_pins $name]] {
                    set slack [expr {min($slack, [get_property $path slack])}]
                }
                if {$slack >= $slack_limit} continue
            }
            lappend slow [list $name $iterm $net $slew]
        }
    }
    set index 0
    foreach entry $slow {
        lassign $entry name iterm net slew
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            puts "eco: $name has a slow edge ([format %.1f $slew] ps) from no cell, left alone"
            continue
        }
        set from [$driver getBBox]
        set to [$iterm getBBox]
        set x [expr {([microns [$from xCenter]] + [microns [$to xCenter]]) / 2.0}]
        set y [expr {([microns [$from yCenter]] + [microns [$to yCenter]]) / 2.0}]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] -location [list $x $y] \
            -buffer_name tile_repeater_$index -net_name tile_repeater_net_$index
        puts [format "eco: repeater %d at (%.1f %.1f) from %s to %s, whose edge was %.1f ps" \
                  $index $x $y [[$driver getInst] getName] $name $slew]
        incr index
    }
    return $index
}

# Repeaters on far outputs
# The scan outputs stand on the south edge below a tile, and a chain can end
# across the die: in run 24 scan_out[9] ran about 330 um from its buffer in
# the west channel on M2 to M4, with a 1.02 ns edge at SS, and upsizing the
# driver does not help a wire that slow. An output whose driver stands
# farther than the reach from its pin gets a repeater in the spine beside the
# pin, whose wire then crosses only the tile, and more every step along the
# spine's middle line toward the driver. Where the driver is the port's own
# buffer, that buffer moves to the spine beside the pin and the repeaters go
# on its input's net, since the placer can leave it far from both its pin
# and its input: in run 26, output870 stood in the south-west corner, 200 um
# from scan_out[0], and the repeaters ran from there 85 um back up to the
# spine, over 1.35 ns of path at SS (-53 ps).
proc repeat_far_outputs {reach step buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_y [[$block getDieArea] yMax]
    set spine_low 0
    set spine_high $die_y
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
        set box [$inst getBBox]
        if {[$box yMax] < $die_y / 2} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    }
    set middle [expr {($spine_low + $spine_high) / 2}]
    set margin [expr {round(2.0 * $dbu)}]
    set index 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [$pin xCenter]
        set pin_y [$pin yCenter]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach * $dbu} continue

        # From the pin's end toward the driver along the spine's middle line
        # and the driver's column, each buffer ahead of the last
        set start_y [expr {$pin_y < $middle ? $spine_low + $margin : $spine_high - $margin}]
        set port_buffer [$driver getInst]
        set moved ""
        if {[string match BUF* [[$port_buffer getMaster] getName]]} {
            set input [$port_buffer findITerm A]
            set source ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source $iterm
                }
            }
            if {$source ne "" && [llength [[$input getNet] getITerms]] == 2} {
                $port_buffer setLocation $pin_x $start_y
                set moved [$port_buffer getName]
                set driver $source
                lassign [$driver getAvgXY] found driver_x driver_y
            }
        }
        set legs [list [list $pin_x $start_y $pin_x $middle] [list $pin_x $middle $driver_x $middle] \
                      [list $driver_x $middle $driver_x $driver_y]]
        set total 0
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1
            set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set points [expr {$moved eq "" ? [list [list $pin_x $start_y]] : {}}]
        for {set along [expr {$step * $dbu}]} {$total - $along > $step * $dbu / 2} {set along [expr {$along + $step * $dbu}]} {
            set rest $along
            foreach leg $legs {
                lassign $leg x0 y0 x1 y1
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$rest <= $length} {
                    set x [expr {$x0 + ($x1 > $x0 ? $rest : ($x1 < $x0 ? -$rest : 0))}]
                    set y [expr {$y0 + ($y1 > $y0 ? $rest : ($y1 < $y0 ? -$rest : 0))}]
                    break
                }
                set rest [expr {$rest - $length}]
            }
            lappend points [list $x $y]
        }
        foreach point $points {
            lassign $point x y
            set name output_repeater_$index
            insert_buffer -buffer_cell $buffer -net [get_nets [[$driver getNet] getName]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            incr index
        }
        if {$moved ne ""} {
            puts [format "eco: port buffer %s moved to %.1f, %.1f um, beside %s" $moved \
                      [expr {double($pin_x) / $dbu}] [expr {double($start_y) / $dbu}] [$bterm getName]]
        }
        puts [format "eco: %d repeaters from %s to %s" [llength $points] [[$driver getInst] getName] [$bterm getName]]
    }
    return $index
}
