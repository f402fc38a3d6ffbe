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

# Core reset into clk_reg
# With u_core_reset bypassed, the rst_core_n pin itself feeds the clk_reg
# synchronizer u_regs.u_core_reset_sync. Both clocks shift in phase from
# the tester, which drives the pin within the first quarter of the period,
# so this one crossing is bounded by the shift period, with the pin's input
# delay counted in it, in place of the functional period that bounds the
# other crossings. Its hold check stays cut by the clock-to-clock false path.
set_max_delay [get_property [get_clocks clk_reg] period] -ignore_clock_latency \
  -from [get_ports rst_core_n] -to [get_clocks clk_reg]
