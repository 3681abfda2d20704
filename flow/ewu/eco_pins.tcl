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
