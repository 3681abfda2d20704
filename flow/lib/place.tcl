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

# Scan chains by location
source flow/lib/stitch.tcl
global_connect

# Spare cells
# They come after the chains, so that no chain takes their flip-flops.
source flow/lib/spares.tcl

# Repair at both corners
estimate_parasitics -placement
source flow/$level/eco.tcl

# Legalization
# Without optimize_mirroring: it mirrored 8,097 tile cells in a checkout at
# one path and 8,098 at another, and every stage after it differed.
detailed_placement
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
