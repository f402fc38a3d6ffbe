# rmf_part timing configuration

[[mode]]
name = "func"
sdc = ["constraints/rmf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmf_part.shift.sdc"]

[timing]
max_slew_ns = 1.0
max_fanout = 8

# Port environment
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 25

# Boundary budgets, half the period outside but for the reset
[[timing.port]]
name = "wr_*"
input_pct = [0, 50]

[[timing.port]]
name = "cf_*"
input_pct = [0, 50]

[[timing.port]]
name = "ctl_*"
input_pct = [0, 50]

[[timing.port]]
name = "bm_*"
output_pct = [0, 50]

# The reset fans out to every register inside, and is one net outside
[[timing.port]]
name = "rst_core_n"
input_pct = [0, 30]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

# Scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the four chains after global placement"
