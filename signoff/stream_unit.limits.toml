# Streaming-unit partition: limits from the specification
# cells: twice the planned size, corrected at trial synthesis to 13,000
# with two MAC lanes, since synthesis settings alone move the count by half
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x64 = 3.0

# Outline at 54% utilization: (2,705 um2 of cells + five SRAMs of
# 16.72 x 42 um) / 0.54 = 11,512 um2 of core, 11,990 um2 with the core margin
[[goal]]
figure = "die_area_um2"
max = 12000
