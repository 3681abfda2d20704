# Unit constraints for the flow, with scan_en free so that shift paths are timed too

source constraints/ewu_clocks.sdc
source constraints/ewu_ports.sdc
