# Unit outline, tile array, SRAM columns, pins, taps and an M1 to M9 grid

set block [ord::get_db_block]

proc instances_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master_name, found [llength $found]"
    }
    return [lmap name [lsort -dictionary [lmap inst $found {$inst getName}]] {[ord::get_db_block] findInst $name}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] \
        [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
    $inst setPlacementStatus FIRM
}

# Macro pins on the track grid
# The SRAMs' pins are 24 nm squares on M4, whose tracks run at 0.048 um from
# an offset of 0.012 um, and the tiles' pins sit on the M5 tracks of the same
# pitch. Each SRAM's y and each tile's x are therefore multiples of the
# pitch. Placed at row multiples, the particle buffers' pins fell between
# tracks and detailed routing could not reach them (DRT-0255).
set track_pitch 0.048

set tiles [instances_of ewu_tile 8]
set buffers [instances_of fakeram_256x128 2]
set sums [instances_of fakeregfile_128x64 8]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set sum_master [[lindex $sums 0] getMaster]
set sum_width [microns [$sum_master getWidth]]
set sum_height [microns [$sum_master getHeight]]
set row_height 0.27
set site_width 0.054

# Outline
# The height is two tile rows and the spine between them. The width is twice
# the die height, and what the tiles and SRAM columns leave of it goes to the
# three SRAM channels, which need at least 10 um each for the registers and
# hold buffers at the SRAM pins.
set margin 2.16
set tile_gap 4.32
set spine_height [snap 38.0 $row_height]
set core_height [expr {2 * $tile_height + $spine_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [snap [expr {2 * $die_height}] $site_width]
set core_width [expr {$die_width - 2 * $margin}]
set fixed_width [expr {$buffer_width + 4 * $tile_width + 3 * $tile_gap + 2 * $sum_width}]
set sram_channel [expr {floor(($core_width - $fixed_width) / 3 / $site_width) * $site_width}]
if {$sram_channel < 10.0} {
    error [format "SRAM channels of %.2f um are under 10 um" $sram_channel]
}
if {2 * $buffer_height > $core_height || 4 * $sum_height > $core_height} {
    error "SRAM columns are taller than the core"
}
set channel [open $out/core_size.txt w]
puts $channel [format "tile %.3f x %.3f um, spine %.2f um, tile channels %.2f um, SRAM channels %.2f um" \
    $tile_width $tile_height $spine_height $tile_gap $sram_channel]
puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
close $channel
puts [exec cat $out/core_size.txt]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Particle buffers
# Upright in the west column, mirrored so that their pins face east, one in
# each half of the height.
set x $margin
foreach inst $buffers half {1 0} {
    set y [expr {$margin + $half * $core_height / 2 + ($core_height / 2 - $buffer_height) / 2}]
    place_fixed $inst $x [snap $y $track_pitch] MY
}

# Tiles
# u_tile_0 to 3 in the top row, mirrored so that their pins face the spine,
# and u_tile_4 to 7 in the bottom row, upright.
set tiles_left [expr {$margin + $buffer_width + $sram_channel}]
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [snap [expr {$tiles_left + $column * ($tile_width + $tile_gap)}] $track_pitch]
    if {$index < 4} {
        place_fixed $inst $x [expr {$margin + $tile_height + $spine_height}] MX
    } else {
        place_fixed $inst $x $margin R0
    }
}

# Sum banks
# Two columns of four at the east end, in name order, so that the imaginary
# parts fill the first column and the real parts the second, bank 0 on top.
# Pins face west into each column's own channel.
set sum_gap 2.16
set stack_height [expr {4 * $sum_height + 3 * $sum_gap}]
set stack_bottom [snap [expr {$margin + ($core_height - $stack_height) / 2}] $row_height]
set first_column [expr {$tiles_left + 4 * $tile_width + 3 * $tile_gap + $sram_channel}]
foreach inst $sums index {0 1 2 3 4 5 6 7} {
    set column [expr {$index / 4}]
    set x [expr {$first_column + $column * ($sum_width + $sram_channel)}]
    set y [expr {$stack_bottom + (3 - $index % 4) * ($sum_height + $sum_gap)}]
    place_fixed $inst $x [snap $y $track_pitch] R0
}

# Pins
# Particle port and core clock on the west edge, drains on the east edge, the
# AHB slave at the west end of the north edge above the feeder, scan on the
# south edge.
place_edge_pins west M4 {particle_*} {0.25 0.49}
place_edge_pins west M4 {rst_n} {0.52 0.53}

# The clock pin faces the spine's middle line, so that the trunk runs
# straight along it to the root.
set pin_width [microns [[[ord::get_db_tech] findLayer M4] getWidth]]
set spine_middle [expr {$margin + $tile_height + $spine_height / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -pin_size [list 0.384 $pin_width] \
    -force_to_die_boundary
place_edge_pins east M4 {force_* sf_*} {0.15 0.85}
place_edge_pins north M5 {h*} {0.02 0.30}
place_edge_pins south M5 {scan_*} {0.40 0.60}

# Taps
# A 2 um halo around every macro leaves the 4 um tile channels without rows,
# so they stay plain routing channels.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# Supply grid
source flow/ewu/grid.tcl
