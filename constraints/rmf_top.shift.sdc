# rmf_top scan shift mode

# Clocks
# The tester shifts both clocks at 25 MHz in phase. They are still timed as
# asynchronous, which keeps the functional crossings out of hold repair.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# Hold scan_en high, so that every flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that both resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rmf_top.common.sdc]

# Resets
# With the synchronizers bypassed, the tester drives each reset from its
# clock with the same share of the period as the scan inputs.
set_input_delay {*}$core_edge -max $core_scan [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge -max $reg_scan [get_ports rst_reg_n]
set_input_delay {*}$reg_edge -min 0.0 [get_ports rst_reg_n]
