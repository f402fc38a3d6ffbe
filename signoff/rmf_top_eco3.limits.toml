# rmf_top_eco3: rmf_top after an ECO on the routed top of release 1.2, with four rmf_part partitions.
# Limits from the Canal-RMF specification, the same as for rmf_top.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# 3% static drop per rail, shared between the top and the partitions
ir_drop_pct = 1.5

[routing]
# Top signals up to TopMetal1, TopMetal2 carries power only
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional clocks: clk_core 135 MHz, clk_reg 25 MHz asynchronous
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Spectral input link, clk_core
[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 2.95]
output_ns = [0.0, 2.95]

# Image output link, clk_core
[[timing.port]]
name = "img_*"
modes = ["func"]
input_ns = [0.0, 3.70]
output_ns = [0.0, 3.70]

# Register port: 18 ns of its 40 ns period, clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Throughput: sixteen slices of one window in 8,192 cycles, steady state
[[goal]]
figure = "bench_window_cycles"
max = 8192

# Top outline: 3,060 x 2,040 um, 1.5:1 with the long side east-west
[[goal]]
figure = "die_area_um2"
max = 6242400
