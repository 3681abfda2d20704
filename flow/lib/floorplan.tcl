# Floorplan stage: netlist, outline, pins, macros, taps and supply grid

source flow/lib/common.tcl
source flow/lib/pins.tcl

read_physical
read_corners
read_verilog $out/synth.v
link_design $design

source flow/$level/floorplan.tcl

# Constants from synthesis get a tie cell each, placed at the load
repair_tie_fanout -separation 0.5 $tie_low_cell/L
repair_tie_fanout -separation 0.5 $tie_high_cell/H

check_all_pins_placed
save_stage floorplan
