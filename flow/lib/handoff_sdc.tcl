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

# write_sdc gives the derates of library cells in an order of its own, which
# differed between the closed and the recovered unit of run 27 (the two
# memories' lines swapped), so that one of them could not equal the
# committed view. Each run of derate lines is written again with the
# design-wide ones first and the rest sorted.
set input [open $target]
set lines [split [string trimright [read $input] \n] \n]
close $input
set kept {}
set derates {}
foreach line [concat $lines [list ""]] {
    if {[string match "set_timing_derate *" $line]} {
        lappend derates $line
        continue
    }
    if {[llength $derates]} {
        set design_wide [lsearch -all -inline -not -glob $derates {*\[*}]
        set on_objects [lsort [lsearch -all -inline -glob $derates {*\[*}]]
        lappend kept {*}$design_wide {*}$on_objects
        set derates {}
    }
    lappend kept $line
}
set output [open $target w]
puts -nonewline $output [join [lrange $kept 0 end-1] \n]
puts $output ""
close $output
puts "wrote $target"
