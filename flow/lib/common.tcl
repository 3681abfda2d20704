# Shared OpenROAD set-up: kit, corners, parasitics and stage databases

set level $::env(LEVEL)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
set out build/$level
set_thread_count $::env(THREADS)

# First flip-flop of the synchronizer wrapper
set synchronizer_first_stage *u_sync_*.first_stage_reg

proc read_physical {} {
    global tech_lef cell_lefs macro_masters hardened_blocks
    read_lef $tech_lef
    foreach file $cell_lefs {
        read_lef $file
    }
    foreach name $macro_masters {
        read_lef [macro_lef $name]
    }
    foreach name $hardened_blocks {
        read_lef build/$name/$name.lef
    }
}

# Slow and fast corners in one session. The cell libraries come first so that
# the session's units are ps and fF, as the SDC is written.
proc read_corners {{corners {SS FF}}} {
    global vt_flavours macro_masters hardened_blocks platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        set name [string tolower $corner]
        foreach file [cell_libraries $corner $vt_flavours] {
            read_liberty -corner $name $file
        }
        foreach macro $macro_masters {
            read_liberty -corner $name [macro_library $macro]
        }
        foreach block $hardened_blocks {
            read_liberty -corner $name build/$block/${block}_$name.lib
        }
    }
}

proc apply_dont_use {} {
    global dont_use_cells sequential_fast_cells
    set_dont_use [concat $dont_use_cells $sequential_fast_cells]
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc load_stage {stage} {
    global out design
    read_corners
    read_db $out/$stage.odb
    read_sdc constraints/$design.sdc
    apply_dont_use
    set_parasitics
}

proc save_stage {stage} {
    global out
    write_db $out/$stage.odb.tmp
    file rename -force $out/$stage.odb.tmp $out/$stage.odb
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    global clock_sources
    set name [$net getName]
    if {[info exists clock_sources($name)]} {
        return $clock_sources($name)
    }
    set source none
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        foreach {pattern pin} {ICG* CLK BUF* A INV* A} {
            if {[string match $pattern $master]} {
                set source [clock_source [[$driver findITerm $pin] getNet]]
            }
        }
    }
    set clock_sources($name) $source
    return $source
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
