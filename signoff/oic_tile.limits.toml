# Escalante-OIC lane tile, from the block implementation specification, at the 1.25 GHz speed grade

kind = "block"
kit = "asap7"

# twice the specification's estimate of one lane tile (22,000)
cells = 44000

# 2% per rail shared between the levels: 0.5% here, 1.5% in the top
[limits]
ir_drop_pct = 0.5

# the tile routes and feeds its supplies on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clock, functional mode: 1.25 GHz, the speed grade's DAC rate over eight
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

# clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at the speed grade's RTL freeze: 90.72 x 35.64 um, from the 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3234
