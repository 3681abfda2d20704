# Unit port budgets (ps, fF), after clocks and case analysis

# Drivers and loads
# The unit's timing views are written without a driving cell, because
# write_timing_model would add the clock port's driver to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# West particle input
set particle_inputs [get_ports {particle_valid particle_data}]
set_input_delay {*}$core -max 425 $particle_inputs
set_input_delay {*}$core -min 0 $particle_inputs
set_output_delay {*}$core -max 425 [get_ports particle_ready]
set_output_delay {*}$core -min 0 [get_ports particle_ready]

# East force and structure-factor drains
set drain_outputs [get_ports {force_valid force_data sf_valid sf_data}]
set_output_delay {*}$core -max 377 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs
set drain_inputs [get_ports {force_ready sf_ready}]
set_input_delay {*}$core -max 377 $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs

# North AHB-Lite slave on hclk
set ahb_inputs [get_ports {hsel haddr htrans hwrite hsize hburst hprot hwdata hready}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset
# hresetn is synchronous to hclk and comes from the fabric beside the other
# AHB inputs, so it has their 1250 ps. Its tree covers only the AHB slave at
# the west end of the spine, which has the other 1222 ps.
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Core reset
# rst_n is synchronous to clk and comes from a register of the chip's reset
# synchronizer, so 236 ps (25%) covers its clock-to-output and the wire to the
# west edge. Inside, it goes only to the capture register beside the pin.
set_input_delay {*}$core -max 236 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan
# Chains 0 to 8 shift on clk and chain 9 on hclk. The ports carry 20% of the
# clock period outside the unit in either mode. The spine then has another 20%
# to the tile pins, which take 40%. In func they carry no data, since scan_en
# holds every SI input off.
set core_chains {0 1 2 3 4 5 6 7 8}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set fabric_scan_budget [expr {0.2 * $hclk_period}]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]

# Scan enable on hclk
# scan_en also drives chain 9 and the AHB slave's clock gates, so it carries
# hclk's budget beside clk's, and each domain's SE pins and test enables are
# timed against their own clock for setup and hold.
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay

# Scan enable across the clocks
# Each budget above says nothing of when scan_en reaches the other clock's
# registers, which that clock's own budget times. It changes only between
# shift and capture, so across the clocks it only has to settle within one
# 10 ns shift cycle.
set scan_cycle 10000
set_max_delay $scan_cycle -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
# Same bound from its hclk budget to the clk registers
set_max_delay $scan_cycle -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
