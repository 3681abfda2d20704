# Shared set-up of the project's STA checks (checks/flat_timing.tcl,
# checks/clock_tree.tcl and checks/view_timing.tcl): one corner's libraries,
# the unit with the tiles' Liberty views, and the unit's SDC with its
# reference registers named

# Files of the final build, or others named in the environment for a trial
proc view {variable default} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return $default
}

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

# Copy of a mode's SDC, and of the port budgets that it sources, with the
# reference registers named: a dict of clock and pin
proc sdc_with_references {sdc references folder} {
    file mkdir $folder
    set input [open constraints/ewu_ports.sdc]
    set text [read $input]
    close $input
    dict for {clock pin} $references {
        set call "\\\[at_mean_arrival $clock\\\]"
        set named "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        if {[regsub -all $call $text $named text] != 1} {
            error "at_mean_arrival $clock not found once in constraints/ewu_ports.sdc"
        }
    }
    if {[regexp {at_mean_arrival} $text]} {
        error "constraints/ewu_ports.sdc calls at_mean_arrival for a clock without a reference"
    }
    set ports $folder/ewu_ports.sdc
    set output [open $ports w]
    puts -nonewline $output $text
    close $output

    set input [open $sdc]
    set text [read $input]
    close $input
    if {[regsub -all {source constraints/ewu_ports\.sdc} $text "source $ports" text] != 1} {
        error "$sdc does not source constraints/ewu_ports.sdc once"
    }
    set copy $folder/[file tail $sdc]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}
