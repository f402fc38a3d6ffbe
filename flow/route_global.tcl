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
set diode_master {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode_master $master
    }
  }
}
if {$diode_master eq ""} {
  error "route_global: the kit has no antenna cell"
}
set diode_name [$diode_master getName]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}

# Protect the nets that cross a block's edge
# A block's abstract carries no antenna figures, so the router cannot see
# the gates and wires inside it. A diode goes beside each block input and
# beside each gate that a block output drives.
if {$blocks ne ""} {
  set block [ord::get_db_block]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set guarded {}
      if {[$iterm isInputSignal]} {
        lappend guarded $iterm
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ni $blocks} {
            lappend guarded $load
          }
        }
      }
      foreach pin $guarded {
        lassign [$pin getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master "block_antenna_$diodes"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm $diode_pin] connect $net
        incr diodes
      }
    }
  }
  connect_supplies
  detailed_placement
  puts "route_global: $diodes diodes at the block pins"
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
}

# Report the antennas left to the detailed route stage
check_antennas -report_file $report_dir/route_global_antennas.txt

# Report
estimate_parasitics -global_routing
report_stage_timing route_global
save_stage route_global
