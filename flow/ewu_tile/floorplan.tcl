# Tile outline, north-edge pins, taps and an M5 grid

# Core size
# The core is square and sized so that the synthesized cells, grown by the
# swap of every flip-flop to its scan twin, and the taps fill 62% of it.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set tap_master [[ord::get_db] findMaster $tap_cell]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    }
}
set row_height [microns [$tap_master getHeight]]
set site_width [microns [[$tap_master getSite] getWidth]]
set side [expr {sqrt(($cell_area + $scan_growth) / $target_utilization)}]
set taps_per_row [expr {2 + floor($side / 25.0)}]
set tap_area [expr {ceil($side / $row_height) * $taps_per_row * [master_area $tap_master]}]
set side [expr {sqrt(($cell_area + $scan_growth + $tap_area) / $target_utilization)}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set core_width [expr {ceil($side / $site_width) * $site_width}]

set channel [open $out/core_size.txt w]
puts $channel [format "cells %d, flip-flops %d" [llength [$block getInsts]] $flops]
puts $channel [format "cell area %.1f um2, scan growth %.1f um2, taps %.1f um2" $cell_area $scan_growth $tap_area]
puts $channel [format "core %.3f x %.3f um at %.1f%%" $core_width $core_height \
    [expr {100 * ($cell_area + $scan_growth + $tap_area) / ($core_width * $core_height)}]]
close $channel
puts [exec cat $out/core_size.txt]

# Outline
# The margin keeps the pins on the north edge clear of the M5 straps, which
# end at the core.
set margin 1.08
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pins
# Every signal pin faces the spine on the north edge. The broadcast inputs sit
# in the middle, around the clock, with the results to the east.
place_edge_pins north $pin_layer {cfg_* bc_* rst_n clk scan_en scan_in term_* force_* scan_out}

# Taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Supply grid
# M1 and M2 rails under the rows and M5 straps, which are the tile's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen
