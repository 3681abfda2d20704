# Clock tree stage: tree, port budgets against it, repair at both corners

source flow/lib/common.tcl
load_stage place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set stage cts

# Tree
# Every buffer of the tree stays RVT, those that repair its long nets too.
set fast_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $fast_cells
source flow/$level/clock.tcl
unset_dont_use $fast_cells
apply_dont_use

# Port budgets
# The SDC is read again once the tree is built, so that port delays count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Repair at both corners
estimate_parasitics -placement
source flow/$level/eco.tcl

# Legalization
detailed_placement
check_placement -verbose
global_connect

# Timing after the tree
estimate_parasitics -placement
set report $out/cts_timing.txt
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout} -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1 >> $report
set channel [open $out/cts_summary.txt w]
foreach corner {ss ff} {
    puts $channel [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $channel
puts [exec cat $out/cts_summary.txt]
report_design_area

save_stage cts
