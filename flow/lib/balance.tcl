# Clock gate balance, sourced by a level's clock script after the tree is
# built. The tree builder treats every clock gate as a macro sink and
# balances the registers behind it only roughly against the others, so a
# whole gated group can sit 50 to 150 ps from the mean arrival of its clock.
# A group whose mean arrival at SS is early by more than the margin gets a
# chain of buffers at its gate's clock pin, and a group late by more than the
# margin has its gate moved up the tree, past the buffers that drive it.

source flow/lib/clock_edit.tcl
set balance_margin 20.0

# Mean arrival of each clock's registers and of each gated group
proc gate_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[info exists ::port_names] && [dict exists $::port_names [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set gate [clock_gate_of $clock_pin]
        set clock [clock_source [$clock_pin getNet]]
        set value [arrival $clock_pin]
        dict lappend groups [list $clock all] $value
        if {$gate ne ""} {
            dict lappend groups [list $clock $gate] $value
        }
    }
    set means {}
    dict for {key values} $groups {
        dict set means $key [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
    return $means
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [gate_groups]
dict for {key entry} $means {
    lassign $key clock gate
    if {$gate eq "all"} continue
    lassign $entry group_mean registers
    set offset [expr {$group_mean - [lindex [dict get $means [list $clock all]] 0]}]
    set links [expr {int(round(abs($offset) / $link_delay))}]
    if {abs($offset) < $balance_margin || $links == 0} continue
    set clock_pin [$gate findITerm CLK]
    set name [$gate getName]
    if {$offset < 0} {
        delay_chain $clock_pin [$gate getLocation] $links $delay_master gate $name
        puts [format "%s: %d registers %.1f ps early, %d buffers added" $name $registers [expr {-$offset}] $links]
    } else {
        set net [$clock_pin getNet]
        set moved 0
        while {$moved < $links} {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set above [[$driver findITerm A] getNet]
            if {[info exists ::balance_top] && [$above getName] in $::balance_top} break
            set net $above
            incr moved
        }
        if {!$moved} continue
        $clock_pin disconnect
        $clock_pin connect $net
        puts [format "%s: %d registers %.1f ps late, gate moved up %d levels" $name $registers $offset $moved]
    }
}

# Spread after the balance
estimate_parasitics -placement
dict for {key entry} [gate_groups] {
    lassign $key clock gate
    lassign $entry group_mean registers
    puts [format "clock %s, %s: %d registers, mean arrival %.1f ps" $clock \
        [expr {$gate eq "all" ? "all registers" : [$gate getName]}] $registers $group_mean]
}
