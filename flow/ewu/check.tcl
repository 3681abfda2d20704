# Unit targets, sourced by the placed-design check

proc instance_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return [box_microns [$inst getBBox]]
}

proc masters_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}

proc check_orient {insts orient} {
    foreach inst $insts {
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is [$inst getOrient], not $orient"
        }
    }
}

# Outline
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 2.0) > 0.02} {
    fail [format "die is %.1f x %.1f um, not 2:1" $die_width $die_height]
}

# Utilization
# Cells, memories and tiles over the core
set core_area [expr {$core_width * $core_height}]
set placed [expr {100 * [area_of $block {CORE BLOCK}] / $core_area}]
set without [expr {$placed - 100 * [spare_area $block] / $core_area}]
puts [format "utilization %.1f%% placed, %.1f%% without the spares, tiles and memories included" $placed $without]

# Tile rows
# u_tile_0 to 3 on top, mirrored, u_tile_4 to 7 below, upright, so that all
# pin edges face the spine. Channels between tiles are at most 10 um.
set top_row {}
set bottom_row {}
foreach index {0 1 2 3} {
    lappend top_row [[ord::get_db_block] findInst u_tile_$index]
    lappend bottom_row [[ord::get_db_block] findInst u_tile_[expr {$index + 4}]]
}
check_orient $top_row MX
check_orient $bottom_row R0
foreach row {top bottom} offset {0 4} {
    for {set index 0} {$index < 3} {incr index} {
        lassign [instance_box u_tile_[expr {$index + $offset}]] left bottom right top
        lassign [instance_box u_tile_[expr {$index + $offset + 1}]] next_left next_bottom
        if {$next_bottom != $bottom} {
            fail "$row row is not aligned at u_tile_[expr {$index + $offset + 1}]"
        }
        set gap [expr {$next_left - $right}]
        if {$gap < 0 || $gap > 10.0} {
            fail [format "channel after u_tile_%d is %.2f um" [expr {$index + $offset}] $gap]
        }
    }
}
set spine [expr {[lindex [instance_box u_tile_0] 1] - [lindex [instance_box u_tile_4] 3]}]
if {$spine < 34.0 || $spine > 42.0} {
    fail [format "spine is %.2f um high" $spine]
}

# Particle buffers
# West column, pins (on the macro's west edge in R0) facing east, and a channel
# of at least 10 um to the tiles.
set buffers [masters_named fakeram_256x128]
check_orient $buffers MY
set tiles_left [lindex [instance_box u_tile_0] 0]
foreach inst $buffers {
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {$tiles_left - $right < 10.0} {
        fail [format "%s has a channel of %.2f um" [$inst getName] [expr {$tiles_left - $right}]]
    }
}

# Sum banks
# Two columns of four east of the tiles, pins facing west, each with a channel
# of at least 10 um on its west side.
set sums [masters_named fakeregfile_128x64]
check_orient $sums R0
set tiles_right [lindex [instance_box u_tile_3] 2]
set columns {}
foreach inst $sums {
    dict lappend columns [lindex [box_microns [$inst getBBox]] 0] $inst
}
if {[dict size $columns] != 2} {
    fail "sum banks stand in [dict size $columns] columns"
}
set west_edge $tiles_right
foreach left [lsort -real [dict keys $columns]] {
    if {[llength [dict get $columns $left]] != 4} {
        fail "a sum column holds [llength [dict get $columns $left]] macros"
    }
    if {$left - $west_edge < 10.0} {
        fail [format "sum column at %.2f um has a channel of %.2f um" $left [expr {$left - $west_edge}]]
    }
    set west_edge [lindex [box_microns [[lindex [dict get $columns $left] 0] getBBox]] 2]
}

# Keep-outs
# No standard cell in a tile channel or on a macro.
set keepouts {}
foreach index {0 1 2 4 5 6} {
    lassign [instance_box u_tile_$index] left bottom right top
    lassign [instance_box u_tile_[expr {$index + 1}]] next_left
    lappend keepouts [list $right $bottom $next_left $top]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [box_microns [$inst getBBox]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] left bottom right top
    foreach keepout $keepouts {
        lassign $keepout keep_left keep_bottom keep_right keep_top
        if {$left < $keep_right && $keep_left < $right && $bottom < $keep_top && $keep_bottom < $top} {
            fail "[$inst getName] lies in a keep-out"
            break
        }
    }
}

# Pins
check_pin_side {particle_* clk rst_n} west M4
check_pin_side {force_* sf_*} east M4
check_pin_side {h*} north M5
check_pin_side {scan_*} south M5
