# Prinia-EWU tile: the specification's limits

kind = "block"
kit = "asap7"
cells = 60000            # twice the planned 30,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 0.5        # the tile's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: 89.154 x 89.370 um, near square at 62% utilization
[[goal]]
figure = "die_area_um2"
min = 7810
max = 7968
