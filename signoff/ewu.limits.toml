# Prinia-EWU unit (top level): the specification's limits

kind = "block"
kit = "asap7"
cells = 28000            # twice the planned 14,000 of its own, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.5        # the top's share of the 3% static drop, to which the tile's 0.5% adds

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

# core and fabric clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west particle input (ready gets the same budget, outward)
[[timing.port]]
name = ["particle_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east force output and structure-factor drain (ready gets the same budget, inward)
[[timing.port]]
name = ["force_*", "sf_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# north AHB-Lite slave
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput
[[goal]]
figure = "bench_pairs_per_cycle"
min = 8.0

[[goal]]
figure = "bench_wave_pass_cycles"
max = 16448

# outline at RTL freeze: 442.260 x 221.130 um, 2:1, two rows of four tiles with the spine and the memory columns
[[goal]]
figure = "die_area_um2"
min = 95840
max = 97800
