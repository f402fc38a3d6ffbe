# rmf_part constraints of both modes

# Design rules
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set boundary [expr {0.5 * [get_property [get_clocks clk_core] period]}]

# Sample write, seeds and focus control
set control_inputs [get_ports {wr_* cf_* ctl_*}]
set_input_delay {*}$core_edge -max $boundary $control_inputs
set_input_delay {*}$core_edge -min 0.0 $control_inputs

# Beams
set beam_outputs [get_ports bm_*]
set_output_delay {*}$core_edge -max $boundary $beam_outputs
set_output_delay {*}$core_edge -min 0.0 $beam_outputs

# Reset
# rst_core_n comes from a clk_core flop of the top, or from the tester in
# shift mode. Outside it is one net from the top's reset synchronizer in the
# band to the four partitions' pins at the channel; inside it fans out to
# every register of the partition through a buffer tree of up to ten levels.
# The outside therefore keeps 30% of the period and the partition 70%. With
# half the period outside, the routed partition missed recovery at
# cf_en_q_reg by 2.5 ps behind nine buffers (2.7 ns).
set reset_boundary [expr {0.3 * [get_property [get_clocks clk_core] period]}]
set_input_delay {*}$core_edge -max $reset_boundary [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]

# Scan chains
set_input_delay {*}$core_edge -max $boundary [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $boundary [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
