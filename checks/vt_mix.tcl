# Vt mix and TT 25 C standard-cell leakage of the database named by ODB

set slvt_limit_pct 25.0
set rvt_floor_pct 30.0
set name vt_mix

proc fail_to_run {message} {
    puts "CHECK $::name FAIL not run: $message"
    exit 1
}

if {[catch {
    source flow/lib/platform.tcl
    if {![info exists ::env(ODB)]} {
        error "ODB is not set"
    }
    set odb $::env(ODB)
    if {![file exists $odb]} {
        error "$odb is missing"
    }

    # TT libraries of every Vt
    source $platform_dir/liberty_suppressions.tcl
    set libraries [cell_libraries TT $vt_flavours]
    foreach library $libraries {
        if {![file exists $library]} {
            error "$library is missing (make kit)"
        }
        set channel [open $library]
        set temperature ""
        while {[gets $channel line] >= 0} {
            if {[regexp {nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature]} {
                break
            }
        }
        close $channel
        if {$temperature eq "" || $temperature != 25} {
            error "$library is not at 25 C"
        }
        read_liberty $library
    }

    read_db $odb
    set block [ord::get_db_block]
    set name vt_mix_[$block getName]
    if {[info exists ::env(VT_LABEL)]} {
        append name _$::env(VT_LABEL)
    }

    # Fault for the self-test
    if {[info exists ::env(VT_FAULT)]} {
        if {$::env(VT_FAULT) ne "slvt"} {
            error "unknown VT_FAULT $::env(VT_FAULT)"
        }
        set swapped 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
            set twin [[ord::get_db] findMaster ${stem}SL]
            # Spare cells are dont_touch, which the database enforces on a swap.
            $inst setDoNotTouch 0
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        puts "fault: $swapped standard cells swapped to SLVT in memory, nothing written"
    }

    # Classes by master
    # Taps and fill carry an _R suffix but no logic, so they are counted apart
    # from the standard cells, as are macros and hardened tiles.
    array set count {R 0 L 0 SL 0 tap 0 fill 0 macro 0}
    set class_of [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set master_name [$master getName]
        if {[$master isBlock]} {
            set class macro
        } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            set class tap
        } elseif {$type eq "CORE_SPACER"} {
            set class fill
        } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
            set class $vt
        } else {
            error "[$inst getName] is a $master_name of type $type, which has no Vt class"
        }
        incr count($class)
        dict set class_of $master_name $class
    }
    set cells [expr {$count(R) + $count(L) + $count(SL)}]
    if {$cells == 0} {
        error "no standard cells in $odb"
    }

    # Leakage of the standard cells alone
    # Spare cells are standard cells like the rest, and their share is shown.
    set scene [sta::cmd_scene]
    set leakage 0.0
    set counted 0
    set spares 0
    set spare_leakage 0.0
    foreach cell [get_cells *] {
        set master_name [get_property $cell ref_name]
        if {![dict exists $class_of $master_name]} {
            error "[get_full_name $cell] ($master_name) is not in the database"
        }
        if {[dict get $class_of $master_name] ni {R L SL}} continue
        if {[get_lib_cells -quiet */$master_name] eq ""} {
            error "$master_name has no TT Liberty"
        }
        set power [lindex [sta::instance_power $cell $scene] 2]
        set leakage [expr {$leakage + $power}]
        incr counted
        if {[string match spare_* [get_full_name $cell]]} {
            set spare_leakage [expr {$spare_leakage + $power}]
            incr spares
        }
    }
    if {$counted != $cells} {
        error "leakage summed over $counted cells, the database has $cells"
    }
} message]} {
    fail_to_run $message
}

set slvt_pct [expr {100.0 * $count(SL) / $cells}]
set lvt_pct [expr {100.0 * $count(L) / $cells}]
set rvt_pct [expr {100.0 * $count(R) / $cells}]
set leakage_uw [expr {1e6 * $leakage}]
puts [format "%s: %d standard cells (%d RVT, %d LVT or %.1f%%, %d SLVT), with %d taps, %d fill and %d macros not counted" \
          $odb $cells $count(R) $count(L) $lvt_pct $count(SL) $count(tap) $count(fill) $count(macro)]
puts [format "%s: %d spare cells among the standard cells, %.3f uW of the leakage" $odb $spares [expr {1e6 * $spare_leakage}]]

set passed [expr {$slvt_pct <= $slvt_limit_pct && $rvt_pct >= $rvt_floor_pct}]
puts [format "CHECK %s %s vt_slvt_pct=%.1f vt_rvt_pct=%.1f leakage_tt_uw=%.2f (limits SLVT at most %.0f%%, RVT at least %.0f%%)" \
          $name [expr {$passed ? "PASS" : "FAIL"}] $slvt_pct $rvt_pct $leakage_uw $slvt_limit_pct $rvt_floor_pct]
exit [expr {$passed ? 0 : 1}]
