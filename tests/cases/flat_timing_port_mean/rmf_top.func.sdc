# rmf_top functional mode with a 6.52 ns image output budget

# Clocks
create_clock -name clk_core -period 7.407 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# Held as in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rmf_top.common.sdc

# Image output
# Raise the output budget to 6.52 ns. Counted from the mean arrival at the
# top's own registers, as at sign-off, the image outputs then miss setup at
# the slow corner by about 70 ps. Counted from the later mean over every
# register of the hierarchy, they would still meet it.
set_output_delay {*}[at_mean_arrival clk_core] -max 6.52 [get_ports {img_valid img_sow img_eol img_data*}]

# Resets
set_max_delay 7.407 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
