# Unit constraints for the flow, with scan_en free so that shift paths are timed too

source constraints/ewu_clocks.sdc
source constraints/ewu_ports.sdc

# Scan enable
# scan_en settles over whole 10 ns shift cycles, so its paths get two periods
# of their clock for setup here, where the clocks run at their functional
# periods. Hold keeps the usual edge, so the flow repairs its races into the
# SE pins and clock gates of both domains.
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
