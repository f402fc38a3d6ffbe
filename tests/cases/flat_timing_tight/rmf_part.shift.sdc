# rmf_part scan shift mode at 4 ns

# clk_core
# A tenth of the tester's period, which the longer paths of the partition
# cannot meet at the slow corner.
create_clock -name clk_core -period 4.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test inputs
# Held as in the shift mode.
set_case_analysis 1 [get_ports scan_en]

source constraints/rmf_part.common.sdc
