# Final stage: database, DEF and netlist, extracted parasitics and timing

source flow/lib/common.tcl
set ::clock_tree_built 1

# From the detailed route, or from a later stage on the routed database that
# the level's make rule names (the unit's ECO)
if {[info exists ::env(FINAL_FROM)]} {
    load_stage $::env(FINAL_FROM)
} else {
    load_stage route
}
set_propagated_clock [all_clocks]

# Database, DEF and netlist
# All three are written before extraction, which drops the router's patches.
save_stage final
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/final.spef
}

# Timing on extracted wires
set report $out/final_timing.txt
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout} -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report
set channel [open $out/final_summary.txt w]
foreach corner {ss ff} {
    puts $channel [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $channel
puts [exec cat $out/final_summary.txt]
report_design_area
