# The clock tree after the ECO and hold stages against the detailed route:
# every clock net with its driver, loads and buffers must be unchanged.
# ROUTE_DB and FINAL_DB name the databases and LABEL the check; with
# FROZEN_SELFTEST=1 one register is moved to another clock net in the final
# database, which must fail.

proc database {file} {
    if {![file exists $file]} {
        puts "CHECK clock_frozen_$::label FAIL not run: no database $file"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One line for each clock net, and one for each cell that drives one
proc signature {block} {
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [pin_name $iterm]
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                lappend lines "cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
            } else {
                lappend loads [pin_name $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend drivers [$bterm getName]
        }
        lappend lines "net [$net getName] from [lsort $drivers] to [lsort $loads]"
    }
    return [lsort $lines]
}

set label $::env(LABEL)
set route [database $::env(ROUTE_DB)]
set final [database $::env(FINAL_DB)]

if {[info exists ::env(FROZEN_SELFTEST)]} {
    set moved 0
    foreach inst [$final getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        foreach other [$final getNets] {
            if {[$other getSigType] eq "CLOCK" && $other ne $net && [llength [$other getITerms]] > 2} {
                $clock_pin disconnect
                $clock_pin connect $other
                puts "fault: [$inst getName] moved from [$net getName] to [$other getName]"
                set moved 1
                break
            }
        }
        if {$moved} break
    }
}

set before [signature $route]
set after [signature $final]
set nets [llength [lsearch -all $before "net *"]]
if {$nets == 0} {
    puts "CHECK clock_frozen_$label FAIL no clock net in $::env(ROUTE_DB)"
    exit 1
}
set gone [lmap line $before {expr {[lsearch -sorted $after $line] < 0 ? $line : [continue]}}]
set new [lmap line $after {expr {[lsearch -sorted $before $line] < 0 ? $line : [continue]}}]
foreach line [lrange $gone 0 9] {
    puts "  route only: $line"
}
foreach line [lrange $new 0 9] {
    puts "  final only: $line"
}
if {[llength $gone] || [llength $new]} {
    puts [format "CHECK clock_frozen_%s FAIL %d of %d lines differ between the detailed route and the final database" \
        $label [expr {[llength $gone] + [llength $new]}] [llength $before]]
    exit 1
}
puts "CHECK clock_frozen_$label PASS $nets clock nets and their drivers unchanged"
