# Tile pin budgets (ps, fF), after clocks and case analysis

# Drivers and loads
# The block's timing views are written without a driving cell, because
# write_timing_model would add the clock pin's driver to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

    # The unit drives the clk pin from a BUFx12 placed 4 um beside it. On the
    # routed tile, with edges of up to 100 ps at SS and 50 ps at FF at that
    # buffer's input, it gives the tile's first clock cells edges of at most
    # 37 ps at SS and 27 ps at FF, and 3.8 and 2.3 ps from early to late.
    # A BUFx6f gives 44 and 29 ps, and 4.8 and 2.8 ps, so it bounds the unit's
    # buffer by at least 7% on the edge. The register tree's root, the
    # coefficient table's gate and the slots' gate branch part at the pin, and
    # in the unit the pin buffer's own delay is common to them and comes back
    # as reconvergence credit, so the tile alone reads paths between these
    # branches a few ps worse than flat timing. The routed unit is not yet
    # measured.
    set_driving_cell -lib_cell BUFx6f_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every tile input goes straight into an input register and every output
# leaves straight from a register, so the tile needs little of the cycle at
# its edge. Of the 915 ps that remain after 28 ps of setup uncertainty, the
# tile keeps 255 ps, enough for a pin-to-register wire across 85 um or a
# clock-to-output and the same wire back to the pin. The top gets 660 ps for
# its spine register, up to 200 um of repeated broadcast wire and the fan-out
# to four tiles, or for the term wire into the first adder level.
set spine_budget 660

# Broadcast and configuration inputs
set spine_inputs [get_ports {bc_* cfg_*}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Term and force outputs
set spine_outputs [get_ports {term_* force_*}]
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Core reset
# rst_n comes from the top's spine registers with the broadcast, but inside
# the tile it reaches every control register and clock-gate enable through a
# buffer tree and the reset terms of their next-state logic. The tile keeps
# 490 ps for that, and the top has 425 ps for its spine register and one wire
# to each tile.
set_input_delay {*}$outside -max 425 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# The ports carry 40% of the clock period outside the tile in either mode, so
# that the top can chain tile outputs to inputs within the rest. In func they
# carry no data, since scan_en holds every SI input off.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
