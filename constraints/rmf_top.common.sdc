# rmf_top constraints of both modes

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
set reg_edge [at_mean_arrival clk_reg]

# Spectral input, clk_core
set spectral_inputs [get_ports {sp_valid sp_sow sp_data*}]
set_input_delay {*}$core_edge -max 2.95 $spectral_inputs
set_input_delay {*}$core_edge -min 0.0 $spectral_inputs
set_output_delay {*}$core_edge -max 2.95 [get_ports sp_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports sp_ready]

# Image output, clk_core
set image_outputs [get_ports {img_valid img_sow img_eol img_data*}]
set_output_delay {*}$core_edge -max 3.70 $image_outputs
set_output_delay {*}$core_edge -min 0.0 $image_outputs
set_input_delay {*}$core_edge -max 3.70 [get_ports img_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports img_ready]

# Register port, clk_reg
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_edge -max 18.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -max 18.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# Register port crossings
# Bound every path from clk_reg into clk_core to one functional clk_core
# period and drop its hold check. Each path ends at the request synchronizer
# or at a core register that the synchronized request enables, and its
# source holds still until the request has been seen.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# In shift mode the one scan path into clk_core passes a lockup latch,
# which gives it half a shift period of hold.

# Bound every path from clk_core into clk_reg the same way. Each path ends at
# the done or core reset synchronizer, or at the read data register that the
# synchronized done level enables.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The done level and the read data hold still until clk_reg has seen them,
# and the core reset meets a synchronizer.

# Scan chains
# Chains 0 to 18 shift on clk_core. Chain 19 starts on clk_reg and passes
# to clk_core flops through a lockup latch, so its output is on clk_core.
set scan_share 0.25
set core_scan [expr {$scan_share * [get_property [get_clocks clk_core] period]}]
set reg_scan [expr {$scan_share * [get_property [get_clocks clk_reg] period]}]
set core_scan_inputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core_edge -max $core_scan [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_inputs]
set_input_delay {*}$reg_edge -max $reg_scan [get_ports {scan_in[19]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$core_edge -max $core_scan [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
