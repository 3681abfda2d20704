# Shared set-up of the project's STA checks (checks/flat_timing.tcl,
# checks/clock_tree.tcl and checks/view_timing.tcl): one corner's libraries,
# the unit with the tiles' Liberty views, the unit's and tiles' parasitics
# flat, and the unit's SDC with its reference registers named

# Files of the final build, or others named in the environment for a trial
proc view {variable default} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return $default
}

# Cell and SRAM libraries of one corner (ss, tt or ff), from the kit's
# copies as sign-off reads them (the Vt recovery's, whose clock gates have
# no when condition on their output arcs) or from another folder of them.
# The copies in build/kit keep that condition, under which OpenSTA 3.1.0
# takes each clock gate's output for a constant once scan_en is set: a
# session in shift mode then clocked no register behind a clock gate, and
# the flat check picked its reference registers among the others (run 27:
# sf_ready read 9.1 ps of hold at FF against a register 7 ps early, where a
# session with these copies, like sign-off, reads 16.4 ps).
proc read_corner_libraries {corner {kit build/ewu_tile_vt/kit}} {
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
proc read_unit_with_views {corner tile_views netlist spef {kit build/ewu_tile_vt/kit}} {
    read_corner_libraries $corner $kit
    read_liberty $tile_views/ewu_tile_$corner.lib
    read_verilog $netlist
    link_design ewu
    read_spef $spef
}

# The unit's parasitics, then each tile's under its instance. OpenSTA joins
# a tile's port net to the unit's net at the tile pin only in this order and
# only once: the unit's SPEF read again replaces each such net with the
# unit's side alone, and a tile's read again adds its wires a second time.
proc read_flat_parasitics {top_spef tile_spef} {
    read_spef $top_spef
    set tiles [get_cells -filter "ref_name == ewu_tile" *]
    if {[llength $tiles] != 8} {
        error "[llength $tiles] instances of ewu_tile, 8 expected"
    }
    set copy [spef_under_instance $tile_spef]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $copy
    }
    file delete $copy
}

# A copy of a block's SPEF to be read under an instance (read_spef -path),
# in which each coupling capacitance at one of the block's ports is written
# as a capacitance to ground at its own net's node, as OpenSTA takes every
# coupling capacitance by default. Read under an instance, OpenSTA dropped
# those at the port nodes, which there are the instance's pins: the unit's
# sf_data[7] saw 3.40 fF of its own net where the SPEF gives 4.88 fF, 1.48
# fF of it coupled to the port node (run 27's recovered unit), and its
# netlist read 5.4 ps earlier than its view. Other capacitances are kept as
# they are. The copy is the session's own; the caller deletes it.
proc spef_under_instance {spef} {
    file mkdir build/checks/spef_copies
    set copy build/checks/spef_copies/[file rootname [file tail $spef]].[pid].spef
    set input [open $spef]
    set output [open $copy w]
    set ports {}
    set section ""
    set net_nodes {}
    set net_id ""
    set grounded 0
    while {[gets $input line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first in {*P *I}} {
            if {$section eq "*CONN" && [llength $words] >= 3} {
                dict set net_nodes [lindex $words 1] 1
            }
        } elseif {[string index $first 0] eq "*" && ![string is digit -strict [string range $first 1 end]] \
                && [string length $first] > 1} {
            set section $first
            if {$first eq "*D_NET"} {
                set net_id [lindex $words 1]
                set net_nodes {}
            }
        } elseif {$section eq "*PORTS" && [llength $words] >= 2} {
            dict set ports $first 1
        } elseif {$section eq "*CAP" && [llength $words] == 4} {
            lassign $words index one two value
            if {[dict exists $ports $one] || [dict exists $ports $two]} {
                set own ""
                foreach node [list $one $two] {
                    if {[dict exists $net_nodes $node] || [string equal -length [string length $net_id:] $net_id: $node]} {
                        set own $node
                    }
                }
                if {$own ne ""} {
                    set line "$index $own $value"
                    incr grounded
                }
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {![dict size $ports]} {
        error "$spef: no *PORTS section read"
    }
    puts "spef_under_instance: $spef: $grounded coupling capacitances at ports written to ground"
    return $copy
}

# Loaded drivers without parasitics, or whose parasitics miss some of their
# loads (a SPEF read under the wrong instance path, a port net missing from
# a tile's SPEF, or the unit's SPEF read after the tiles'). Either only
# makes the slack look better. Drivers of nets with no load (the tree's
# dummy loads, unread macro outputs and ports) have none, and are left out.
proc check_flat_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section ""
    set unannotated 0
    set partial 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
            set section none
            continue
        }
        if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
            set section partial
            continue
        }
        if {$line eq ""} continue
        if {$section eq "partial"} {
            if {[regexp {^  (\S+)$} $line -> load]} {
                puts "  load outside its parasitics: $load"
            } elseif {[regexp {^ (\S+)$} $line -> driver]} {
                puts "parasitics miss loads: $driver"
                incr partial
            } else {
                error "unparsed annotation line '$line'"
            }
            continue
        }
        if {$section ne "none" || ![regexp {^ (\S+)$} $line -> name]} {
            error "unparsed annotation line '$line'"
        }
        if {[set pin [get_pins -quiet $name]] ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "unannotated driver $name not found"
        }
        if {$net in {"" NULL}} continue
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads > 0} {
            puts "no parasitics: $name"
            incr unannotated
        }
    }
    if {$section eq ""} {
        error "no annotation report"
    }
    puts "$unannotated loaded drivers have no parasitics, $partial miss some loads"
    if {$unannotated > 0 || $partial > 0} {
        error "$unannotated loaded drivers have no parasitics, $partial miss some loads"
    }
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
