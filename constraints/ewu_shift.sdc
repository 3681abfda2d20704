# Unit in scan test, both clocks at 100 MHz

set clk_period 10000
set hclk_period 10000
source constraints/ewu_clocks.sdc

# scan_en is free, so that shift, capture and scan_en's own paths into every
# SE pin and clock gate test enable are all timed at the shift period.

source constraints/ewu_ports.sdc
