# Global route

source flow/setup.tcl
source flow/report.tcl
read_db $build_dir/cts.odb
load_scenes
load_dont_use
load_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_mode_constraints

# Time recovery and removal at the asynchronous resets, as sign-off does
sta::set_recovery_removal_checks_enabled 1

# Find the kit's antenna diode
source flow/antenna.tcl
set diode_name [[lindex [antenna_diode] 0] getName]

# Guard the pins whose antennas check_antennas cannot read
# The diodes placed before global placement beside the SRAM and block
# inputs join their pins' nets, and a diode goes beside each such pin
# still without one, each gate that a block output drives, and at a
# hardened level each gate that an input port drives (flow/antenna.tcl).
antenna_join
if {[antenna_guard guard_antenna $antenna_shift] > 0} {
  connect_supplies
  detailed_placement
}

# Guard the gates that repair puts behind a guarded pin
# A buffer that repair inserts on a guarded net is a new gate there. The
# shifts that a new diode makes can take another guard out of reach, so
# the guard runs again, up to three times, until no pin is left.
proc guard_repaired {prefix} {
  for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set added [antenna_guard ${prefix}_$round $::antenna_shift]
    if {$added > 0} {
      connect_supplies
      detailed_placement
    }
    global_route -end_incremental
    connect_supplies
    if {$added == 0} {
      break
    }
  }
}

# Route
# Metal2 and Metal3 lose most of their capacity, which leaves the detailed
# router room on the crowded lower layers.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_args {}
if {$grt_allow_congestion} {
  lappend congestion_args -allow_congestion
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_global_congestion.rpt \
  -verbose {*}$congestion_args

# Repair timing on the global routes
# The resizer reroutes what it changes, and each legalization is followed
# by a reroute of the nets that it moved.
estimate_parasitics -global_routing
report_stage_timing route_global_before_repair
if {$grt_repair_timing} {
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
  unset_dont_use $tech(hold_cells)
  repair_timing -hold -setup_margin $grt_setup_margin -hold_margin $grt_hold_margin
  load_dont_use

  # Repair the slews that timing repair left, then legalize
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  connect_supplies
}

# Repair antennas, then the slews of the wires that it lengthened
# The antenna repair reroutes thousands of nets after timing repair has
# buffered them. Each reroute after a repair can lengthen a wire in a
# crowded channel again, so the repair runs until the estimate shows no
# miss, at most grt_slew_rounds times.
guard_repaired guard_antenna_timing
repair_antennas $diode_name -iterations $grt_antenna_iterations -ratio_margin $grt_antenna_margin
check_placement -verbose
connect_supplies
if {$grt_repair_timing} {
  for {set round 1} {$round <= $grt_slew_rounds} {incr round} {
    estimate_parasitics -global_routing
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set misses [regexp -all {VIOLATED} [sta::redirect_string_end]]
    if {$misses == 0} {
      break
    }
    puts "route_global: $misses slew and capacitance misses before round $round"
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  }
  connect_supplies
  guard_repaired guard_antenna_slew
}

# Report the antennas left to the detailed route stage
check_antennas -report_file $report_dir/route_global_antennas.txt
antenna_guard_report $report_dir/route_global_guards.txt

# Report
estimate_parasitics -global_routing
report_stage_timing route_global
save_stage route_global
