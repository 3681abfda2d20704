# Unit constraints for the flow, with scan_en free so that shift paths are timed too

source constraints/ewu_clocks.sdc
source constraints/ewu_ports.sdc

# Scan enable
# scan_en is left free here only so that the shift paths through the clock
# gates are timed and repaired for hold. It settles over whole 10 ns shift
# cycles, so its own paths get two core periods for setup. Sign-off holds it
# at 0 in func and times it at 10 ns in shift.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]

# Scan data ports
# scan_in and scan_out carry data only while shifting, at 10 ns, and the
# chains from the south edge to the far tiles cross the whole die, over the
# tiles, where no repeater can stand. They get two core periods here too, and
# sign-off times them in shift.
set_multicycle_path 2 -setup -from [get_ports scan_in*]
set_multicycle_path 1 -hold -from [get_ports scan_in*]
set_multicycle_path 2 -setup -to [get_ports scan_out*]
set_multicycle_path 1 -hold -to [get_ports scan_out*]

# The crossing bound to hclk ignores only the launch clock's latency, not
# the mean clk arrival that scan_en's input delay counts from, so its paths
# into the hclk registers are left to sign-off's shift mode.
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
