# Unit clocks, crossings and variation (ps)

# Core clock
if {![info exists clk_period]} {
    set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
if {![info exists hclk_period]} {
    set hclk_period 2500
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Crossings between clk and hclk
# The clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer or on data held steady until a synchronized request or
# acknowledge has arrived, so its delay is bounded by one core period to keep
# the held data ahead of its qualifier, whatever the clock tree latencies are.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the request, address and write data going the other way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, since the capture edge can
# fall anywhere. The synchronizers and the held data cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the crossing from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have typical views only, so their delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Edges
# The flow keeps every edge within 290 ps, 10% inside the cells' own 320 ps
# (Timing margins in the specification).
set_max_transition 290 [current_design]
