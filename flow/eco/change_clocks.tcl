# Clock arrival at every scan flop of the base at one corner, for the choice
# of the spare flops' scan links, or the setup slack at the driver of each
# net that the change may tap

source flow/eco/vt_session.tcl

if {[info exists ::env(ECO_SLACKS)]} {
    set channel [open $::env(ECO_SLACKS) w]
    set requests [open $::env(REQUESTS)]
    while {[gets $requests line] >= 0} {
        lassign $line kind name
        if {$kind ne "net"} continue
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "net $name has [llength $driver] drivers"
        }
        set slack [get_property $driver slack_max]
        puts $channel [format "slack %s %.1f" $name [expr {$slack eq "INF" ? 1e6 : $slack}]]
    }
    close $requests
    close $channel
    puts "setup slack at the drivers of the tapped nets, $corner"
    exit 0
}

set channel [open $::env(ECO_ARRIVALS) w]
set count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    puts $channel [format "arrival %s %.1f %.1f" [$inst getName] [expr {$early * $scale}] [expr {$late * $scale}]]
    incr count
}
close $channel
puts "clock arrivals at $count scan flops, $corner"
