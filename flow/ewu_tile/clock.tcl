# Tile clock tree

# Clock nets run on M4 and M5, well below the platform's estimated resistance
set_wire_rc -clock -layer M5

# Clock gates off the clock net
# With the gates on the pin's net, the tree builder gives them a tree of
# their own and puts the registers behind a second buffer at the root, which
# drives nothing but the register tree's own root (30 ps at SS on a sharp
# edge). The gates are taken off for the build and put back afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        lappend gates $inst
    }
}

# Register tree and one tree behind each gate
# RVT buffers, like the flip-flops. BUFx12f and BUFx16f switch about 10 ps
# faster than BUFx12 at SS for the same load. A leaf takes up to 4% of its
# buffer's limit (15 fF, about 18 registers). The default of 1% gave leaves of
# 9 registers, so twice as many leaf buffers loaded the level above.
set tree_nets [concat [list [$clock_net getName]] [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_buffer BUFx12f_ASAP7_75t_R \
    -sink_buffer_max_cap_derate 0.04 -repair_clock_nets \
    -clk_nets [join $tree_nets " "]

# Gates on the pin's net, for now
foreach gate $gates {
    [$gate findITerm CLK] connect $clock_net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/lib/clock_edit.tcl

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival of the ungated registers and of each gate's registers
set ungated {}
set gated {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set gate [clock_gate_of $clock_pin]
    if {$gate eq ""} {
        lappend ungated [arrival $clock_pin]
    } else {
        dict lappend gated $gate [arrival $clock_pin]
    }
}
set register_mean [mean $ungated]

# Gate branch
# A gate's own tree is the gate and two or three buffers (140 to 190 ps at
# SS), and the register tree below its root three buffers. Gates that are
# early on the pin's net by more than a buffer share one buffer at their
# centre, so that they reach their registers with the rest. Hung on the
# register tree's root net instead, the slots' eight gates delayed its two
# north branches by 10 to 15 ps at FF.
set branch_gates {}
foreach gate $gates {
    set offset [expr {[mean [dict get $gated $gate]] - $register_mean}]
    puts [format "%s: %.1f ps from the ungated registers' mean on the pin's net" [$gate getName] $offset]
    if {$offset < -25.0} {
        lappend branch_gates $gate
    }
}
if {[llength $branch_gates]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] clkbuf_gates]
    set net [odb::dbNet_create $block clknet_gates]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    set x [expr {round([mean [lmap gate $branch_gates {lindex [$gate getLocation] 0}]])}]
    set y [expr {round([mean [lmap gate $branch_gates {lindex [$gate getLocation] 1}]])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach gate $branch_gates {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    puts "gate branch: [llength $branch_gates] gates on clkbuf_gates at [microns $x], [microns $y] um"
}

# Gate balance, twice
# A gate moved up the tree loads the buffer above it and slows the groups
# beside it, so the groups are measured and balanced a second time.
source flow/lib/balance.tcl
source flow/lib/balance.tcl
