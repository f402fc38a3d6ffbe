# Partition rmf_part

# Design
set design rmf_part
set design_json designs/rmf_part.json
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {}
set block_macros {}
set flow_free_ports {scan_en test_mode}
set sdc_files {constraints/rmf_part.func.sdc}
set sdc_modes {func shift}
set threads 8

# Technology
# An empty name takes per-layer R and C from the technology LEF.
set layer_rc_file {}

# Synthesis
set synth_blackboxes {}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set synth_period_ps 7407

# Outline
# The plan's outline holds until RTL freeze. With outline_from_utilization
# set, the die is sized so that cells and macros fill the core to the
# starting utilization, at the plan's aspect ratio.
set die_size {1470 840}
set outline_from_utilization 0
set utilization 0.52
set core_margin 10.08

# Macros
set ping_master RM_IHPSG13_1P_256x32_c2_bm_bist
set ping_channel 50
set ping_column_gap 20
set ping_east_space 60
set macro_halo 10

# Pins
# Each group is {edge anchor window patterns}. The window runs from the
# anchor end of the edge, and pins follow the pattern order from there.
set pin_groups {
  {south east 250 {clk_core rst_core_n bm_valid bm_last bm_beam* bm_re* bm_im*
                   ctl_* cf_* wr_* scan_en test_mode scan_in* scan_out*}}
}
set pin_layers {Metal4 Metal2}
set pin_pitch 2

# Scan
# Each chain is {scan input, scan output, clocks in order of use}.
set scan_chains {
  {scan_in[0] scan_out[0] clk_core}
  {scan_in[1] scan_out[1] clk_core}
  {scan_in[2] scan_out[2] clk_core}
  {scan_in[3] scan_out[3] clk_core}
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
set pdn_pin_layers {TopMetal1}
set pdn_die_straps {}

# Placement
set place_density 0.58
set place_timing_driven 1
set route_adjustment 0.3

# Abstract
# Until the partition is routed, the top takes its outline and pins from
# the grid stage and its timing from the placed partition.
set abstract_source pdn
set abstract_timing_source place
set abstract_clock_estimate 1

# Routing
set signal_layers {Metal2 Metal5}
set clock_layers {Metal3 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
