# rmf_part scan shift mode

# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test inputs
# Hold scan_en high, so that every flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rmf_part.common.sdc]
