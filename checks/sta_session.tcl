# Shared set-up of the project's STA checks (checks/flat_timing.tcl and
# checks/clock_tree.tcl): one corner's libraries, and the unit with the
# tiles' Liberty views

# Cell and SRAM libraries of one corner (ss, tt or ff)
proc read_corner_libraries {corner} {
    uplevel #0 source flow/lib/platform.tcl
    global vt_flavours macro_masters
    suppress_msg 1212
    foreach file [cell_libraries [string toupper $corner] $vt_flavours] {
        read_liberty $file
    }
    foreach macro $macro_masters {
        read_liberty [macro_library $macro]
    }
}

# The unit's netlist and parasitics, each tile as its view at the corner
proc read_unit_with_views {corner tile_views netlist spef} {
    read_corner_libraries $corner
    read_liberty $tile_views/ewu_tile_$corner.lib
    read_verilog $netlist
    link_design ewu
    read_spef $spef
}
