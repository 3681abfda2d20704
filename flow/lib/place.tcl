# Placement stage: global placement, timing repair at both corners, legalization

source flow/lib/common.tcl
load_stage scan
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set stage place

# Port buffers
buffer_ports

# Global placement
global_placement -timing_driven -density $place_density

# Scan tie-offs by location
# Until the chains are stitched every SI pin is tied low. One tie cell per
# 10 um square serves the SI pins in it, in place of one cell for all of them.
# The first square keeps the tie from the scan stage, since deleting it here
# leaves the resizer with a stale pin.
set tie_master [[ord::get_db] findMaster $tie_low_cell]
set shared_tie [$block findInst scan_tie_low_0]
set shared_net [$block findNet scan_tie_low]
set bin [expr {10.0 * [$block getDbUnitsPerMicron]}]
set groups {}
foreach iterm [$shared_net getITerms] {
    if {[$iterm getInst] eq $shared_tie} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [expr {int($x / $bin)}]_[expr {int($y / $bin)}] $iterm
}
set tie $shared_tie
set net $shared_net
dict for {key iterms} $groups {
    if {$tie eq ""} {
        set net [odb::dbNet_create $block scan_tie_low_$key]
        set tie [odb::dbInst_create $block $tie_master scan_tie_low_$key]
        [$tie findITerm L] connect $net
    }
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    $tie setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $tie setPlacementStatus PLACED
    set tie ""
}
global_connect

# Repair at both corners
estimate_parasitics -placement
source flow/$level/eco.tcl

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing after placement
estimate_parasitics -placement
set report $out/place_timing.txt
report_checks -corner ss -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -format full_clock_expanded -fields {fanout} -digits 1 > $report
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout} -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
set channel [open $out/place_summary.txt w]
foreach corner {ss ff} {
    puts $channel [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $channel
puts [exec cat $out/place_summary.txt]
report_design_area

save_stage place
