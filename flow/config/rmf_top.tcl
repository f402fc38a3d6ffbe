# Top rmf_top

# Design
set design rmf_top
set design_json designs/rmf_top.json
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {rmf_part}
set block_macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set flow_free_ports {scan_en test_mode}
set sdc_files {constraints/rmf_top.func.sdc}
set sdc_modes {func shift}
set threads 8

# Technology
# An empty name takes per-layer R and C from the technology LEF.
set layer_rc_file {}

# Synthesis
# The partition is hardened on its own and enters the top as a block.
set synth_blackboxes {rmf_part}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set synth_period_ps 7407

# Outline
set die_size {3060 2040}
set outline_from_utilization 0
set utilization 0.52
set core_margin 5.04

# Partitions
# Orientations of the NW, NE, SW and SE slots, taken by the partition
# instances in name order.
set partition_orients {R0 MY MX R180}
set partition_channel 40
set band_height 330

# Macros
set accum_master RM_IHPSG13_2P_256x32_c2_bm_bist
set accum_centre_width 500
set accum_band_gap 5
set macro_halo 10

# Pins
# Each group is {edge anchor window patterns}. The window runs from the
# anchor end of the edge, and pins follow the pattern order from there.
set pin_groups {
  {west centre 300 {sp_*}}
  {east centre 300 {img_*}}
  {north centre 100 {scan_in* clk_reg rst_reg_n reg_* clk_core rst_core_n
                     scan_en test_mode scan_out*}}
}
set pin_layers {Metal4 Metal2}
set pin_layers_side {Metal3 Metal5}
set pin_pitch 2

# Scan
# Each chain is {scan input, scan output, clocks in order of use}. The
# clk_reg chain is filled up with clk_core flops behind a lockup latch so
# that the four chains are of equal length.
set scan_chains {
  {scan_in[16] scan_out[16] clk_core}
  {scan_in[17] scan_out[17] clk_core}
  {scan_in[18] scan_out[18] clk_core}
  {scan_in[19] scan_out[19] clk_reg clk_core}
}
set scan_enable scan_en
set sync_first_stage *sync_meta*

# Power
set pdn_rail_width 0.44
set pdn_strap_layer TopMetal1
set pdn_strap_width 4.0
set pdn_strap_pitch 60.0
set pdn_macro_stripe_width 2.0
set pdn_macro_stripe_pitch 12.0
set pdn_pin_layers {TopMetal2}
set pdn_die_straps {TopMetal2 6.0 60.0}

# Placement
set place_density 0.55
set place_timing_driven 1
set route_adjustment 0.3

# Routing
set signal_layers {Metal2 TopMetal1}
set clock_layers {Metal3 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}
