# rmf_part: the partition, hardened once and placed four times.
# Limits from the Canal-RMF specification. Port budgets of the partition
# follow the implementation and stay in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 20,000 cells of one partition
cells = 40000

[limits]
# 3% static drop per rail, shared between the partition and the top
ir_drop_pct = 1.5

[routing]
# Partition signals up to Metal5, its grid on Metal5 and TopMetal1
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clock, 135 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline fixed at RTL freeze: 52% starting utilization gives
# 1,395.84 x 805.98 um
[[goal]]
figure = "die_area_um2"
max = 1125100
