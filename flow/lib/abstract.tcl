# Views of a block for the level above: LEF abstract, and Liberty at one corner

source flow/lib/common.tcl
set corner $::env(CORNER)
set name [string tolower $corner]

# Each corner has a session of its own, since with several corners loaded
# every view gets the slow clock-to-output. The views come from the final
# database with its extracted parasitics.
read_corners [list $corner]
read_db $out/final.odb

# The SDC is read without driving cells, which write_timing_model would count
# into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef

write_timing_model -library_name ${design}_$name $out/${design}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
