# rmf_top functional mode

# Clocks
create_clock -name clk_core -period 7.407 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# Hold scan_en low, so that every flop takes its D input and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that the reset synchronizers drive the flop resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rmf_top.common.sdc]

# Resets
# Bound rst_core_n and rst_reg_n to one clk_core period. They are
# asynchronous and reach only the reset synchronizers, which take each
# release again on two edges of their own clock.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
# No removal check at the synchronizers, for the same reason.
