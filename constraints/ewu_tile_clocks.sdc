# Tile clock and variation (ps)

# Core clock
if {![info exists clk_period]} {
    set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Edges
# The flow keeps every edge within 290 ps, 10% inside the cells' own 320 ps
# (Timing margins in the specification).
set_max_transition 290 [current_design]
