# Outline boxes of a level's instances for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] -"

# Macros and logic cells; taps, fill and decap are left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
        continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name [$inst getName]"
}
close $out
