# Global routing stage: routes, repair on their parasitics, congestion

source flow/lib/common.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set stage grt

# Routes
# A quarter of every layer's tracks is held back for the detailed router.
# Global routing stops on any overflow, and the congestion report then holds
# the crowded tiles.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -congestion_report_file $out/grt_congestion.rpt -verbose

# Repair at both corners
estimate_parasitics -global_routing
source flow/$level/eco.tcl

# Legalization, with the moved cells' nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt
check_placement -verbose
global_connect

# Timing on global routes
estimate_parasitics -global_routing
set report $out/grt_timing.txt
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout} -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set channel [open $out/grt_summary.txt w]
foreach corner {ss ff} {
    puts $channel [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $channel
puts [exec cat $out/grt_summary.txt]
report_design_area

save_stage grt
