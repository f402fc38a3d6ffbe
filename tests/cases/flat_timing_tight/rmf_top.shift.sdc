# rmf_top scan shift mode at 4 ns

# Clocks
# Both clocks at 4 ns, a tenth of the tester's period, which the longer
# paths of the design cannot meet at the slow corner.
create_clock -name clk_core -period 4.0 [get_ports clk_core]
create_clock -name clk_reg -period 4.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# Held as in the shift mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/rmf_top.common.sdc

# Resets
set_input_delay {*}$core_edge -max $core_scan [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge -max $reg_scan [get_ports rst_reg_n]
set_input_delay {*}$reg_edge -min 0.0 [get_ports rst_reg_n]
