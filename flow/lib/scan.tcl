# Scan stage: every flip-flop becomes a scan flip-flop before placement

source flow/lib/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# Tie for the SI pins
# SI is tied low until the chains are stitched by location after placement.
set tie_master [[ord::get_db] findMaster $tie_low_cell]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block $tie_master scan_tie_low_0]
[$tie findITerm L] connect $tie_net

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
    [$flop findITerm SI] connect $tie_net
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops to $scan_flop_cell"

# Every register is now a scan flip-flop
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        error "[$inst getName] ($name) has no scan twin"
    }
}

save_stage scan
