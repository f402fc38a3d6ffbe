# Post-route repair

source flow/setup.tcl
source flow/report.tcl
read_db $build_dir/routed.odb
load_scenes
load_dont_use
load_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_parasitics $build_dir/routed

# Read the constraints as sign-off reads them, test ports held
set ::clock_tree_built 1
read_mode_constraints {}

# Time recovery and removal at the asynchronous resets, as sign-off does
sta::set_recovery_removal_checks_enabled 1

# Find the register clock pins over the clock slew target
# Sign-off bounds the slew at the registers' clock pins at one corner, far
# below the design rule, and the tree builder can leave a long wire to a
# few far sinks. SRAMs and partitions are no registers here.
proc clock_slew_misses {} {
  set scenes {}
  foreach scene [corner_scenes $::eco_clock_slew_corner] {
    lappend scenes [sta::find_scene $scene]
  }
  set misses {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [pin_slew $pin $scenes]
    if {$slew > $::eco_clock_slew} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  return $misses
}

proc pin_slew {pin scenes} {
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
  }
  return $slew
}

# Count the misses of the design rules and of timing
# A design rule counts the pins over their limit, a corner the endpoints
# under the setup or hold margin.
proc count_misses {} {
  set counts {}
  dict set counts "max clock slew" [llength [clock_slew_misses]]
  foreach {label check} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    sta::redirect_string_begin
    report_check_types $check -violators
    dict set counts "max $label" [regexp -all {VIOLATED} [sta::redirect_string_end]]
  }
  foreach name [dict keys $::scene_corners] {
    dict set counts "setup $name" [llength [find_timing_paths -path_delay max -scenes $name \
      -slack_max $::eco_setup_margin -group_path_count 100000 -endpoint_path_count 1]]
    dict set counts "hold $name" [llength [find_timing_paths -path_delay min -scenes $name \
      -slack_max $::eco_hold_margin -group_path_count 100000 -endpoint_path_count 1]]
  }
  foreach name [dict keys $::scene_corners] {
    set scene [sta::find_scene $name]
    dict set counts "setup wns $name" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set counts "hold wns $name" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    dict set counts "removal wns $name" [worst_removal $name]
  }
  return $counts
}

set before [count_misses]
set clock_misses_before [clock_slew_misses]
set clock_misses_after $clock_misses_before
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set listing [sta::redirect_string_end]
set rule_misses 0
set timing_misses 0
dict for {key value} $before {
  if {[string match "max *" $key]} {
    incr rule_misses $value
  } elseif {![string match "* wns *" $key]} {
    incr timing_misses $value
  }
}
puts "route_eco: $rule_misses design rule misses, $timing_misses timing misses"

# Note the drivers over their capacitance limit on the extraction
set capacitance_pins {}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    lappend capacitance_pins $name
  }
}

# Find the kit's antenna diode
source flow/antenna.tcl
set diode_name [[lindex [antenna_diode] 0] getName]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diodes_before [llength [get_cells -quiet -filter "ref_name == $diode_name"]]

set added {}
set resized {}
set removed {}
set rerouted {}
set markers 0
set round 0
if {$rule_misses + $timing_misses > 0} {
  # Take out the fill and note every cell with its nets
  remove_fillers
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    set noted([$inst getName]) [list [[$inst getMaster] getName] $nets]
  }

  # Repair slew, capacitance and fanout on the global routes
  # With only the extraction loaded, repair_design plans its buffers on
  # wire load models and inserts none (EST-0027), so it works on the
  # estimate of the routed guides, below the limits by the margins.
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  # Buffer each driver that the extraction read over its capacitance limit
  # The estimate of the global routes put an SRAM output's 400 um net under
  # its 64 fF limit, where the extraction read 70.7 fF, so repair_design
  # left it. A buffer beside the driver's pin takes the wire off it.
  set capacitance_buffers 0
  foreach name $capacitance_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $eco_capacitance_buffer -net $net -load_pins $loads -location $location \
      -buffer_name eco_capbuf_$capacitance_buffers -net_name eco_capnet_$capacitance_buffers
    puts "route_eco: eco_capbuf_$capacitance_buffers at $location drives the [llength $loads] loads of $name"
    incr capacitance_buffers
  }

  # Repair timing on the extraction, read again over the estimate
  # A net that repair_design changed keeps its old extracted parasitics
  # until it is routed again. Timing repair ahead of repair_design left a
  # net that hold repair had changed with a stale global route, and
  # repair_design then stopped with RSZ-0074.
  if {$timing_misses > 0} {
    read_parasitics $build_dir/routed
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    unset_dont_use $tech(hold_cells)
    repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
    load_dont_use
  }

  # Buffer the far sinks of each clock net that misses the clock slew
  # A buffer at the centre of the loads over the target drives them on
  # short wires. Loads further apart than a leaf cluster get a buffer each,
  # since one at the centre of a spread group left every wire long. It
  # comes after timing repair, because the estimate of the global routes
  # cannot read a net that has none yet, so the count after extraction
  # below shows what its latency does to timing.
  set clock_buffers 0
  set scenes {}
  foreach scene [corner_scenes $eco_clock_slew_corner] {
    lappend scenes [sta::find_scene $scene]
  }
  set clock_nets {}
  foreach miss [clock_slew_misses] {
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $miss 0]]]]
    if {$net ni $clock_nets} {
      lappend clock_nets $net
    }
  }
  foreach net $clock_nets {
    set clusters {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {[pin_slew $pin $scenes] <= $eco_clock_slew} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set joined 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] first_x first_y loads
        if {abs($x - $first_x) + abs($y - $first_y) <= $cts_cluster_diameter * $dbu} {
          lset clusters $index [list $first_x $first_y [concat $loads [list [list $pin $x $y]]]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend clusters [list $x $y [list [list $pin $x $y]]]
      }
    }
    foreach cluster $clusters {
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach load [lindex $cluster 2] {
        lassign $load pin x y
        lappend loads $pin
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $loads]
      set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
      insert_buffer -buffer_cell $tech(cts_root_buffer) -net $net -load_pins $loads -location $location \
        -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
      puts "route_eco: eco_clkbuf_$clock_buffers at $location drives $count loads of $net"
      incr clock_buffers
    }
  }

  # Guard the gates that the repair put behind a guarded pin
  # A buffer on a net into a block, an SRAM or from an input port is a new
  # gate there, and gets a diode beside it (flow/antenna.tcl).
  antenna_guard guard_antenna_eco

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists noted($name)] && [[$inst getMaster] getName] eq [lindex $noted($name) 0]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Collect the nets of every added, resized or removed cell
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists noted($name)]} {
      lappend added "$name $master"
    } elseif {$master ne [lindex $noted($name) 0]} {
      lappend resized "$name [lindex $noted($name) 0] -> $master"
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set touched([$net getName]) 1
      }
    }
  }
  foreach name [array names noted] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed "$name [lindex $noted($name) 0]"
      foreach net_name [lindex $noted($name) 1] {
        set touched($net_name) 1
      }
    }
  }

  # Take the wires off those nets and route them again
  foreach name [lsort [array names touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  puts "route_eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
    [llength $rerouted] nets to reroute"
  global_route -end_incremental
  set drc_report $report_dir/route_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iteration -verbose 1

  # Repair antennas that the new wires break, and route again
  while {[check_antennas] > 0 && $round < $drt_antenna_rounds} {
    repair_antennas $diode_name -iterations 1
    detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iteration -verbose 1
    incr round
  }
  check_antennas -report_file $report_dir/route_eco_antennas.txt
  if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
  }

  # Fill the rows again
  filler_placement $tech(fill_cells)
  connect_supplies
  check_placement -verbose
}

# Fix the spare cells again
# Antenna repair and legalization leave the cells that they pass PLACED,
# the spare flop among them. None of them moves.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Save the final database, DEF and netlist
# They are written before any extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $tech(fill_cells) $build_dir/final.v

# Count the misses left on a fresh extraction
# The extraction and its corner scaling are those of the extract stage.
set after $before
if {$rule_misses + $timing_misses > 0} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $tech(kit)/$rcx_rules
  set nominal $build_dir/route_eco.nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT @scale@ PF" text]} {
    error "route_eco: $nominal has no capacitance unit of 1 pF"
  }
  foreach corner $tech(corners) {
    set spef $build_dir/route_eco.$corner.spef
    set handle [open $spef w]
    puts -nonewline $handle [string map [list @scale@ $rcx_capacitance_scale($corner)] $text]
    close $handle
    foreach scene [corner_scenes $corner] {
      read_spef -corner $scene $spef
    }
    file delete $spef
  }
  file delete $nominal
  set after [count_misses]
  set clock_misses_after [clock_slew_misses]
}

# Report
set report $report_dir/route_eco.txt
set handle [open $report w]
puts $handle "Post-route repair of $design"
puts $handle ""
puts $handle [format "%-28s %10s %10s" "misses and worst slack" before after]
dict for {key value} $before {
  puts $handle [format "%-28s %10s %10s" $key $value [dict get $after $key]]
}
puts $handle ""
puts $handle [format "%-28s %10d" "cells added" [llength $added]]
puts $handle [format "%-28s %10d" "cells resized" [llength $resized]]
puts $handle [format "%-28s %10d" "cells removed" [llength $removed]]
puts $handle [format "%-28s %10d" "nets rerouted" [llength $rerouted]]
puts $handle [format "%-28s %10d" "router violations" $markers]
puts $handle [format "%-28s %10d" "antenna violations" [check_antennas]]
puts $handle [format "%-28s %10d" "antenna repair rounds" $round]
puts $handle [format "%-28s %10d" "diodes added" \
  [expr {[llength [get_cells -quiet -filter "ref_name == $diode_name"]] - $diodes_before}]]
close $handle
report_area $report
set handle [open $report a]
puts $handle ""
if {$rule_misses + $timing_misses == 0} {
  puts $handle "No misses, so the routed database is final."
} else {
  foreach {title misses} [list "Clock pins over the clock slew target before the repair" $clock_misses_before \
      "Clock pins over the clock slew target after the repair" $clock_misses_after] {
    puts $handle $title
    foreach miss $misses {
      puts $handle [format "  %-48s %.4f ns" {*}$miss]
    }
    puts $handle ""
  }
  puts $handle "Design rule misses before the repair"
  puts $handle $listing
  foreach {title entries} [list "Cells added" $added "Cells resized" $resized "Cells removed" $removed \
      "Nets rerouted" $rerouted] {
    puts $handle $title
    foreach entry $entries {
      puts $handle "  $entry"
    }
    puts $handle ""
  }
}
close $handle
puts [read [open $report]]
