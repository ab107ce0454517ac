# Escalante-OIC top level, from the block implementation specification, at the 1.25 GHz speed grade

kind = "block"
kit = "asap7"

# twice the specification's estimate of the top's own cells (17,000)
cells = 34000

# 2% per rail shared between the levels: 1.5% here, 0.5% in the lane tile
[limits]
ir_drop_pct = 1.5

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis: the specification's 1.5 and 4 mW at 1.125 GHz, scaled to 1.25 GHz
[power]
macro_mw = { fakeregfile_64x64 = 1.67, fakeram_256x128 = 4.45 }

# clocks, functional mode: 1.25 GHz, the speed grade's DAC rate over eight
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# port budgets, functional mode
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["thru_in_*"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["thru_out_*"]
modes = ["func"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# eight samples per cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 8

# outline at the speed grade's RTL freeze: 397.44 x 179.01 um, from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 71146
