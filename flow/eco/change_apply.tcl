# Metal-only change on the recovered unit: spares rewired as eco/assign.py
# lists, and the wires of every touched net taken off for routing

source flow/lib/common.tcl
set eco_out $::env(ECO_OUT)
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc find_object {kind name} {
    set found [$::block find$kind $name]
    if {$found eq "NULL"} {
        set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $found
}

# Spares and tie nets are dont_touch, and an edit of a dont_touch object
# stops with ODB-0372, so the flag is lifted around each edit and put back.
proc held {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

set held {}
set touched [dict create]
set created 0
set count 0
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    lassign $line action inst_name pin net_name
    if {$action ne "connect"} {
        error "unknown edit: $line"
    }
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "no base net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    if {[$net getSigType] ni {SIGNAL}} {
        error "$inst_name/$pin would join the [$net getSigType] net $net_name"
    }
    set old [$iterm getNet]
    held $inst
    held $net
    held $old
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    incr count
}
close $edits
foreach object $held {
    $object setDoNotTouch 1
}

# Nets left with no load or no driver are reported; the old input cone of a
# changed register stays in place, driving nothing
set channel [open $eco_out/touched.txt w]
set names [open $eco_out/touched_nets.txt w]
set routed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr drivers [llength [$net getBTerms]]
    puts $channel "$name $drivers $loads"
    puts $names $name
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the change"
    }
}
close $channel
close $names
puts "change: $count connections, $created nets created, [dict size $touched] nets touched, $routed of them had wires"

write_db $eco_out/patched.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_out/patched.v
