# Constraints of one mode of a level, written flat for the chip

source flow/lib/common.tcl
set mode $::env(MODE)
set database $::env(DATABASE)
set target $::env(SDC_OUT)

# Our SDC files source each other and a helper that finds the register nearest
# the mean clock arrival, so the chip gets them as one file, written after the
# tree is built, with the reference pins resolved.
read_corners {SS}
read_db $database
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $target
puts "wrote $target"
