# rmf_part functional mode

# clk_core
create_clock -name clk_core -period 7.407 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test inputs
# Hold scan_en low, so that every flop takes its D input and every clock
# gate follows its enable. test_mode reaches nothing inside the partition.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rmf_part.common.sdc]
