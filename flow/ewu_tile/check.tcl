# Tile targets, sourced by the placed-design check

# Near-square core
set aspect [expr {$core_width / $core_height}]
if {$aspect < 0.97 || $aspect > 1.03} {
    fail [format "core is %.2f x %.2f um, not near square" $core_width $core_height]
}

# Utilization
# The core is sized at 62% for the synthesized cells after the scan swap, with
# taps. Repair may then add cells up to 75%.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $out/scan.odb
set sized [expr {100 * [area_of [[$scan_db getChip] getBlock] CORE] / ($core_width * $core_height)}]
set placed [expr {100 * [area_of $block CORE] / ($core_width * $core_height)}]
set without [expr {$placed - 100 * [spare_area $block] / ($core_width * $core_height)}]
puts [format "utilization %.1f%% as sized, %.1f%% placed, %.1f%% without the spares" $sized $placed $without]
if {abs($sized - 100 * $target_utilization) > 1.0} {
    fail [format "utilization as sized is %.1f%%, not %.0f%%" $sized [expr {100 * $target_utilization}]]
}
if {$placed > 75.0} {
    fail [format "placed utilization is %.1f%%" $placed]
}

# Pins
check_pin_side "*" north [list $pin_layer M4]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} {
                fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}
