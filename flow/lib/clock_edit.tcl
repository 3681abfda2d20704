# Clock tree edits shared by the clock stages and the unit's ECO

# A BUFx4 driving the next stage adds about 30 ps at SS
set link_delay 30.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Clock gate above a clock pin through buffers, or nothing
proc clock_gate_of {clock_pin} {
    set net [$clock_pin getNet]
    while {$net ne "NULL" && [set driver [net_driver $net]] ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc move_pins {pins net} {
    foreach pin $pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
}

# Buffer at a location, fed from a net (or from nothing yet, for a delay
# chain to feed later), driving a new clock net that the given pins move to
proc clock_buffer {master location feed pins buffer_name net_name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    if {$feed ne ""} {
        [$buffer findITerm A] connect $feed
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    move_pins $pins $net
    return $buffer
}

# Copy of a leaf buffer beside it, named after the leaf
proc leaf_copy {leaf prefix feed pins} {
    set name [$leaf getName]
    return [clock_buffer [$leaf getMaster] [$leaf getLocation] $feed $pins clkbuf_${prefix}_$name clknet_${prefix}_$name]
}

# Delay chain
# Buffers of one master, all at one location, that feed an input pin or a
# net. Buffer and net i of the chain are clkbuf_<prefix>_<i>_<name> and
# clknet_<prefix>_<i>_<name>. A pin is taken off its net and hung on the
# chain's last net, and its old net feeds the chain unless another source is
# given. A net is driven by the chain's last buffer, so it needs a source and
# must have no driver yet.
proc delay_chain {target location links master prefix name {source ""}} {
    set block [ord::get_db_block]
    set to_net [expr {[$target getObjectType] == $odb::dbNetObj}]
    if {$to_net} {
        if {$source eq "" || $links < 1} {
            error "delay chain $prefix $name: a net needs a source and at least one buffer"
        }
        if {[net_driver $target] ne ""} {
            error "delay chain $prefix $name: [$target getName] already has a driver"
        }
    } elseif {$links < 1} {
        return {}
    } else {
        if {$source eq ""} {
            set source [$target getNet]
        }
        if {[$target getNet] ne "NULL"} {
            $target disconnect
        }
    }

    set net $source
    set buffers {}
    for {set link 0} {$link < $links} {incr link} {
        set buffer [odb::dbInst_create $block $master clkbuf_${prefix}_${link}_$name]
        if {$to_net && $link == $links - 1} {
            set next $target
        } else {
            set next [odb::dbNet_create $block clknet_${prefix}_${link}_$name]
            $next setSigType CLOCK
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set net $next
    }
    if {!$to_net} {
        $target connect $net
    }
    return $buffers
}
