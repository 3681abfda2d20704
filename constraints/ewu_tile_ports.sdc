# Tile pin budgets (ps, fF), after clocks and case analysis

# Drivers and loads
# The block's timing views are written without a driving cell, because
# write_timing_model would add the clock pin's driver to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

    # The unit drives the clk pin from a BUFx12 placed 4 um beside it. Into
    # the pin's load and those 4 um, that buffer gives the tile's first clock
    # buffers an edge of at most 34 ps at SS and 22 ps at FF, for edges of up
    # to 100 ps at SS and 50 ps at FF at its own input, and 2.3 and 1.5 ps
    # between early and late. A BUFx6f gives 39 and 24 ps, and 2.9 and 1.7 ps,
    # so it bounds the unit's buffer with at least 7% on the edge. Only the
    # wire after the unit's buffer is outside the unit's reconvergence credit,
    # so the tile alone reads paths between the coefficient table's gate
    # and the register tree, which part at the pin, about 2 ps worse than
    # flat timing does. These are placement estimates, until the routed unit
    # is measured.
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
