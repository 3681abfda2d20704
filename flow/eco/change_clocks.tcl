# Clock arrival at every scan flop of the base at one corner, for the choice
# of the spare flops' scan links

source flow/eco/vt_session.tcl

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
