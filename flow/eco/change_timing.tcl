# Paths through the changed nets at one corner in one mode before the change
# is routed. The base keeps its extracted wires, and each new net gets the
# capacitance of its longest driver-to-load distance, from the assignment,
# so the clock arrivals stay those of the routed base.

source flow/eco/vt_session.tcl

# After routing, the session reads the changed unit's own extraction and
# no estimate.
set label estimate
if {[info exists ::env(ECO_REPORT)]} {
    set wire_capacitance 0.173
    set channel [open $::env(ECO_REPORT)]
    while {[gets $channel line] >= 0} {
        lassign $line kind name length
        if {$kind eq "net" && [string match eco_* $name]} {
            set_load -wire_load [expr {$length * $wire_capacitance}] [get_nets $name]
        }
    }
    close $channel
} else {
    set label routed
    puts [format "eco routed %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
        [worst_slack -max] [worst_slack -min]]
}

set names {}
set channel [open $::env(ECO_TOUCHED)]
while {[gets $channel line] >= 0} {
    set name [lindex $line 0]
    if {![string match spare_*_low $name] && ![string match spare_*_high $name]} {
        lappend names $name
    }
}
close $channel
set nets [get_nets $names]

foreach {min_max figure} {max setup min hold} {
    set paths [find_timing_paths -through $nets -path_delay $min_max -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "CHECK eco_estimate_${mode}_$corner FAIL no $figure path through the changed nets"
        exit 1
    }
    set worst [lindex $paths 0]
    puts [format "eco %s %s %s %s: %.1f ps at %s, %d endpoints" $label $mode $corner $figure \
        [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]] [llength $paths]]
    report_checks -through $nets -path_delay $min_max -group_path_count 3 -fields {fanout cap slew} -digits 1
}
