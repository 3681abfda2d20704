# Detailed routing stage: wires, then filler cells in every gap of the rows

source flow/lib/common.tcl
set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Wires
# The router works from the global routes kept in the database.
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

# Fillers
# Plain fillers only, since the decap cells have M1 shapes that can come too
# close to wires that are already routed. Every Vt needs its own, so that a
# gap takes the implant of the cells beside it.
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

if {$violations} {
    save_stage route_failed
    error "detailed route left $violations violations, see $out/route_drc.rpt"
}
save_stage route
