# Detailed routing stage: wires, then filler cells in every gap of the rows

source flow/lib/common.tcl
source flow/lib/reroute.tcl
set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Wires
# The router works from the global routes kept in the database.
set violations [route_detailed route]
puts "detailed route: $violations violations"

finish_routed route $violations
