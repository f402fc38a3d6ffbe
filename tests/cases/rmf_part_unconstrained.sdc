# Partition constraints without port delays

# Only the clock is declared, so every path from an input and to an output
# is unconstrained, which the constraint check must refuse.
create_clock -name clk_core -period 7.407 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_en]
