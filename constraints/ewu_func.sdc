# Unit in functional mode

set clk_period 943
set hclk_period 2500
source constraints/ewu_clocks.sdc

# Functional mode: shift is off, so every scan flip-flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/ewu_ports.sdc
