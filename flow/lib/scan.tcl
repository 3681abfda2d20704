# Scan stage: every flip-flop becomes a scan flip-flop before placement

source flow/lib/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# scan_replace does not work on ASAP7, so the swap is made in the database.
# DFFHQN and SDFH both have only QN, so D, CLK and QN keep their nets and the
# function is unchanged. Because SI will take the previous flop's QN, every
# link of a stitched chain inverts.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFFHQN* [$master getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops to $scan_flop_cell"

# Scan output ties
# The netlist ties every scan output low, directly or through a buffer. The
# tie and that buffer are removed here and the port left open, because the
# placement stage stitches the chains to it, and removing a cell there, once
# the resizer has seen the netlist, leaves it with a stale pin. SI stays open
# until then as well.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set driver [net_driver [$bterm getNet]]
    set removed {}
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend removed $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} continue
    lappend removed $driver
    foreach inst $removed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
global_connect

# Every register is now a scan flip-flop
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        error "[$inst getName] ($name) has no scan twin"
    }
}

save_stage scan
