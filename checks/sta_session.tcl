# Shared set-up of the project's STA checks (checks/flat_timing.tcl and
# checks/clock_tree.tcl): one corner's libraries, the unit with the tiles'
# Liberty views, and a mode timed as sign-off sets it up

# Cell and SRAM libraries of one corner (ss, tt or ff), from the kit's
# copies in build/kit or from another folder of them
proc read_corner_libraries {corner {kit build/kit}} {
    uplevel #0 source flow/lib/platform.tcl
    global vt_flavours macro_masters
    set ::kit_dir $kit
    suppress_msg 1212
    foreach file [cell_libraries [string toupper $corner] $vt_flavours] {
        if {![file exists $file]} {
            error "$file is missing"
        }
        read_liberty $file
    }
    foreach macro $macro_masters {
        read_liberty [macro_library $macro]
    }
}

# The unit's netlist and parasitics, each tile as its view at the corner
proc read_unit_with_views {corner tile_views netlist spef {kit build/kit}} {
    read_corner_libraries $corner $kit
    read_liberty $tile_views/ewu_tile_$corner.lib
    read_verilog $netlist
    link_design ewu
    read_spef $spef
}

# A mode's SDC on a linked design with its parasitics, as sign-off times it
# The SDC asks for clock arrivals, and the timer keeps each net's reduced
# model from the first arrival query, so the parasitics are read again after
# the SDC. Otherwise a load that the SDC sets is timed wrongly.
proc read_mode_as_signoff {sdc spef} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}
