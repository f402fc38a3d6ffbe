# Placement repair and legalization

source flow/setup.tcl
read_db $build_dir/scan.odb
load_libraries
load_dont_use
read_constraints $sdc_files

# Time recovery and removal at the asynchronous resets, as sign-off does
sta::set_recovery_removal_checks_enabled 1

load_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Bring the port buffers of pins over a block to the rows
# A pin of the top above a partition gets its buffer at the pin, far from
# any row. The buffer moves straight into the core to the first row beyond
# the partition, takes the strong buffer of the configuration, and its port
# net is kept from later repair, which could only put buffers where no row
# is. The buffers are not gathered at the nearest row, the top of the
# channel, because the incremental global routes of timing repair then
# crowd there and take hours. An input's buffer
# gets a diode beside it, because antenna repair cannot add one to a net
# that repair must leave alone (ODB-0373).
source flow/rows.tcl
load_rows
set block [ord::get_db_block]
set diode_master {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode_master $master
    }
  }
}
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set far_ports 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || ![pin_over_block $term]} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$term getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  if {abs($pin_y - [$core yMax]) < abs($pin_y - [$core yMin])} {
    set inward [$core yMin]
  } else {
    set inward [$core yMax]
  }
  set location [first_row $pin_x $pin_y $pin_x $inward [expr {10 * [$block getDbUnitsPerMicron]}]]
  $inst setLocation {*}$location
  $inst swapMaster [[ord::get_db] findMaster $port_far_buffer]
  if {[$term getIoType] eq "INPUT"} {
    set diode [odb::dbInst_create $block $diode_master "port_antenna_$far_ports"]
    $diode setLocation {*}$location
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
  }
  $net setDoNotTouch 1
  incr far_ports
}
puts "place: $far_ports port buffers moved from pins over a block"

# Bring the cells on a block back to the rows
# Global placement leaves a few cells on the edge of a block, beyond the
# reach of legalization. Each moves to the first row on the line towards
# the other pins of its nets, ports left out, or a little beyond them where
# they sit on a block's edge.
proc move_off_blocks {} {
  set block [ord::get_db_block]
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[on_row $x $y] || ![on_obstacle $x $y]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found other_x other_y
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
          incr count
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set found [first_row $x $y [expr {$sum_x / $count}] [expr {$sum_y / $count}] $step]
    if {$found ne ""} {
      $inst setLocation {*}$found
      incr moved
    }
  }
  puts "place: moved $moved cells off the blocks"
}

move_off_blocks

# Repair slew, capacitance and fanout
repair_design
move_off_blocks
connect_supplies

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell reaches both rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner, worst endpoints first
estimate_parasitics -placement
set timing $report_dir/place_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format end > $timing
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 >> $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $timing
set summary $report_dir/place.txt
report_wns -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_area $summary
puts [read [open $summary]]

save_stage place
write_def $build_dir/place.def
