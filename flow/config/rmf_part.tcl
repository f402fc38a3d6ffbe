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
# The clock tree, global route and post-route stages also time and repair
# these modes at the corners given, as sign-off reads them.
set check_modes {
  {shift constraints/rmf_part.shift.sdc {slow fast}}
}
set threads 8

# Technology
# Per-layer R and C for placement and global routing, fitted by
# flow/fit_layer_rc.py to the extraction of the routed partition. An empty
# name takes them from the technology LEF.
set layer_rc_file flow/config/layer_rc.tcl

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
set outline_from_utilization 1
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

# Spares
# Groups of one mix stand on a grid over the core, at each node that has a
# cell within the reach. A grid of 250 x 165 um puts every point within
# 149.8 um of a node. The flop is clocked by the tree and stitched into a
# chain like any other, so that an ECO needs only metal to use it.
set spare_cells {
  {sg13g2_inv_2 inv} {sg13g2_buf_2 buf} {sg13g2_nand2_1 nand2} {sg13g2_nor2_1 nor2}
  {sg13g2_and2_1 and2} {sg13g2_or2_1 or2} {sg13g2_a21oi_1 a21oi} {sg13g2_o21ai_1 o21ai}
  {sg13g2_mux2_1 mux2} {sg13g2_xor2_1 xor2} {sg13g2_sdfrbp_1 flop}
}
set spare_pitch {250 165}
set spare_reach 150
set spare_rows 2
set spare_tie_fanout 8
set spare_cover_step 10
set spare_clock clk_core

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
# A port buffer that stands far from its pin drives the whole wire to it.
set port_far_buffer sg13g2_buf_8
# An endpoint with this much setup slack after detailed placement, with
# ideal clocks, meets timing after extraction.
set place_stage_margin 0.5

# Clock tree
# Leaf clusters of at most 8 sinks keep the tree within the Liberty fanout
# limit of 8. The SRAMs are clocked ahead of the mean register arrival by
# the lead below. Slew and capacitance are repaired to the given percent
# below their limits, because the estimate reads the long nets in the
# macro channels low. The setup margin is what repair aims above zero after
# the tree, the hold margin what it leaves at every corner. The stage margin
# is the setup slack after the tree with which an endpoint meets timing
# after extraction: 0.859 ns was the largest drop from the tree to
# extraction in the base of release 1.2 (u_phase.delta[23]), above the
# 0.85 ns that eight earlier routed runs had given, so it is 0.90 ns.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_branch_buffer_distance 10
set cts_extra_args {-dont_use_dummy_load}
set cts_early_macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set cts_macro_clock_lead 0.4
# Each SRAM clock pin gets a leaf buffer of this cell on the row nearest
# it (Physical flow, section Clock tree).
set cts_macro_clock_buffer sg13g2_buf_8
# The wire from a tree net's driver to that buffer, in ns per um, read off
# the partition's estimate: 0.025 ns at 160 to 210 um, 0.04 ns at 339 um
# (trial sram-buf-a).
set cts_macro_wire_delay 0.00012
# A spare flop hangs on the tree net whose arrival is nearest the mean
# register arrival; one farther than the clock reach from that net's driver
# gets a leaf buffer beside it, whose delay at the slow corner is taken off
# its target. At 257 um on a leaf net a spare flop's clock pin read 0.275 ns
# of slew at the typical corner, against sign-off's 0.15 ns (trial of the
# new base).
set cts_spare_clock_reach 60
set cts_spare_buffer_delay 0.12
# The partition's spare flops that the tree builder clocks met the clock
# slew target in base-part-2, so they get no leaf buffer, and the signed-off
# partition stays as it is.
set cts_spare_builder_buffer 0
# The partition holds no hardened block whose clock pin needs a delay.
set cts_block_clock_delay 0
set cts_block_clock_buffer sg13g2_buf_8
set cts_block_clock_spread 0.010
set cts_slew_margin 50
set cts_cap_margin 20
set cts_setup_margin 0.2
set cts_hold_margin 0.1
set cts_stage_margin 0.90

# Antennas
# Pins whose antennas check_antennas cannot read get a diode or tie cell
# within the reach (um) of their nearest row point (flow/antenna.tcl): the
# SRAM inputs, and, as a hardened level, the gates that each input port
# drives. The SRAM inputs' diodes are placed before global placement,
# within the given number of rows of their pins. At global routing a diode
# may shift the cells of its row by up to antenna_shift (um) to land beside
# its pin, and a guarded gate or a diode by up to antenna_held_shift.
set antenna_guard_ports 1
set antenna_guard_reach 20
set antenna_preplace_rows 6
set antenna_shift 10
set antenna_held_shift 2

# Global route
# Each layer keeps the rest of its capacity after the adjustment. The
# antenna margin is in percent of the kit's ratio limits. Global routing
# stops on any overflow unless it is allowed. The stage margin is the setup
# slack at global route with which an endpoint meets timing after
# extraction.
set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_allow_congestion 0
set grt_antenna_iterations 5
set grt_antenna_margin 10
set grt_repair_timing 1
set grt_slew_margin 50
set grt_cap_margin 20
set grt_slew_rounds 3
set grt_setup_margin 0.0
set grt_hold_margin 0.1
set grt_stage_margin 0.45

# Detailed route
# The flow's timing after extraction is sign-off's, so its margin is zero.
set drt_end_iteration 64
set drt_antenna_rounds 3
set drt_stage_margin 0.0

# Route ECO
# The post-route repair counts the misses of the routed database on its
# extraction. Setup counts against 20 ps, because the flow read a recovery
# path of the partition 12.5 ps better than sign-off did. Slew repair aims
# 50% below the limit, because the estimate of the routed guides that the
# repair works on reads the slow-corner slew of every extracted net above
# half the limit low by a factor of up to 1.86. Hold counts against 50 ps
# in every mode, because the top's worst hold, a scan path between two
# gated branches of u_coef, was left at +0.046 ns with no margin
# (top-route-2), and flat timing reads a block's hold up to a few
# picoseconds worse than the block alone.
set eco_setup_margin 0.02
set eco_hold_margin 0.05
# Register clock pins are held 10 ps under sign-off's 150 ps clock slew at
# the typical corner. The tree of top-route-3 drove five far sinks on one
# 870 um net, and a port register's clock pin read 159.6 ps.
set eco_clock_slew 0.14
set eco_clock_slew_corner typ
# A driver that the extraction reads over its capacitance limit gets this
# buffer beside its pin
set eco_capacitance_buffer sg13g2_buf_8
set eco_slew_margin 50
set eco_cap_margin 20

# Extraction
# One extraction with the kit's pattern rules serves every corner, its
# capacitance scaled to the corner's RC. The kit's min, nom and max rules
# for Magic give three times the capacitance of the pattern rules.
set rcx_rules libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rcx_capacitance_scale(slow) 1.12
set rcx_capacitance_scale(typ) 1.0
set rcx_capacitance_scale(fast) 0.88

# Abstract
# The top takes the partition's outline, pins and timing from the routed
# partition. Its timing models come from the extracted parasitics, one
# corner a session. The open layers are blocked only by the partition's own
# shapes, so that the top can route over it between its straps.
set abstract_source final
set abstract_timing_source final
set abstract_clock_estimate 0
set abstract_open_layers {TopMetal1}

# Routing
set signal_layers {Metal2 Metal5}
set clock_layers {Metal3 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
