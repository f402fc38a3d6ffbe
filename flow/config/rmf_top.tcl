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
# The clock tree, global route and post-route stages also time and repair
# these modes at the corners given, as sign-off reads them.
set check_modes {
  {shift constraints/rmf_top.shift.sdc {slow fast}}
}
set threads 8

# Technology
# Per-layer R and C for placement and global routing, fitted by
# flow/fit_layer_rc.py to the extraction of the routed partition. An empty
# name takes them from the technology LEF.
set layer_rc_file flow/config/layer_rc.tcl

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
# Each group is {edge anchor window patterns ?layer?}. The window runs from
# the anchor end of the edge, and pins follow the pattern order from there.
# Only the clocks, resets, test controls and the top's own chains have their
# pins at the north end of the channel between the partitions. The register
# port and the partitions' chains have TopMetal1 pins over the north
# partitions, between their straps, so that the 121 north pins spread over
# 700 um instead of crowding the channel's mouth. Their port buffers stand
# in the rows of the north strip beside the pins, and global routing takes
# their nets along the strip into the channel. It does not use the open
# TopMetal1 over the partitions.
set pin_groups {
  {west centre 300 {sp_*}}
  {east centre 300 {img_*}}
  {north centre 40 {scan_in[[]1[6-9]] clk_reg rst_reg_n clk_core rst_core_n scan_en test_mode
                    scan_out[[]1[6-9]]}}
  {north centre 700 {scan_in* reg_* scan_out*} TopMetal1}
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

# Spares
# Groups of one mix stand on a grid over the core, at each node that has a
# cell, a pin or a net longer than the reach within the reach. A grid of
# 250 x 165 um puts every point within 149.8 um of a node. The groups take
# three rows here, 18.24 um wide, so that they fit the 19.68 um rows of the
# channels between the partitions. The flop is clocked by the tree and
# stitched into a chain like any other, so that an ECO needs only metal to
# use it.
set spare_cells {
  {sg13g2_inv_2 inv} {sg13g2_buf_2 buf} {sg13g2_nand2_1 nand2} {sg13g2_nor2_1 nor2}
  {sg13g2_and2_1 and2} {sg13g2_or2_1 or2} {sg13g2_a21oi_1 a21oi} {sg13g2_o21ai_1 o21ai}
  {sg13g2_mux2_1 mux2} {sg13g2_xor2_1 xor2} {sg13g2_sdfrbp_1 flop}
}
set spare_pitch {250 165}
set spare_reach 150
set spare_rows 3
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
set pdn_pin_layers {TopMetal2}
set pdn_die_straps {TopMetal2 6.0 60.0}

# Placement
set place_density 0.55
set place_timing_driven 1
set route_adjustment 0.3
# A port buffer that stands far from its pin drives the whole wire to it.
set port_far_buffer sg13g2_buf_8
# An endpoint with this much setup slack after detailed placement, with
# ideal clocks, meets timing after extraction.
set place_stage_margin 0.5

# Clock tree
# Leaf clusters of at most 8 sinks keep the tree within the Liberty fanout
# limit of 8. The partitions stay sinks of the tree builder, which balances
# them by the clock tree path of their timing model. The SRAMs are clocked
# ahead of the mean register arrival by the lead below. At 0.4 ns, as in
# the partition, the top's SRAMs came 0.743 ns ahead of the partitions'
# latest registers at the slow corner (run base-top-1), over the skew limit
# of 0.7 ns; 0.2 ns keeps them about 0.55 ns ahead, with room for the far
# spare flops that the tree builder clocks late. The top's SRAM read
# paths had 1.351 ns of setup slack to give in that run. Slew and
# capacitance are repaired to the given percent below their limits, because
# the estimate reads the long nets in the macro channels low. The setup
# margin is what repair aims above zero after the tree, the hold margin what
# it leaves at every corner. The stage margin is the setup slack after the
# tree with which an endpoint meets timing after extraction.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_branch_buffer_distance 10
set cts_extra_args {-dont_use_dummy_load}
set cts_early_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set cts_macro_clock_lead 0.2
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
# A spare flop with no register within the reach stays with the tree
# builder, which can hang it on a net whose driver stands 800 um away: give
# it a leaf buffer too when that driver is beyond the reach. In the top's
# north strip and channel such flops read up to 0.286 ns of clock slew at
# the typical corner before the post-route repair, which left 0.238 ns
# (development build of the register port mend).
set cts_spare_builder_buffer 1
# Each partition's clock pin gets a chain of buffers, lengthened until the
# estimate reads the pin this much later at the slow corner, and then
# every chain is made as long as the longest. Every top sink must lie
# within 0.7 ns of every partition sink. A partition's own sinks spread
# over 0.59 ns at the slow corner (SRAMs from 1.363 ns, registers to
# 1.950 ns from its pin, run base-part-m), and the top's registers over
# about 0.46 ns, so the chain must put the partitions' sinks neither so
# late that their latest register ends more than 0.7 ns after the top's
# earliest sink, nor so early that their SRAMs lead the top's latest sink
# by more. Three buffers (0.15 ns) had put the partitions' registers 24 ps
# beyond the first bound with the SRAMs hung on far tree nets (record
# "Clock skew through the hierarchy"); they put the sinks 0.165 ns later
# than no chain. A chain of one, which sharpens the clock slew at the pin
# and so shortens the partition's own tree, puts them about 0.2 ns
# earlier than three (run base-top-m1). A delay of 0.01 ns asks for that
# one buffer. The pins must lie within the given spread by the estimate,
# since the partitions have only about 15 ps of the skew limit between
# them.
set cts_block_clock_delay 0.01
set cts_block_clock_buffer sg13g2_buf_8
set cts_block_clock_spread 0.010
set cts_slew_margin 50
set cts_cap_margin 20
set cts_setup_margin 0.2
set cts_hold_margin 0.1
set cts_stage_margin 0.85

# Antennas
# Pins whose antennas check_antennas cannot read get a diode or tie cell
# within the reach (um) of their nearest row point (flow/antenna.tcl): the
# SRAM and partition inputs, and the gates that a partition output drives.
# The input pins' diodes are placed before global placement, within the
# given number of rows of their pins. At global routing a diode may shift
# the cells of its row by up to antenna_shift (um) to land beside its pin,
# and a guarded gate or a diode by up to antenna_held_shift.
# The top's own ports are guarded by
# the level above, which sees the gates behind them in the hand-off LEF.
set antenna_guard_ports 0
set antenna_guard_reach 20
set antenna_preplace_rows 6
set antenna_shift 10
set antenna_held_shift 2

# Global route
# Each layer keeps the rest of its capacity after the adjustment. The top
# keeps more than the partition, because the 40 um channel between the
# partitions carries every net from the north pins to the band on Metal2,
# Metal4 and TopMetal1 alone. The antenna margin is in percent of the kit's
# ratio limits. Global routing stops on any overflow unless it is allowed.
# The stage margin is the setup slack at global route with which an
# endpoint meets timing after extraction.
set grt_layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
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
# Register clock pins are held 20 ps under sign-off's 150 ps clock slew at
# the typical corner. The tree of top-route-3 drove five far sinks on one
# 870 um net, and a port register's clock pin read 159.6 ps. With 10 ps,
# the release run of the new base buffered four spare flops of the north
# strip, and the buffer's load on the net above pushed a fifth from under
# the target to 151.7 ps.
set eco_clock_slew 0.13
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

# Routing
set signal_layers {Metal2 TopMetal1}
set clock_layers {Metal3 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}
