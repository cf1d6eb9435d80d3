# Baseband accelerator tile, top level: limits from the specification
# cells: twice the planned size, corrected at trial synthesis to 56,000,
# since the task table, buffer records, crossbar ports and ring queues are
# storage in flops and synthesis settings alone move the count by half
kind = "block"
kit = "asap7"
cells = 112000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ingress_t*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "egress_t*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_mac_rate_pct"
min = 98.0

# Outline of units at 54% (about 112.9 x 106.2 um), 12 um channels, the
# 60 um PLL column and the strip, at 2:1: about 561.8 x 280.9 um
[[goal]]
figure = "die_area_um2"
max = 158000
